.. ============================================================================
.. 030-top-third-freeze.rst  Top rebuilt on the third RTL freeze, with its ECO
.. ============================================================================

Run 030: top rebuilt on the third RTL freeze, with its ECO
==========================================================

Run 029 missed setup at SS by 74.7 ps on 85 endpoints of the matrix build
and the angle update, had 30 to 64 pins over Liberty's 320 ps slew, and an
SLVT share of 35.5%. Its worst path spent 220 ps in five BUFx4f stages,
since each bit of α and β drove six 11 x 11 multipliers. The following
changes went into this run, all at commit dcd6d51 or before.

* RTL (third freeze, commit 847ae49): α and β are registered three times,
  one copy for each pair of turns, so that each copy drives two
  multipliers. Synthesis keeps registers named ``*_copy_*`` apart.
* Synthesis maps the top's multipliers to radix-4 Booth encoding
  (``SYNTH_BOOTH_xpm_tracker``). The matrix build alone, at SS with no wire,
  had 792 ps of logic on its worst path with the stock map, 734 ps with
  Booth and 713 ps with Booth and the copies. The partition keeps the stock
  map, and its netlist is byte-identical under the new synthesis script.
* The clock port buffers stand just inside the north edge below their pins
  (run 029 had a repair buffer in the ``hclk`` port net, at 87.5 ps of
  slew).
* Setup is repaired with 20 ps to spare at the clock-tree and global-route
  stages, with ``scan_enable`` at 0, and slew and load with 30% to spare at
  global route.
* A new ECO stage on the routed database repairs slew, setup and hold on
  the extracted route and moves SLVT cells with slack back to LVT
  (specification, power and threshold voltages).

The partition was not rebuilt. Its stamps named the absolute build folder of
run 028, so every stamp read as changed under the relative folder; the
partition's inputs had not changed since commit 89bd461 (``git diff``
shows no change to its RTL, constraints or flow scripts, and synthesis gives
the same netlist byte for byte), so its stamps were rewritten and its
databases kept. The stamps now hash file names rather than paths.

The run used 8 threads up to global route and 14 from detailed route on.

The stages read as follows (setup of the repair's own report at SS, with
``scan_enable`` at 0, before and after its repair).

==========================  ====================  =========  =======
Stage                       Setup SS              Hold FF    Minutes
==========================  ====================  =========  =======
Placement                                                    19
Clock trees, repaired       -65.3 to +20.0 ps     +10.0 ps   59
Global route, repaired      -78.3 to +11.1 ps     +10.0 ps   18
Detailed route                                               37
ECO, swaps alone            -62.9 to -59.1 ps     +1.3 ps    5
==========================  ====================  =========  =======

Each step from placement to extraction
read the band's paths worse than the step before: 98 ps from the
placement estimate to the global-route estimate, and 74 ps from there to
the extracted route (run 029 lost 67 ps on the second step). The cause of
the second loss was not found in this run. The ECO closed it on the
extracted route.

The ECO stage was first run with its repairs and an incremental route
(``ECO_ROUTE=1``). It found 4 slew violations (4 buffers), took the worst
setup at SS from -62.9 to -59.1 ps by 156 swaps to SLVT, and repair_timing
took it to +2.2 ps on its estimate (49 cells sized up, 3 cloned, pins
swapped on 40). The Vt recovery then moved 2,879 SLVT cells to LVT in one
round, and the SLVT share fell from 34.6% to 29.5% with setup held at
+2.2 ps. Its detailed route of the changed nets stopped ten minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_matrix_build/q_sine_imaginary\[4\]$_DFF_P_/SE does not have access point

The flop is not one of the changed cells. Three attempts gave the same stop
at the same point of the first iteration:

* with the 119 nets of the changed cells routed again;
* with the signal nets of every cell within 1 um of a changed cell as well
  (2,586 nets), and a retry after removing the stopped pin's net, in the
  same session; the retry never left 5,989 violations in 64 iterations, so
  a route that stopped cannot be resumed in its session;
* with the 3,056 swapped cells routed as their old masters (pin shapes of
  the three flavours are identical), on a copy.

On a copy of run 029's routed top, the same stage (91 cells added or
resized, no swaps) had routed to 0 violations. The cause of the missing
access point was not found. The release flow therefore runs the ECO with
flavour swaps alone (``ECO_ROUTE=0``), which needs no route:

.. code-block:: text

   eco: setup round 1, worst setup -62.9 ps, SLVT share 34.37%
   eco: setup round 8, worst setup -59.1 ps, SLVT share 34.64%
   eco: recovery round 1 (over 40 ps): 2852 cells to LVT, share 29.46%, worst setup -59.1 ps
   eco: 0 cells added or resized, 0 removed, 156 swapped to SLVT, 2852 recovered to LVT (0 given back)
   eco: worst setup -59.1 ps, worst hold 1.3 ps, SLVT share 29.46%

``signoff run signoff/xpm_tracker.toml -j 8 --record`` on the final
database of the swap-only ECO, with rows for setup, slew and the die area
in ``signoff/pending``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 33 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  crossings    9 of 9 items passed, 94 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  bench        15 of 15 items passed, 486 s
   PASS  placement    4 of 4 items passed, 536 s
   PASS  grid         7 of 7 items passed, 562 s
   PASS  gatesim      22 of 22 items passed, 616 s
   PASS  macros       7 of 7 items passed, 627 s
   PASS  power        4 of 4 items passed, 653 s
   PASS  parasitics   3 of 3 items passed, 716 s
   OPEN  electrical   12 of 13 items passed, 717 s
           fail slew/shift/SS: 1 pins over; worst output667/Y 0.3242 ns (at most 0.32)
   OPEN  slack        29 of 30 items passed, 718 s
           fail setup/func/SS: -0.059147 ns (at least 0), u_sine_cosine/cosine[40]$_DFF_P_/QN
           to u_matrix_build/beta_real_copy_ab[8]$_DFF_P_/D; 44 of 8397 endpoints miss
   PASS  corners      11 of 11 items passed, 721 s
   PASS  mutants      2 of 2 items passed, 803 s
   PASS  lvs          7 of 7 items passed, 910 s
   PASS  ir           2 of 2 items passed, 1079 s
   PASS  rtl          7 of 7 items passed, 1264 s
   PASS  clocks       16 of 16 items passed, 1286 s
   PASS  constrained  19 of 19 items passed, 1286 s
   PASS  exceptions   3 of 3 items passed, 1286 s
   PASS  sdc          23 of 23 items passed, 1287 s
   PASS  routing      6 of 6 items passed, 1660 s
   PASS  drc          3 of 3 items passed, 2900 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail xpm_partition: build/signoff/xpm_partition/report.json says PASS, but changed since: rtl/xpm_matrix_build.sv
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.3697e+05 (at most 1.0933e+05)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL xpm_tracker (not signed off): 25 passed; failed: levels; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

The ``levels`` check reads the partition's last whole run as one on older
RTL, since the band's matrix build changed after it, although the
partition's own sources did not. A whole run of the partition on the same
GDS was run after this run, and the top's ``levels`` check alone then
passed:

.. code-block:: text

   SIGNOFF PASS xpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  levels       1 of 1 items passed, 15 s          (signoff run signoff/xpm_tracker.toml --only levels)

So the top's whole verdict with that partition run in place would read
SIGNOFF OPEN on slack, electrical and goals, all listed in
``signoff/pending``; that whole run was not repeated.

The 44 endpoints that miss are the registers of β's real part at edge 16
(-59.1 to -46.9 ps, the product of the cosine of angle 2 and the sine of
angle 3, rounded, into each of the three copies), the angle update's step
from the configuration bundle (-17.0 ps, 28 endpoints) and β's imaginary
part (-14.6 ps). The fan-out misses of run 029 (α and β into the turn
products) are gone. Hold at FF is +1.6 ps. The static drop is 1.88% on
``VDD`` and 1.23% on ``VSS`` against 2%, which with the partition's 0.53%
is 2.41% of the 3% a rail; the bump feed points were written again for
the new die (11 columns, ``VSS`` on the centre line, ``VDD`` 25 um either
side), and the drop agrees with the estimate of the specification's top
grid section (1.94%).

A first swap-only ECO had left 6,636 nets open, which sign-off's ``lvs`` and
``parasitics`` checks failed: the incremental global route removes the
wires of every net whose cells change master, flavour swaps included. It
also accounts for the 12,000 to 21,000 first-iteration violations of the
routed ECO above. The stage now runs the incremental global route only
when cells are added or resized, and fails on any signal net without a
wire. The database above is from the corrected stage.

Project checks on the final databases (``make checks``, run one check at a
time):

.. code-block:: text

   RULE xpm_partition clock trunks on M5-M6: 39 trunk nets, 0 unrouted, 77.5 um off the layers, 13.7 um in via stacks NOT MET
   RULE xpm_tracker clock trunks on M6-M7: 112 trunk nets, 0 unrouted, 674.1 um off the layers, 25.2 um in via stacks NOT MET
   RULE xpm_tracker every fourth M7 track free: 1130 of 4517 tracks reserved, 200550 M7 shapes, 0 on reserved tracks MET
   YIELD RULES FAIL (2)
   FIGURE partition_slvt_share_pct 27.1
   FIGURE top_slvt_share_pct 29.5
   FAIL xpm_tracker: west channel is 10.03 um wide, over 10
   VT SHARE FAIL (1)
   FOUR STATE PASS
   SCAN SHIFT PASS                      (longest chain 1,016 flops)
   FIGURE idle_ratio_pct 12.24          (24.53 over 200.50 mW at SS)
   IDLE RATIO PASS
   CLOCK SLEW xpm_tracker PASS at every corner and mode (52.9 ps at SS)
   CLOCK SLEW FAIL (10 of 12 sessions passed)   (the partition, 65.4 ps at SS in func and shift)
   FLAT TIMING func ss FAIL (1)         (-59.1 ps, TNS -528.5 ps; boundary paths +33.0 ps)
   FLAT TIMING func ff, shift ss, shift ff PASS   (hold +1.6 ps at FF in func)
   FLAT TIMING FAIL (3 of 4 sessions passed)

The reserved-track rule now reads the grid's generated via arrays, which it
skipped before; 200,550 M7 shapes are read against 9,546 in run 029.

The floorplan asked for west and east channels of 9.99 um, and
``place_macro`` put the partitions 0.04 um further east (west 10.03 um, east
9.95 um), which the channel rule of the Vt-share check fails. The floorplan
should ask for a width that stays within 10 um after that snap; it was not
rebuilt in this session.

=======================================  ==================  ==================
Figure                                   Run 029             Run 030
=======================================  ==================  ==================
Setup slack, SS                          -74.7 ps            -59.1 ps
Endpoints missing setup                  85                  44
Hold slack, FF                           +3.9 ps             +1.6 ps
Pins over Liberty's slew                 30 to 64            1
Static IR drop, VDD and VSS              0.69%, 0.69%        1.88%, 1.23%
SLVT share, top                          35.5%               29.5%
Clock-tree slew at the top, SS           87.5 ps             52.9 ps
Die                                      277.7 x 473.3 um    289.062 x 473.85 um
Top's synthesized instances              49,599              51,649
=======================================  ==================  ==================
