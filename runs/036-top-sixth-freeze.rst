.. ============================================================================
.. 036-top-sixth-freeze.rst  Top on the sixth RTL freeze
.. ============================================================================

Run 036: top on the sixth RTL freeze
====================================

The sixth freeze (commit 7a5066f) is the RTL of ``main``. The top was
synthesized and placed on the flow of commit 7a5066f with run 028's
partition, in a build folder of its own, at 4 threads beside run 035's
detailed route; the clock trees and later stages run at 8 threads from
the head of ``main``.

=========================  ===============  ====================================
Stage                      Time             Result
=========================  ===============  ====================================
Synthesis                                   50,489 instances, 6,080.9 um2
Floorplan                                   die 288.954 x 473.04 um
                                            (136,687 um2, aspect 1.637), band
                                            45.36 um for 6,328.3 um2 of cells
Placement (4 threads)                       +8.2 ps at SS (ideal clocks; run
                                            035: +4.7, run 034: -19.5)
Clock trees                2,671 s          20 endpoints to repair (run 035:
                                            118, run 034: 84); +20.2 ps
Global route               651 s            no overflow; first round +20.1
                                            ps on its estimate, +6.8 ps
                                            legalized and routed again (run
                                            035: -25.4, run 034: -63.5);
                                            second round, legalized and routed
                                            again, +3.9 ps with
                                            ``scan_enable`` at 0 (run 035:
                                            -22.0, run 034: -53.0)
=========================  ===============  ====================================

On this placement the project's floorplan check passes (aspect 1.637,
channels up to 4.36 um, pins, lane order, layers, 1,129 reserved M7
tracks, scan flops and chains), and so does the top's early sign-off
(``signoff run --early``: constrained, exceptions, sdc and the rest of
its five checks).

First detailed route
--------------------

The detailed route started at 06:59 and was continued from the global
route's database in the next session (8 threads, beside a rebuild of
both levels from a clean clone). Its violations after each iteration:

.. code-block:: text

   40805 15383 14130 3323 1486 887 671 425 387 311 157 80 46 45 45 45

It was stopped after 110 minutes, at 45 violations in the stubborn-tiles
iterations. The router's report of its fifteenth iteration holds two
groups:

* 32 in one spot of ``u_matrix_build`` (x 216.9 to 218.3 um, y 248.5 to
  250.2 um): shorts and end-of-line spacing on M2 to M4 between its own
  nets, the kind that the iterations had been clearing;
* 13 that stood unchanged from the fifth iteration on: M5 spacing and
  end-of-line spacing between ``VSS`` and ten of ``u_partition_1``'s M5
  pins (``gradient_data[64]``, ``matrix_data[72]``,
  ``config_slicer_scale[5]`` and others), all at y = 368.127 um.

The second group is the grid's. ``u_partition_1``'s south edge is at
y = 368.304 um, and its pins there are 24 nm wide on M5. The channel below
it carries the band's lower grid, whose M5 straps keep a 5.4 um pitch from
the die's origin while the partitions stand 9.936 um from it, so a ``VSS``
strap (x 43.656 to 43.776 um) runs on the track of ``gradient_data[64]``
(x 43.728 to 43.752 um) up to its M6 strap, which ends 0.177 um below the
pin. A pin inside a hardened partition can only be reached along its own
track from outside the edge, and that track was taken. Run 031's top,
on the same grid script, routed clean; its die was 0.81 um taller, so its
partitions stood otherwise against the M6 straps, but its strap ends were
not measured.

Fix (commit 42a9d2b): after the global route, a session of its own
(``flow/grid_pin_access.tcl``) cuts every top M5 strap that comes within
0.15 um of a partition's M5 pin track back to 0.6 um from the partition's
edge, and removes the via stacks in the cut part. On run 036's global
route it found 1,872 such pins, cut 152 straps and removed 646 stack
shapes; the ``VSS`` strap above now ends at y = 367.704 um. The global
route stage was run again with it, and the detailed route started again
from there.

Second detailed route and ECO
-----------------------------

With the strap cut, the global-route stage ran again (634 s, the same
repair and +3.9 ps) and the detailed route started from it. Its
violations after each iteration:

.. code-block:: text

   40897 15359 14180 3622 1780 1059 811 595 363 297 192 157 120 91 63
   55 19 19 9 9 8 8 0

It ended with 0 violations after 8,182 s, at 8 threads beside run 037.
The last hot spots were in ``u_matrix_build`` (x 155 to 160 um, y 220 to
230 um: M2 to M4 between its own nets and M3 spacing to the band's
supply via pads), which the router cleared.

The ECO stage (324 s) timed the routed top on its own extracted
parasitics:

.. code-block:: text

   eco: setup round 1, worst setup 7.9 ps, SLVT share 33.50%
   eco: recovery round 1 (over 40 ps): 2011 cells to LVT, share 29.75%, worst setup 7.9 ps
   eco: 18 cells added or resized, 0 removed, 0 swapped to SLVT, 2011 recovered to LVT (0 given back)
   eco: 276 nets to route again, 261 wires removed
   eco: worst setup 7.9 ps, worst hold 4.3 ps, SLVT share 29.75%

Setup at SS is timed with ``scan_enable`` at 0, as sign-off times mode
``func``; hold is at FF. The slew repair found 18 violations and inserted
15 buffers and resized 3 cells. These are the flow's figures before the
ECO's own route, not sign-off's. The stage summary's ``wns_slow_ps`` of
-522.2 ps is that of paths from the ``scan_enable`` port, which the flow
times as a data input so that its nets are repaired, and which sign-off
holds constant in each mode.

The ECO's detailed route of the changed nets (``flow/eco_route.sh``)
started at 12:07. Its first attempt ran track assignment again and ended
its first iteration with 12,548 violations and its second with 2,779, far
more than 276 nets explain (run 031's first attempt read 20,162 and 1,981);
in its third iteration it stopped, 41 minutes in, on a pin without an access
point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sine_cosine/sine_base\[3\]\[9\]$_DFF_P_/D does not have access point

That flop (SDFHx1 in LVT at x 100.602 um, y 234.36 um) was not changed by
the ECO: the 23 cells within 3 um of it across and one row above or below
stand in the ECO's placed database with the masters and places that they
have in the routed one. Why the router finds no access point was not
established. The script's second attempt, with that
pin's net cleared, started at 12:49, read 12,532 violations after its
first iteration and was ended by the session's stop;
the third would route the whole top again. The ECO's databases
(``5_4_eco_place.odb`` and its swap list) are kept, so the stage restarts
at its route.

