.. ============================================================================
.. 037-clean-signoff.rst  make signoff from a clean clone
.. ============================================================================

Run 037: ``make signoff`` from a clean clone
============================================

A fresh clone of commit 47ed0af, with ``build/`` an empty folder, ran
``make signoff`` at 8 threads (the top's floorplan and placement stages at
4, as the Makefile pins them since that commit), beside run 036's detailed
route, from 07:39 on 2026-12-26.

Partition
---------

The partition was synthesized, placed, routed, finished and abstracted
from nothing. Its final DEF and its slow-corner Liberty view are byte for
byte those of run 028, which ``build/`` held. The whole sign-off run gave
the same figures as run 028:

.. code-block:: text

   SIGNOFF PASS xpm_partition: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   setup_slack_ns=0.011243 hold_slack_ns=0.006402 power_mw=26.672
   synth_cells=52261 cell_area_um2=7182.3

=================  ==========
Partition stage    Time (s)
=================  ==========
Clock trees        734
Global route       662
Detailed route     1,080
Finish             111
GDS                6
Views (LEF, SS,    100
TT, FF)
=================  ==========

Top
---

The top's synthesis, floorplan, global placement, placement and clock
trees are byte for byte those of run 036 (``cmp`` of ``1_synth.v``,
``2_floorplan.odb``, ``4_1_global_place.odb``, ``4_place.odb`` and
``5_1_cts.odb``; the clock trees took 2,675 s against 2,671 s).

While the clock trees were built, run 036's first detailed route showed
that the band's M5 straps held partition pins' tracks
(runs/036-top-sixth-freeze.rst). The clone's ``make`` processes were
stopped with the clock-tree session left running, the clone was brought to
commit 42a9d2b (the strap cut after global route), and once the clock-tree
database was written the remaining targets of ``make signoff``
(``back-end-top``, ``signoff-top``, ``checks``) were run in its order by a
script outside the repository. The global-route and detailed-route
databases are byte for byte run 036's second ones, and the router's
violations fell through the same 23 iterations to 0 (8,185 s).

The run was not whole: ``make signoff`` was interrupted once, and its
later stages ran on later flows. The ECO route's first attempt (commit
42a9d2b) read 12,548 violations after its first iteration, as run 036's
did, and was ended with the session. At commit d8af868 the ECO route
removes every wire and routes the whole top again in one session (the
incremental route had assigned tracks to every guide anyway, and stopped
on DRT-1231 in runs 030, 031 and 036). The clone was brought to that
commit and the continuation script started again from the ECO stage on
2026-12-26 at 13:40; the stamps redid the ECO (its comments had changed;
the same 18 repairs and 2,011 recoveries, the same swap list byte for
byte) and then the route.

ECO route, finish and GDS
-------------------------

The whole reroute fell from 41,094 violations after its first iteration
to 0 in 8,425 s at 8 threads (460,574 um of wire, 699,319 vias, against
459,252 um and 697,402 vias for the first route). The finish stage took
145 s and the GDS 21 s.

Sign-off of the top
-------------------

``make signoff-top`` (``signoff run signoff/xpm_tracker.toml``, from
16:07):

.. code-block:: text

   FAIL  slack        30 of 31 items passed, 369 s
           fail pending/*: nothing fails under the pending row xpm_tracker:slack: remove the row
   OPEN  electrical   7 of 13 items passed, 369 s
           fail slew/func/SS: 19 pins over; worst wire8748/A 0.532 ns (at most 0.32), output662/A 0.3541 ns (at most 0.32) [open: ...]
   FAIL  record       17 of 22 items passed, 0 s
           fail power_mw: 222.23, recorded as 8.9246 (within 0.178)
           fail setup_slack_ns: 0.000355, recorded as -0.065139 (within 0.0188)
           fail synth_cells: 50478, recorded as 51649 (within 1.03e+03)
           fail timed_endpoints: 18338, recorded as 17962 (within 359)
           fail wire_length_um: 4.6057e+05, recorded as 4.4322e+05 (within 8.86e+03)
   SIGNOFF FAIL xpm_tracker (not signed off): 26 passed; failed: slack, record; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults

Setup is met at every corner and mode: +0.4 ps at SS in mode func
(``u_matrix_build/negated_sine1_late[0]`` to
``sine_beta_imaginary[21]``), +163.5 ps at TT and +218.8 ps at FF; hold
+4.1 ps at FF. So the slack check failed only on its stale pending row,
which was then removed. IR drop 1.88% VDD (11.9 mV at ``u_partition_2``)
and 1.23% VSS against 2%; clock-pin slew 41.0 ps at TT against 60; DRC
0 violations; LVS (the GDS traced to the cells' pins) 0 shorts and 0 of
55,243 nets open; levels PASS on the partition's run of this clone.

Electrical stays open: 19 pins over Liberty's 320 ps at SS, 22 at TT and
33 at FF. The worst is the input of the repeater ``wire8748`` (532.0 ps
at SS): its driver ``wire8749`` stands 102 um south of it, both in
channels between partitions, and the net runs east on M2 for 114 um,
north on M3 in the east channel for 102 um and back west on M2 for
113 um, where a route straight over the partition on M7 was expected.
The output port buffer ``output662`` reads 354.1 ps, and up to 31
scan-enable pins of ``u_sine_cosine`` read 320.8 to 343.4 ps. None of them
was among the ECO's repairs: the ECO repaired the 18 slew violations of
the first detailed route (the matrix build's and ``u_sine_cosine``'s
scan-enable pins at up to 352.3 ps, and ``output662/Y`` at 335.1 ps),
and its route then laid every wire again. The route that is signed off
is therefore not the route that was repaired; a repair must run on the
final route (the next step).

Project checks
--------------

``make checks`` ran beside the sign-off run on the same final databases,
from 16:07 to 17:05:

.. code-block:: text

   RULE xpm_partition clock trunks on M5-M6: 39 trunk nets, 0 unrouted, 77.5 um off the layers, 13.7 um in via stacks NOT MET
   RULE xpm_tracker clock trunks on M6-M7: 106 trunk nets, 0 unrouted, 336.8 um off the layers, 31.5 um in via stacks NOT MET
   RULE xpm_tracker every fourth M7 track free: 1129 of 4515 tracks reserved, 208138 M7 shapes, 0 on reserved tracks MET
   YIELD RULES FAIL (2)
   FIGURE partition_slvt_share_pct 27.1
   FIGURE top_slvt_share_pct 29.7
   VT SHARE PASS
   FOUR STATE PASS
   SCAN SHIFT PASS
   FIGURE idle_ratio_pct 12.15
   IDLE RATIO PASS
   FAIL setup slack -50.9 ps, TNS -89.7 ps
     setup    -50.9  sym_in_valid -> u_partition_0/symbol_valid$_DFF_P_/D
   FLAT TIMING FAIL (3 of 4 sessions passed)
   FAIL 12 of 2687 clock-tree pins over the limit, worst 65.4 ps at clkbuf_leaf_6_dsp_clk_regs/A
   FAIL 2 of 4200 clock-tree pins over the limit, worst 72.3 ps at clkbuf_0_band_clk/A
   CLOCK SLEW FAIL (8 of 12 sessions passed)
   CHECKS FAIL: check-yield-rules check-flat-timing check-clock-slew

The flat miss is at the partitions' inputs. In the flat report the stage
from the top's repeater ``load_slew7928`` (BUFx24) to the partition's
input hold buffer ``hold19927`` (BUFx2) takes 293.2 ps at SS. The top's
sign-off reads the same inputs through the partition's Liberty view, which
gives ``sym_in_valid`` a scalar setup constraint (-111.6 ps rise,
-121.8 ps fall at SS), written at one input slew, and no max_transition;
sign-off's own report at TT shows 510.1 ps of slew at
``u_partition_0/sym_in_valid`` on the net of five loads from
``load_slew7928``. Neither the top's setup check nor its slew check sees
that slew. The top's clock-tree slew miss is the output of the band's
root clock gate ``u_band_activity.u_clock_gate.u_icg`` (ICGx2, RVT,
71.4 ps) and the input of ``clkbuf_0_band_clk`` that it drives (72.3 ps).

Verdict of the continuation, as ``make signoff`` prints it:

.. code-block:: text

   xpm_partition: SIGNOFF PASS xpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   xpm_tracker: SIGNOFF FAIL xpm_tracker (not signed off): 26 passed; failed: slack, record; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults
   MAKE SIGNOFF FAIL: checks xpm_tracker

Hand-off
--------

``make handoff-partition`` (141 s) and ``make handoff-top`` (16:08 to 16:14) wrote every
view of both levels into ``build/handoff`` from the final databases, and
``make check-pin-order`` passed both levels and failed its bad case:

.. code-block:: text

   PIN ORDER PASS
   bad_pin_order: FAIL W: sym_in_data[1] (lane 0) lies south of a pin of lane 1
   bad_pin_order: PIN ORDER FAIL (1)
   PIN ORDER CHECK PASS

The hand-off's first attempt stopped at once: the merged stage scripts'
pattern rules (``build/%/6_final.odb``) matched the hand-off's
``FOLDER/./FILE`` spelling and started the flow's stamps. From commit
3dd59a5 the hand-off names the final files by their absolute paths.
