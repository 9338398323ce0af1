.. ============================================================================
.. 031-top-eco-route.rst  Top rebuilt with a routed ECO
.. ============================================================================

Run 031: top rebuilt with a routed ECO
======================================

Run 030 missed setup at SS by 59.1 ps: its ECO stage had reached +2.2 ps
on its own estimate, but its incremental detailed route stopped on a pin
without an access point (DRT-1231), so the flow ran the flavour swaps
alone. This run rebuilt the top from synthesis on the same RTL (the third
freeze) and the partition of run 028, with these changes (commits d2dce30
to a535ab4):

* Floorplan: the west and east channels are asked one M4/M5 pitch under
  10 um (9.936 um), since the macro placer had snapped run 030's partitions
  0.04 um east, to a west channel of 10.03 um. Both channels are now
  9.936 um; the die is 288.954 x 473.850 um, 136,921 um2, aspect 1.640.
* ECO route in sessions of its own (``flow/eco_route.sh``). A retry in the
  session that had stopped met the same pin again. The first attempt
  routes the changed nets incrementally; if it stops on DRT-1231, the
  second removes every wire and routes the whole top again along the
  global route's guides.
* The ECO's repair times the nets that it changes on a placement estimate.

Diagnosis on run 030's routed database
--------------------------------------

The ECO was run on a copy of run 030's routed database (scratch folder).
Its incremental route stopped twice on DRT-1231: first on
``u_matrix_build/q_sine_imaginary[4]$_DFF_P_/SE``, whose neighbours within
1 um were unchanged and 6 and 10 sites away, then, with that pin's net
unrouted too, past the point of the first stop, where it was ended by the
machine's memory (two partition routes ran beside it). Pin access had found
an access point for every pin (``#stdCellPinNoAp = 0``); why the router
later finds none was not established. With every wire removed, the route
finished with no violation in 61 minutes at 6 threads.

Sign-off's slack check on that database then read -73.1 ps at SS, where
the ECO had read +2.2 ps. The ECO's log held ``EST-0027 no estimated
parasitics. Using wire-load models``: the ECO had read the extracted
parasitics but made no estimate, so the resizer timed every net that it
changed with a wire-load model, that is with no wire. The worst path
(``u_sine_cosine/cosine[38]`` to ``u_matrix_build/beta_real_copy_ab[8]``)
read -90.0 ps on the global route's estimate of the same database and
-73.1 ps extracted, so the estimate is not optimistic there; the repair was.
The ECO now makes a placement estimate ahead of reading the extracted
parasitics, so that changed nets are timed on their Steiner trees. (A
global-route estimate stopped repair_design on a net whose stored route
reached 9 of its 10 pins, RSZ-0074.)

Stages
------

The run used 8 threads at every stage, commit a535ab4 for the ECO and the
flow of d2dce30 before it (the later commits changed the ECO scripts
alone). Synthesis gave run 030's netlist byte for byte.

=========================  ===============  ====================================
Stage                      Time             Result
=========================  ===============  ====================================
Clock trees                3,521 s          repair reached +0.0 ps at SS with
                                            ``scan_enable`` at 0 (run 030:
                                            +20.0)
Global route               806 s            no overflow; repair +2.2 ps (run
                                            030: +11.1)
Detailed route             2,980 s          0 violations
ECO, repair                297 s            extracted -85.4 ps at SS (run 030:
                                            -62.9); 192 swaps to SLVT, -44.1
                                            ps; repair_timing, 50 resized and
                                            26 buffers, +10.4 ps on its
                                            estimate; 4,737 cells recovered to
                                            LVT, SLVT 37.4% to 28.8%
ECO, route                 5,148 s          incremental route stopped on
                                            DRT-1231 at
                                            ``u_gradient_reduction/``
                                            ``received_data[220]/SI`` in its
                                            3rd iteration; the whole top
                                            routed again, 0 violations
Fill, final, GDS           153 s            63,074 instances, 7,086.7 um2
=========================  ===============  ====================================

A first ECO of this run, with the wire-load timing, read +10.0 ps after 94
changed cells and was stopped in its route once the diagnosis above was
made. The ECO with the global route's estimate stopped on RSZ-0074.

Sign-off
--------

The whole sign-off of the top (``signoff run signoff/xpm_tracker.toml
--record``) was run in a second working copy of commit a535ab4 whose build
folder held this run's top and run 028's partition:

.. code-block:: text

   SIGNOFF FAIL xpm_tracker (not signed off): 24 passed; failed: levels;
   open: slack, electrical, goals; not applicable: lock, frozen, antenna,
   rebuilt, faults, record
   OPEN  slack   fail setup/func/SS: -0.065139 ns, u_sine_cosine/cosine[40]
                 to u_matrix_build/beta_real_copy_pq[10]; 39 of 8397
                 endpoints miss, by 1.398 ns in all
   OPEN  electrical  fail slew/func/SS: 31 pins over; worst
                 u_sine_cosine/cosine_base[3][9]/SE 0.3325 ns (at most
                 0.32); 32 at TT and 48 at FF (0.3539 ns), the same in shift
   FAIL  levels  xpm_partition: no run of its own has judged this GDS
   PASS  drc 2,199 s, lvs, routing, clocks, ir, power, gatesim, bench,
         equiv, rtl, structure, crossings and the rest

That working copy lay outside the project's folder, so ``lock`` had no
locked limits to compare (``--only lock`` from the project's folder passes
at both levels), and its build folder held no sign-off run of the
partition, so ``levels`` failed and the power figure that ``--record``
wrote (8.92 mW) counts the band's cells alone: the partitions' power comes
from their own run. With run 028's partition run copied in, ``--only
levels`` passed, and ``--only power,ir`` gave 222.3 mW and a static drop of 1.88% on VDD and
1.23% on VSS (run 030: 222.4 mW, 1.88% and 1.23%).

The slack and the slew are this run's own. The ECO's view replayed on the
final netlist (placement estimate for new nets, the extraction before the
ECO for the rest) reads -45.3 ps worst and -39.3 ps on the worst path,
against -65.1 ps extracted after the whole reroute, and the ECO itself had
read +10.4 ps: the resizer re-estimates every net that a move touches, so
after the repair the critical paths were timed on placement estimates
rather than on their extraction. The estimate has to be calibrated to the
extraction (per-layer resistance and capacitance from the routed top), or
the ECO repeated on parasitics extracted after its own route; neither was
run.

Project checks (``make checks`` on this run's databases and run 028's
partition): Vt shares pass (SLVT 27.1% partition, 28.8% top, 27.3% in all;
widest channel 9.94 um), four-state and scan shift pass (36 chains, the
longest 1,016 flops), idle ratio passes (12.22%: 24.49 over 200.41 mW at
SS), clock-tree slew passes at the top (57.0 ps at SS) and fails in the
partition (65.4 ps, unchanged), flat timing passes 3 of 4 sessions (func
SS -65.1 ps, the top's own miss, with boundary paths at +2.9 ps; hold
+6.1 ps at FF in func and +9.1 ps in shift), and the trunk rule is not met
(77.5 um off the layers in the partition, 841.8 um at the top; padding and
the reserved M7 tracks are met: 0 of 201,420 M7 shapes on 1,129 reserved
tracks).
