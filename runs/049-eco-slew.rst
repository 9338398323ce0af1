.. ============================================================================
.. 049-eco-slew.rst  The top's ECO at the shift load and clock-tree limit
.. ============================================================================

Run 049: the top's ECO at the shift output load and the clock-tree limit
=========================================================================

Run 048 (runs/048-band-mend.rst) left the top on the band's mended RTL
with two misses. Sign-off failed its slew check in mode ``shift``:
``output640`` (BUFx2, RVT) drove ``scan_out[10]`` with 350.5 ps at SS
against 320 ps. The project's clock-slew check failed at 60.7 ps at SS on
two flops of one band leaf (limit 60 ps).

Cause
-----

The output buffer stands beside the partition pin that feeds it, 158 um
below its port on the north edge, so the net to the port is a long M7 run.
The ECO stage (``flow/eco_tracker.tcl``) read slew in a session with the
func constraints alone, which load every output with 5 fF, and found the
pin at 309.2 ps. The shift constraints load every output with 10 fF.

The leaf ``clkbuf_leaf_96_band_clk`` (BUFx12, LVT) drives 12 flops of
``u_matrix_build`` spread over 40 um, and the slew is made on that net's
own wire. A probe on run 048's routed database swapped the leaf and then
the three buffers above it to SLVT: the leaf took the worst pin from 60.7
to 58.3 ps at SS, and the buffers above it took off nothing.

Fix
---

Commit a9f56bf changes the ECO stage alone:

- the slew step reads the output load of both modes' SDC files (and stops
  if either has none), times every output at the larger, and goes back to
  the func load after the step;
- a new step gives the driver of a clock net with a pin over 59 ps the SLVT
  flavour of its cell. A flavour swap keeps footprint and pins, so the
  routes stand and the finish stage extracts the same wires.

The ECO's stamp hashes the shift SDC too. The load reader, run alone in
``tclsh``, read 10 and 5 fF from the shift and func SDC files and stopped
on a copy of the shift SDC without its ``set_load`` line.

What was run
------------

``make signoff SIGNOFF_FLAGS=--record`` at commit a9f56bf, in run 048's
build folder, from 15:07 to 16:36 (89 min). Every stage before the top's
ECO was kept by its stamp. The ECO took 490 s, its route stage found
nothing to route (13 s), and finish and GDS took 273 s. The partition's
sign-off ran again beside it.

.. code-block:: text

   eco: slew: 1 pins over their limit on the route, 1 drivers to SLVT, 0 pins over after
   eco: clock slew: clknet_leaf_96_band_clk 60.7 ps
   eco: clock slew: clkbuf_leaf_96_band_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
   eco: 0 cells added or resized, 0 removed, 0 swapped to SLVT, 1366 recovered to LVT (0 given back)
   eco: worst setup 11.6 ps, worst hold 7.2 ps, SLVT share 30.00%, 0 pins over their slew limit, 0 clock nets over 59 ps

   SIGNOFF PASS xpm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  electrical   13 of 13 items passed, 839 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.3669e+05 (at most 1.0933e+05) [open: ...]
   SIGNOFF OPEN xpm_tracker (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Result
------

The next table compares the top with run 048.

===============================  ==================  ==================
Figure                           Run 048             Run 049
===============================  ==================  ==================
Sign-off verdict                 FAIL (electrical)   OPEN (goals)
Worst slew, mode shift, SS       350.5 ps            306.9 ps (``output646``)
Clock-tree slew at SS            60.7 ps             58.3 ps
Clock-tree slew at TT, FF        56.2, 55.1 ps       55.0, 54.4 ps
Setup at SS, TT, FF              +11.6, +172.2,      +11.6, +172.2,
                                 +253.6 ps           +253.6 ps
Hold at FF                       +7.2 ps             +7.2 ps
Setup in mode shift, SS          +152.4 ps           +152.8 ps
Power                            223.214 mW          223.217 mW
SLVT share of the top's cells    30.0%               30.0%
===============================  ==================  ==================

The partition's figures are run 045's, as in run 048. The project's checks
on the new databases:

.. code-block:: text

   FLAT TIMING PASS   (func SS worst +11.6 ps, boundary setup +36.4 ps; func FF hold +1.8 ps, boundary hold +8.3 ps)
   CLOCK SLEW PASS    (top 58.3 ps at SS, partition 58.8 ps)
   VT SHARE PASS      (top 30.0%, partition 26.5%, total 26.9%)
   IDLE RATIO PASS    (12.05%)
   SCAN SHIFT PASS    (36 chains, 0 bit errors)
   FOUR STATE PASS
   RULE xpm_partition clock trunks on M5-M6: 132.5 um off the layers NOT MET
   RULE xpm_tracker clock trunks on M6-M7: 254.2 um off the layers NOT MET

``make signoff`` ends with MAKE SIGNOFF FAIL on these two trunk rules and
on the top's open goal, the die area (136,687 um2 against 109,330 um2),
both in ``signoff/pending``. The layout picture did not change: the ECO
moved no cell and no wire.

Not checked here: another output with 10 fF may come near its limit after
a new route (``output646`` reads 306.9 ps), and a swap does not help a net
whose slew is made on its wire alone; the ECO then adds a buffer, which
needs the whole top routed again.
