.. ============================================================================
.. 045-clean-signoff.rst  One uninterrupted make signoff from an empty build
.. ============================================================================

Run 045: one uninterrupted make signoff from an empty build
===========================================================

Run 043 rebuilt both levels from an empty ``build/`` but was stopped once,
as the top's clock tree began, and continued at a later commit
(runs/043-clean-signoff.rst). Run 045 repeats it without a stop: ``make
signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 5010106, whose
flow, constraints and sources are those of commit 19c8335, with
``build/`` an empty folder. It started at 18:39:35 and ended at 22:06:43,
alone on the machine (15 cores; the flow's stages pinned at their thread
counts).

Result
------

Every database came out byte for byte as run 043's: the partition's
``6_final.odb`` and its three Liberty views, and the top's
``4_place.odb``, ``5_1_cts.odb``, ``5_2_grt.odb``, ``5_3_route.odb``,
``6_final.odb`` and ``6_final.v`` (compared with ``cmp``). The GDS and
SPEF files differ only in their date stamps. The sign-off figures of both
levels equal run 043's in every digit that ``report.json`` gives, and
the record that the run wrote (``runs/signoff.csv``) is the file already
committed.

.. code-block:: text

   SIGNOFF PASS xpm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  mutants      2 of 2 items passed, 457 s
           note: survivor 16 (all): rtl/xpm_clock_gate.sv:12: u_band_activity.u_clock_gate.enable stuck at 1 at pin ENA of u_band_activity.u_clock_gate.u_icg
   PASS  drc          3 of 3 items passed, 1812 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.3669e+05 (at most 1.0933e+05) [open: ...]
   SIGNOFF OPEN xpm_tracker (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   MAKE SIGNOFF FAIL: checks xpm_tracker

=========================  =====================  =====================
Figure                     xpm_partition          xpm_tracker
=========================  =====================  =====================
Setup at SS, TT, FF        +14.9, +202.1, +242.1  +5.3, +163.1, +244.3
Hold at FF                 +0.8 ps                +6.7 ps
Setup in mode shift, SS                           +112.4 ps
Power                      26.76 mW               223.2 mW
Static IR drop             0.39%                  1.89% VDD (11.9 mV)
Placed instances           61,418                 55,229
Cell area                  7,204.7 um2            6,869.8 um2
Wire                       231,378 um             492,113 um
DRC                        0                      0
Clock skew                 21.5 ps                62.3 ps
Clock-pin slew at TT       21.3 ps                43.9 ps
Mutants, all and control   100%, 100%             96.7%, 100%
=========================  =====================  =====================

Mutant 16 of the top survives in this run because the clone is of commit
5010106, before the bench of the root clock gates; with that bench the
top's mutants read 100% and 100% (run 046).

Project checks (``make checks`` inside ``make signoff``):

.. code-block:: text

   RULE xpm_partition clock trunks on M5-M6: 39 trunk nets, 0 unrouted, 132.5 um off the layers, 14.4 um in via stacks NOT MET
   RULE xpm_tracker clock trunks on M6-M7: 110 trunk nets, 0 unrouted, 427.1 um off the layers, 33.3 um in via stacks NOT MET
   YIELD RULES FAIL (2)
   VT SHARE PASS
   FOUR STATE PASS
   SCAN SHIFT PASS
   IDLE RATIO PASS
   FLAT TIMING func ss PASS
   FLAT TIMING func ff PASS
   FLAT TIMING shift ss PASS
   FLAT TIMING shift ff PASS
   FLAT TIMING PASS
   CLOCK SLEW PASS
   CHECKS FAIL: check-yield-rules

The padding and reserved-M7 rules are met at both levels; the clock-trunk
rule is not (signoff/pending, yield_rules). The figures of each check are
run 043's (flat boundary setup at SS +37.2 ps, flat hold at FF +1.8 ps,
idle ratio 12.04%, clock-tree slew 58.5 ps at the top and 58.8 ps in the
partition).

Stage times
-----------

Read from the stage logs' times. The partition's stages ran alone, the
top's beside the partition's sign-off (19:23 to 19:32) and its own
sign-off beside the project's checks.

==========================  ==========================================
Step                        Wall time
==========================  ==========================================
partition, synthesis to     18:39 to 18:48
placement
partition clock tree        456 s
partition global route      478 s
partition detailed route    873 s
partition finish, GDS,      to 19:23
views
partition sign-off          19:23 to 19:32, SIGNOFF PASS
top synthesis to placement  19:23 to 19:43
top clock tree              2,518 s
top global route            782 s
top detailed route          2,184 s, 0 violations
top ECO                     139 s (swaps only, as in run 043)
top finish and GDS          159 s
top sign-off                21:20 to 21:50, SIGNOFF OPEN (goals)
project checks              to 22:06
==========================  ==========================================

Make time 3 h 27 min 8 s; peak memory 20.8 GB (``/usr/bin/time -v``).
