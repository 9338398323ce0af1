.. ============================================================================
.. 039-slew-limits.rst  Slew limits at the views, clock drivers, fanout
.. ============================================================================

Run 039: slew limits on the partition's inputs, stronger clock drivers
======================================================================

Run 037 left three misses whose causes were read on its own databases.
Run 039 rebuilt both levels from a fresh clone with an empty ``build/``,
by the targets that ``make signoff`` runs, on the flow that fixes them.

Causes
------

Flat timing missed by 50.9 ps at SS at ``u_partition_0/sym_in_valid``,
where the top delivered 510 ps of slew. The partition's Liberty views were
written from an SDC without an input driver, so every input's setup and
hold constraint was that of an ideal edge, and the views stated no slew
limit. Read at SS on run 037's routed top, the partition's 1,800 input
pins carried the following slews:

============  =====
Slew (ps)     Pins
============  =====
0 to 100      524
100 to 200    70
200 to 300    941
300 to 525    313
============  =====

The scan-enable nets of the routed top reached 40 to 76 flip-flops each
over up to 30 by 25 um. Their drivers (BUFx16f and BUFx24) switched in 20
to 37 ps, and their far pins read 320 to 352 ps, so the routed wire made
the slew and a stronger driver would not mend it.

The partition's free clock branch had one trunk level, a BUFx12 feeding
14 leaf buffers over 58 by 26 um: 49.2 ps at its own output and 65.4 ps
at the farthest leaf at SS. The band's root gate (ICGx2, RVT) gave 71.4 ps
at its output; on the same extracted wires an ICGx4 of the same flavour
gave 41.5 ps.

Fixes
-----

- Views (``flow/view_inputs.tcl``): setup constraints written with every
  data and control input at 150 ps, hold constraints with an ideal edge,
  and ``max_transition : 150`` on each such pin. At SS,
  ``sym_in_valid``'s setup grows by 37.6 ps and its hold figure stays that
  of the ideal edge.
- Repair with a fanout limit of 24 at both levels (flow only; sign-off's
  constraints set none).
- In the partition, every tree buffer that feeds more than eight tree
  buffers is a BUFx24 (12 of them). The band's root gate is sized to
  ICGx4 when the top's tree is built.
- The top's ECO swaps the driver of every pin over its slew limit to
  SLVT, which keeps the routed wires, before any repair that would need a
  new route.

Partition
---------

The first build of this flow (commit 2bcd405) kept the partition without
a fanout limit. Its clock-tree slew passed (54.3 ps at SS), and sign-off
failed its slew check on 54 scan-enable pins of ``u_accumulator`` at up
to 401.4 ps; one scan-enable net drove 105 flip-flops over 43 by 12 um
from a BUFx24. The limit was then set for the partition too (commit
2000dfd), and the partition was built again from global placement.

The second build's partition passed its whole sign-off:

.. code-block:: text

   SIGNOFF PASS xpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   setup_slack_ns=0.014877 hold_slack_ns=0.000756 power_mw=26.759 cell_area_um2=7204.7

Its clock-tree slew reads 58.8 ps at SS on 2,687 pins (the project's
check in both modes at SS, TT and FF, all passing), against 65.4 ps
before. Hold at FF is +0.8 ps, against +6.4 ps in run 037.

=================  ==========
Partition stage    Time (s)
=================  ==========
Clock trees        435
Global route       492
Detailed route     880
Finish             92
GDS                6
Views              91
=================  ==========

Top
---

The top was built on the second partition's views. At placement the
repair inserted 2,145 buffers (947 in run 037) and met the fanout limit;
worst setup on the placement estimate +2.5 ps. The band's root gate became
an ICGx4. The detailed route at 12 threads fell from 23,387 violations
after its first iteration to 0 after its fifth, in 2,149 s (run 037:
40,897 to 0 in 23 iterations, 8,185 s at 8 threads), with 493,795 um of
wire.

The ECO found no pin over its slew limit on the extracted route, swapped
11 cells to SLVT for setup and moved 1,946 back to LVT, and added no cell,
so no second route was needed:

.. code-block:: text

   eco: slew: 0 pins over their limit on the route, 0 drivers to SLVT, 0 pins over after
   eco: 0 cells added or resized, 0 removed, 11 swapped to SLVT, 1946 recovered to LVT (0 given back)
   eco: worst setup 10.3 ps, worst hold 1.2 ps, SLVT share 29.79%, 0 pins over their slew limit

Its route stage then stopped: closing the incremental global route had
taken the detailed wires off the 4,358 nets of the swapped cells, which
the stage's own check caught (``4358 signal nets have no wire``). The
incremental route is now closed only when cells are added (commit
82d17d0), and the ECO ran again in 156 s.

=================  ==========
Top stage          Time (s)
=================  ==========
Clock trees        2,616
Global route       719
Detailed route     2,149
ECO                156
ECO route          8
Finish             145
GDS                23
=================  ==========

First sign-off of the top
-------------------------

``make signoff-top`` on that database (from 23:21):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 435 s
           fail pending/*: nothing fails under the pending row xpm_tracker:electrical: remove the row
   PASS  slack        30 of 30 items passed, 436 s
   FAIL  drc          3 of 4 items passed, 2216 s
           fail rule/M8.L.1: 24 of 'Minimum feature length of M8 : 40nm' at (1.15, 249.70) in xpm_tracker, (1.15, 254.45) in xpm_tracker, (1.15, 254.72) in xpm_tracker and 21 more; stock blocks have none
   FAIL  record       21 of 22 items passed, 0 s
           fail wire_length_um: 4.9175e+05, recorded as 4.6058e+05 (within 9.21e+03)
   SIGNOFF FAIL xpm_tracker (not signed off): 26 passed; failed: drc, electrical, record; open: goals

Slew passed at every corner and mode, so the pending row went. The DRC
markers lie at the west end of the band's M8 straps, which start with
the M9 pattern at x = 1.167 um, while the first stack of M6-to-M8 vias
stands on the M7 track at 1.168 um: its V7 pad reaches 1.141 um and
leaves a 26 nm sliver of M8 beyond the strap's end. The same shapes are
in run 037's GDS (read with KLayout); sign-off's DRC runs on a draw of
windows (279 of 1,392 here) and had not drawn that corner before. The
fix draws each M8 strap out over the pads of its end stacks on the routed
database, in the ECO route stage (``flow/grid_edge.tcl``, commit
9f1e829): 33 straps, one of them to 0.629 um, where a stack's pad stood
wholly past the strap's end. Only the ECO route, finish and GDS were
redone.

Project checks
--------------

``make checks`` on the final databases:

.. code-block:: text

   RULE xpm_partition clock trunks on M5-M6: 39 trunk nets, 0 unrouted, 132.5 um off the layers, 14.4 um in via stacks NOT MET
   RULE xpm_tracker clock trunks on M6-M7: 110 trunk nets, 0 unrouted, 411.7 um off the layers, 34.2 um in via stacks NOT MET
   YIELD RULES FAIL (2)
   VT SHARE PASS
   FOUR STATE PASS
   SCAN SHIFT PASS
   FIGURE idle_ratio_pct 12.04
   IDLE RATIO PASS
   FIGURE flat_func_ss_boundary_setup_ps 72.3
   FIGURE flat_func_ff_hold_ps 0.7
   FLAT TIMING PASS
   FAIL 2 of 4206 clock-tree pins over the limit, worst 60.6 ps at clkbuf_5_5__f_band_clk/A
   CLOCK SLEW FAIL (10 of 12 sessions passed)

Flat timing passes in both modes at SS and FF: the boundary path that
missed by 50.9 ps now has +72.3 ps of setup at SS. The partition's
clock-tree slew passes at every corner (58.8 ps at SS). At the top the
root gate no longer appears, and two inner pins of the band's gated tree
read 60.6 and 60.1 ps at SS (TT 54.8 ps, FF 52.6 ps). The trunk rule is
still not met at either level, with more wire off the layers than in run
037.

Final sign-off
--------------

The sign-off of the final top, with ``--record`` (from 00:57 on
2026-12-27, alone on the machine; a first attempt beside the partition's
record run and the checks was killed by the kernel for memory at the DRC):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 600 s
   PASS  slack        30 of 30 items passed, 601 s
   PASS  ir           2 of 2 items passed, 1540 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.3669e+05 (at most 1.0933e+05) [open: ...]
   SIGNOFF OPEN xpm_tracker (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The partition's record run gave ``SIGNOFF PASS xpm_partition: 27
passed``. The figures before and after:

================================  ==================  ==================
Figure                            Run 037             Run 039
================================  ==================  ==================
Top setup at SS, TT, FF (ps)      +0.4, +163.5,       +10.3, +193.4,
                                  +218.8              +261.3
Top hold at FF (ps)               +4.1                +1.1
Pins over their slew limit        19 to 33            0
Flat setup at SS (ps)             -50.9               +72.3 (boundary)
Partition clock-tree slew, SS     65.4 ps             58.8 ps
Top clock-tree slew, SS           72.3 ps             60.6 ps
Top IR drop, VDD and VSS          1.88%, 1.23%        1.89%, 1.23%
Top power (mW)                    222.2               223.1
Top cell area (um2), placed       6,720.6, 53,561     6,849.2, 54,995
Top wire (um)                     460,575             491,747
Top detailed routes               2 (2.3 h each)      1 (36 min)
Partition hold at FF (ps)         +6.4                +0.8
================================  ==================  ==================

What was not done: the hand-off views and the release bars were not run
on run 039, and ``make signoff`` was not run as one command on the final
commit (its stages ran as the targets named above, with the corrections
redoing only what they changed). The top's clock-tree slew misses by
0.6 ps at two pins, and the trunk rule is not met at either level.
