.. ============================================================================
.. 029-top-second-freeze.rst  Top rebuilt on the second RTL freeze
.. ============================================================================

Run 029: top rebuilt on the second RTL freeze
=============================================

The top was rebuilt from synthesis on the final views of run 028, with the
grid sized from the full-load current (specification, power), the clock
trees of commit 89bd461 and the synthesis that keeps each register array's
element names. The band grew with the carrier-phase loop from 3,870 to
6,383 um2 of cells with scan, and the floorplan made it 45.63 um tall, so
the die came out at 277.722 by 473.31 um (aspect 1.70).

Three faults of the flow were found on the way and fixed before the stages
that needed them:

* Global placement at the top's old density of 0.55 diverged (GPL-0305).
  At 0.62 it finished, but 7,438 buffers of its timing-driven passes sat at
  one corner of the die (0.22, 472.25) and 1,066 at the other, since they
  joined no group while the band's cells are held to the band's region.
  Repair then inserted 75,935 buffers. The top's global placement now keeps
  none of them (``-keep_resize_below_overflow 0``) at a density of 0.70.
* The flow's SDC frees ``scan_enable``, and its max-delay paths into the
  ``hclk`` flops (-69 ps) held the clock-tree stage's repair: 554 endpoints
  were left and the band's own paths were not repaired. Setup repair at
  global route, and the ECO's swaps, now run with ``scan_enable`` at 0,
  which is how sign-off times mode ``func``. Global-route repair then took
  the band's worst path from -33 to -7.6 ps (6 endpoints).
* The floorplan check failed the die's aspect of 1.704. The partition's
  outline assumes the band at 20 um; the flow now widens the west and east
  channels toward 1.6 (to 9.99 um, aspect 1.637). That floorplan passes the
  check in CI; the routed database of this run has the narrow channels.

=======================  ==========  ==========  ==========
Stage                    Setup SS    Hold FF     Minutes
=======================  ==========  ==========  ==========
Placement (no scan_en)   -49.4 ps                about 25
Clock trees              -68.8 ps    +10.0 ps    51
Global route, repaired   -7.6 ps     +10.0 ps    29
Detailed route                                   55
ECO, no cell swapped     -74.7 ps    +3.9 ps     2
=======================  ==========  ==========  ==========

The clock-tree stage took 51 minutes, most of it in balancing the
partitions' branches with padding buffers, one timing update each.

Detailed route ended with 0 violations after seven iterations (16,603 at
the first). The routed top missed setup by 74.7 ps on the flow's
extraction, where global route had left 7.6 ps. The ECO swapped nothing:
the SLVT share already stood at 35.5%, above the 32% at which it stops,
because the repairs at the clock-tree and global-route stages had taken
cells to SLVT to close the band's paths.

The worst path runs from the register of β into the products of v. Each of
α and β now feeds the turns of six coefficients (a, b, p, q, u and v), and
the path spends 220 ps in a chain of five BUFx4f fan-out buffers before its
12 by 12 product, with 82 ps of launch clock after the capture clock less
60 ps of pessimism removal. Duplicating the α and β registers for each turn
in the RTL, or splitting the product over one more stage of the spare loop
budget, would remove the chain; neither was done in this run.

``signoff run signoff/xpm_tracker.toml -j 8 --record``, with the rows for
the die area, setup, the SLVT share, the trunks and the size estimate in
``signoff/pending``. The rows for slew, the levels check, flat timing and
clock-tree slew were added after the run had started, so its verdict reads
FAIL on electrical and levels:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    9 of 9 items passed, 79 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  grid         7 of 7 items passed, 391 s
   PASS  bench        15 of 15 items passed, 452 s
   PASS  parasitics   3 of 3 items passed, 477 s
   FAIL  electrical   7 of 13 items passed, 478 s
   OPEN  slack        29 of 30 items passed, 480 s
   PASS  placement    4 of 4 items passed, 481 s
   PASS  corners      11 of 11 items passed, 483 s
   PASS  coverage     3 of 3 items passed, 496 s
   PASS  macros       7 of 7 items passed, 515 s
   PASS  power        4 of 4 items passed, 758 s
   PASS  gatesim      22 of 22 items passed, 776 s
   PASS  lvs          7 of 7 items passed, 918 s
   PASS  clocks       16 of 16 items passed, 957 s
   PASS  constrained  19 of 19 items passed, 958 s
   PASS  exceptions   3 of 3 items passed, 958 s
   PASS  sdc          23 of 23 items passed, 959 s
   PASS  ir           2 of 2 items passed, 1109 s
   PASS  routing      6 of 6 items passed, 1583 s
   PASS  rtl          6 of 6 items passed, 1584 s
   PASS  mutants      2 of 2 items passed, 1672 s
   PASS  drc          3 of 3 items passed, 3353 s
   FAIL  levels       0 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL xpm_tracker (not signed off): 25 passed; failed: electrical, levels; open: slack, goals; not applicable: frozen, antenna, rebuilt, faults

Project checks on the final databases (``make checks``):

.. code-block:: text

   RULE xpm_partition clock trunks on M5-M6: 39 trunk nets, 0 unrouted, 77.5 um off the layers, 13.7 um in via stacks NOT MET
   RULE xpm_tracker clock trunks on M6-M7: 109 trunk nets, 0 unrouted, 432.1 um off the layers, 26.1 um in via stacks NOT MET
   RULE xpm_tracker every fourth M7 track free: 1085 of 4339 tracks reserved, 9546 M7 shapes, 0 on reserved tracks MET
   YIELD RULES FAIL (2)
   FAIL top: SLVT share 35.5% over 32%
   VT SHARE FAIL (1)
   FOUR STATE PASS
   SCAN SHIFT PASS
   FIGURE idle_ratio_pct 12.40
   IDLE RATIO PASS
   FLAT TIMING func ss FAIL (1)      (-74.7 ps, boundary paths +15.9 ps)
   FLAT TIMING FAIL (3 of 4 sessions passed)
   CLOCK SLEW xpm_partition func ss FAIL (1)   (65.4 ps on 12 of 2,687 pins)
   CLOCK SLEW xpm_tracker func ss FAIL (1)     (87.5 ps on 2 of 3,988 pins)

=======================================  ==================  ==================
Figure                                   Run 026             Run 029
=======================================  ==================  ==================
Setup slack, SS                          +1.0 ps             -74.7 ps
Hold slack, FF                           +5.6 ps             +3.9 ps
Static IR drop, VDD and VSS              4.44%, 4.09%        0.69%, 0.69%
Drop with the partition's own            5.03%               1.22%
Clock-pin slew, TT                       64.0 ps             46.5 ps
RTL comparison                           51 registers off    all proved
Mutants, all and control                 96.7%, 80.0%        29 of 30, 20 of 20
Die                                      258.2 x 423.4 um    277.7 x 473.3 um
Top's own placed instances               36,121              61,000
SLVT share, top                          29.3%               35.5%
=======================================  ==================  ==================

The drop is read with the partitions drawn as Liberty and 3 mW a SRAM, so
it is an estimate; the top's share is 0.69% of its 2%, and with the
partition's 0.53% the worst pin sees 1.22% of the 3% a rail.

The ``levels`` failure is one of process: the partition's run 028 wrote to
a folder outside ``build/signoff``, where the top's run looks for it. A run
of ``signoff/xpm_partition.toml`` into that folder afterwards gave
``SIGNOFF PASS xpm_partition: 28 passed``, with the record of run 028
compared and met.
Not done in this run: a rebuild with the widened channels, an ECO on the
routed top for the slew and setup misses, and ``make signoff`` from a clean
checkout.
