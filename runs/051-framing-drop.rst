.. ============================================================================
.. 051-framing-drop.rst  The top laid out on the band's framing-length copy
.. ============================================================================

Run 051: the top laid out on the band's framing-length copy
===========================================================

Commit 51b51e1 mends the band's framing copy. After a change of
``BLOCK_LENGTH`` it restarted at three edges and framed with the band's
own length, which changes two edges before the partitions' pin registers
take it. It therefore discarded the input cycles captured at the edge
that applies the new length and at the one after it, which the partitions
still frame at the old length, and a block dropped in those cycles (by a
start inside it or by ``sym_in_valid`` low) was not counted in
``STATUS`` (specification, sections 3.7 and 5). The band now registers
``config_block_length`` once more, which is the partitions' pin register
stage, frames with that copy and restarts its framing when the copy
differs from its previous value, as ``xpm_partition`` does. The output
delay line and the clear of f keep their two edges. The partition's RTL
did not change.

Bench
-----

``+test=length_drop`` (also run inside ``+test=config_changes``) keeps
every cycle valid, places ``sym_in_start`` at X + d and X + d + 2 around a
change of ``BLOCK_LENGTH`` from 4 to 16 (X the edge at which the band's
configuration copy takes the new length), for d from -7 to 5 at three
``hclk`` phases, and checks the dropped count: one block for d up to -1
and from 3 on, none for d from 0 to 2. Built with sign-off's Verilator
flags, it failed on the RTL of commit a467fed at d = -2 and d = -1 at
every phase (``STATUS`` 00000000, expected 00010000) and passed on commit
51b51e1's. Sign-off's function checks of the top alone (``--only
lock,design,bench,coverage,mutants``) passed on the new RTL before the
layout.

Listed, not mended: with ``+seed=1``, ``+test=crossing`` fails its own
precondition (f is -16 after the snapshot reads, too small to show) on
both RTLs; it passes without a seed, which is how sign-off runs it, and
with seeds 2 and 3. The sweep covers the change from 4 to 16 only.

What was run
------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 51b51e1, in a copy of
run 049's build folder, from 19:22 to 22:59 (3 h 37 min). The
partition's stages were kept by their stamps, since none of their
inputs changed, and its sign-off ran again. The top was rebuilt from
synthesis.

=====================  ==============
Top stage              End, wall time
=====================  ==============
synthesis              19:25
floorplan and grid     19:30
global placement       19:49
detailed placement     19:55
clock tree             20:41
global route           20:53 (0 overflow)
detailed route         21:51 (0 violations; 55 min 24 s)
ECO                    21:57
finish and GDS         22:00
sign-off of the top    22:36
project checks         22:59
=====================  ==============

The ECO added, resized and removed no cell, found no pin over its slew
limit in either mode and no clock net over 59 ps, and recovered 1,112
SLVT cells with slack to LVT:

.. code-block:: text

   eco: slew: 0 pins over their limit on the route, 0 drivers to SLVT, 0 pins over after
   eco: clock slew: 0 drivers to SLVT, 0 clock nets over 59.0 ps after
   eco: recovery round 1 (over 40 ps): 1112 cells to LVT, share 30.09%, worst setup 11.5 ps
   eco: worst setup 11.5 ps, worst hold 7.1 ps, SLVT share 30.09%, 0 pins over their slew limit, 0 clock nets over 59 ps

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS xpm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  goals        3 of 4 items passed
           fail die_area_um2: 1.3669e+05 (at most 1.0933e+05) [open: ...]
   SIGNOFF OPEN xpm_tracker (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   CHECKS FAIL: check-yield-rules
   MAKE SIGNOFF FAIL: checks xpm_tracker

The partition's figures are those of runs 043 and 045 (its databases did
not change). The top, against run 049:

===============================  ==================  ==================
Figure                           Run 049             Run 051
===============================  ==================  ==================
Sign-off verdict                 OPEN (goals)        OPEN (goals)
Setup at SS, TT, FF              +11.6, +172.2,      +11.5, +180.7,
                                 +253.6 ps           +257.9 ps
Hold at FF                       +7.2 ps             +7.1 ps
Setup in mode shift, SS          +152.8 ps           +151.4 ps
Worst slew, mode shift, SS       306.9 ps            286.2 ps
                                                     (``output1127``,
                                                     ``sym_out_data[510]``)
Clock-tree slew at SS, TT, FF    58.3, 55.0, 54.4    54.3, 46.2, 43.6 ps
Power                            223.217 mW          223.037 mW
Static IR drop                   1.89% VDD           1.89% VDD (11.9 mV),
                                                     1.24% VSS
Synthesized cells                50,513              50,587
Placed instances                 55,083              55,004
Cell area                        6,854.9 um2         6,850.2 um2
Wire                             494,544 um          450,465 um
Timed endpoints                  18,342              18,354
SLVT share of the top's cells    30.0%               30.1%
Coverage, lines and branches                         99.47%, 99.35%
Mutants, all and control                             100%, 100%
===============================  ==================  ==================

The worst setup path at SS runs inside ``u_matrix_build``, from
``sine1_late[10]`` to ``sine_alpha_imaginary[21]``. DRC and LVS are clean.

Project checks (``make checks`` inside ``make signoff``):

.. code-block:: text

   FLAT TIMING PASS   (func SS worst +11.5 ps, boundary setup +58.7 ps, hold +17.0 ps;
                       func FF hold +1.8 ps, boundary hold +9.0 ps; shift SS +151.2 ps, shift FF hold +9.3 ps)
   CLOCK SLEW PASS    (top 54.3 ps at SS at clkbuf_leaf_201_band_clk/A; partition 58.8 ps)
   VT SHARE PASS      (top 30.1%, partition 26.5%, total 26.9%)
   IDLE RATIO PASS    (12.05%)
   SCAN SHIFT PASS    (36 chains, 20,606 flops, 1,368 cycles, 0 failing)
   FOUR STATE PASS
   RULE xpm_partition clock trunks on M5-M6: 39 trunk nets, 0 unrouted, 132.5 um off the layers, 14.4 um in via stacks NOT MET
   RULE xpm_tracker clock trunks on M6-M7: 106 trunk nets, 0 unrouted, 363.1 um off the layers, 35.1 um in via stacks NOT MET

The top's trunk wire off its layers grew from 254.2 um (run 049) to
363.1 um, against 2,627.9 um on them. The rule stays in
``signoff/pending`` with the cause given there; this run did not change
the trunk routing. The padding and reserved-M7-track rules are met at
both levels.

The top's port hold margin left one hold buffer at each of the ports
``sym_in_valid`` and ``sym_in_start`` (``hold14232`` and ``hold14701``,
between the port and its input buffer), where runs 043 and 045 had two on
``sym_in_valid``; flat boundary setup at SS is +58.7 ps, from
``sym_in_start`` and ``sym_in_valid`` to ``u_partition_7``.

The layout picture (runs/xpm_tracker_routed.png) is this run's.

Not done in this run: one uninterrupted ``make signoff`` from an empty
``build/``. Run 053 (runs/053-clean-signoff.rst) did it on the same
sources, and its databases are byte for byte this run's.
