.. ============================================================================
.. 043-clean-signoff.rst  make signoff from an empty build; port hold margin
.. ============================================================================

Run 043: make signoff from an empty build, with a hold margin on the top's inputs
=================================================================================

Run 042 missed flat hold at FF in mode func by 0.5 ps on one path in the
top alone, from the port ``sym_in_valid`` through ``input604`` and
``hold14606`` to ``band_valid``, which the top's own sign-off read at
+2.5 ps (runs/042-fast-view.rst). Run 043 finds why the top's hold repair
left the path there, sets a hold margin on the top's data inputs for its
clock-tree and global-route repairs, and rebuilds both levels from an
empty ``build/``. Flat timing now passes in both modes at SS and FF.

Diagnosis
---------

Two causes add up on this path.

- The port budgets count from the mean clock arrival of a level's
  registers (the sign-off command's SDC procedures pick the register nearest the
  mean as the reference pin). The top's own sign-off and its flow see each
  partition through its view and average the band's registers alone; the
  flat analysis averages every register of the die. At FF the two means
  were 339.5 ps and 336.5 ps in run 042, so a hold path from a top input
  into a band register has 3.0 ps less slack flat.
- The global route's parasitic estimate read the two hold paths from the
  top's inputs into its own registers much slower than the extracted
  route. On run 042's databases, timed at FF with the sign-off SDC as
  stated (the estimate on ``5_2_grt.odb``, the extraction on
  ``6_final.odb``), the paths into the band's registers lost far more
  than any other hold path between the global route and the end:

.. code-block:: text

   endpoint                                    global route   final
   band_valid$_DFF_P_/D    (from sym_in_valid)     +20.10     +2.48
   band_start$_DFF_P_/D    (from sym_in_start)     +14.47     +3.98
   u_partition_3/sym_in_data[62]                   +35.61    +30.22
   u_snapshot_sender.u_acknowledge_sync...SI       +10.88     +7.15
   u_config_receiver.config_block_length[0]/SI     +11.10     +7.33

  On ``band_valid``'s path the global route put the input buffer's output
  net (``net604``, four pins along the west edge) on M2 and M3, and its
  estimate read 16.86 fF there and 12.29 fF on the hold buffer's output
  net, where the extraction reads 12.96 fF and 7.45 fF; the two wires
  took 8.94 and 7.75 ps in the estimate and 4.84 and 4.52 ps once
  extracted. The repair at global route, with its 10 ps margin, saw
  +20.1 ps and left the path alone. The ECO repairs hold only below zero
  and read +2.9 ps.

Fix
---

``read_built_tree_sdc`` (``flow/corners.tcl``, commit 7f06704) takes a
port hold margin: while the SDC is read, every min input delay of a data
input is stored that much smaller, so that hold repair keeps that much
more slack on the paths from the inputs. It wraps the command that
stores an input delay, beneath the sign-off command's own SDC wrapper; a
delay stated for min and max at once is stored as two. ``scan_enable``,
held in every sign-off mode, takes none. The clock-tree and global-route
stages pass ``PORT_HOLD_MARGIN`` (``flow/back_end.mk``: 0 in the
partition, 20 ps at the top); the ECO, finish and the hand-off SDC read
the budgets as stated. On run 042's routed top the wrapper moved the min
input delay of 613 ports by the margin and left every max delay and
``scan_enable`` as they were (read with ``report_checks`` before and
after).

The first setting was 5 ps, for the 3.0 ps of the means alone. A probe
on a copy of run 042's placed top, beside this run, built the clock tree
and the global route with it: the global route's estimate still read
``band_valid`` at +20.1 ps, above 10 + 5 ps, so nothing changed on the
path that missed. The setting became 20 ps (commit 19c8335), which covers
the 17.6 ps that the estimate lost on that path.

Stages and times
----------------

The run is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone with
an empty ``build/``, in two parts:

- 13:25 to 14:56 at commit 7f06704 (5 ps): the partition's whole build
  (synthesis to GDS and views) and its sign-off (SIGNOFF PASS), and the
  top's synthesis, floorplan, grid and placement. The run was
  stopped as the top's clock tree began, when the probe above showed that
  5 ps did not reach the path.
- 14:56 to 17:28 at commit 19c8335, which changes only the top's
  ``PORT_HOLD_MARGIN``, a setting that the top's clock-tree stage is the
  first to read: ``make signoff`` again in the same clone and build
  folder. By their stamps every stage before the top's clock tree was
  kept, and the partition's sign-off ran again (SIGNOFF PASS).

So the run is not one uninterrupted ``make signoff`` (run 040 is the last
one), but every database in it was made from an empty ``build/`` by the
flow of commit 19c8335: the stages before the stop read none of what
changed. The partition's final database and its three Liberty views came
out byte for byte those of run 042 (run 040's), and so did the top's
global placement.

==========================  ==========================================
Step                        Wall time
==========================  ==========================================
partition, all stages       CTS 787 s, global route 750 s, detailed
                            route 1,158 s (slower than run 040's 552,
                            633 and 1,010 s: the probe ran beside it)
partition sign-off          beside the top, SIGNOFF PASS (both parts)
top synthesis to placement  to 14:56
top clock tree              2,707 s; 797 hold buffers (run 042: 794)
top global route            799 s; 91 and 1 hold buffers in its two
                            rounds; -17.8 ps at SS after round 2, as in
                            run 042
top detailed route          2,404 s (12 threads), 0 violations
top ECO                     143 s; swaps alone: 5 cells to SLVT for
                            setup, 1,784 SLVT cells to LVT, no cell
                            added, no new route
top finish and GDS          177 s
top sign-off                beside the checks; make signoff ended at
                            17:28
==========================  ==========================================

Peak memory 21.0 GB. Make time 4 h 02 min in all (1 h 31 min and
2 h 32 min).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS xpm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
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
Static IR drop             0.39%                  1.89% VDD, 1.23% VSS
Placed instances           61,418                 55,229
Cell area                  7,204.7 um2            6,869.8 um2
Wire                       231,378 um             492,113 um
DRC                        0                      0
Clock skew                 21.5 ps                62.3 ps
Clock-pin slew at TT       21.3 ps                43.9 ps
=========================  =====================  =====================

The top's worst setup path at SS is again ``u_matrix_build/sine1_late[1]``
to ``sine_alpha_imaginary[21]``, at +5.3 ps (run 042: +10.9 ps, run 040:
+1.2 ps); it moves with the route around it. The top's worst hold at FF
is +6.7 ps; ``band_valid`` is no longer near it: the clock-tree stage put
a hold buffer between the port ``sym_in_valid`` and its input buffer and
one on the branch to ``band_valid``, and the global-route stage a second
between the port and the input buffer (corrected from "two in the
clock-tree stage" after reading run 045's databases, which are this run's
byte for byte); the global route's estimate read the path at +42.7 ps
(``band_start``: +41.1 ps). On the final database with its extraction,
timed at FF with the SDC as stated, the two paths read +25.6 and
+30.0 ps, the least hold slack of any path from the top's inputs.

Project checks
--------------

.. code-block:: text

   RULE xpm_partition clock trunks on M5-M6: 39 trunk nets, 0 unrouted, 132.5 um off the layers, 14.4 um in via stacks NOT MET
   RULE xpm_tracker clock trunks on M6-M7: 110 trunk nets, 0 unrouted, 427.1 um off the layers, 33.3 um in via stacks NOT MET
   YIELD RULES FAIL (2)
   VT SHARE PASS      (SLVT 26.5% partition, 29.9% top)
   FOUR STATE PASS
   SCAN SHIFT PASS    (36 chains, 20,602 flops, 0 failing)
   IDLE RATIO PASS    (12.04%: 24.318 mW idle over 201.900 mW)
   FLAT TIMING func ss PASS    (setup +5.3 ps, hold +17.0 ps, boundary setup +37.2 ps, boundary hold +53.9 ps)
   FLAT TIMING func ff PASS    (hold +1.8 ps, boundary hold +12.3 ps)
   FLAT TIMING shift ss PASS   (setup +117.6 ps, hold +26.4 ps)
   FLAT TIMING shift ff PASS   (hold +6.7 ps)
   FLAT TIMING PASS
   CLOCK SLEW PASS    (top 58.5 ps at SS at clkbuf_3_5_0_band_clk/A; partition 58.8 ps)

The flat worst hold at FF, +1.8 ps, lies inside each partition (from
``symbol_data[60]`` into the SRAM), whose own sign-off reads +0.8 ps on
it. The margin has a cost on setup: the two hold buffers ahead of
``sym_in_valid``'s input buffer delay its fan-out to every partition, and
the flat boundary setup at SS, ``sym_in_valid`` to
``u_partition_7/symbol_valid``, is +37.2 ps (run 042: +68.4 ps on the same
path). The trunk rule is not met, as in every run since 028.

Hand-off
--------

``make handoff`` and ``make check-pin-order`` on run 043's final
databases, in the same clone, took 10 minutes: every view of both levels
was written, and the pin orders pass (``PIN ORDER CHECK PASS``, with the
check's bad case failing as it should). The top's hand-off SDC states the
min input delays as the constraints do (0 ps on ``sym_in_valid``); the
flow's port hold margin is not in it. This is not a release.
