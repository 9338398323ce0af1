.. ============================================================================
.. 050-release-1.4.rst  Release 1.4
.. ============================================================================

Run 050: release 1.4
====================

Release 1.4 is the commit that adds this record. Its design and flow are
those of commit a9f56bf: the band's mended RTL of commit 2c8d7d4, the
bench of commit 2548622 and the ECO stage that reads slew at the shift
output load. Run 049 built it (runs/049-eco-slew.rst). It replaces
release 1.3 (runs/047-release-1.3.rst), which carries the two band
defects that commit 2c8d7d4 mends. The design is not signed off: the top
stays open on the die-area goal.

What was run
------------

In run 049's checkout and build folder, at commit 893dedb (no stage's
stamp changed after run 049): ``make handoff`` and ``make
check-pin-order`` from 16:13 to 16:25 (11 min 21 s and 6 s; the lane
order of both final databases passes, and its bad case fails), then
``signoff run --release`` on both configurations, each with its own
``--out``: the partition's from 16:29 to 16:46, the top's from 16:38 to
17:18.

Verdicts
--------

.. code-block:: text

   signoff run signoff/xpm_partition.toml --release
   PASS  mutants      2 of 2 items passed, 409 s
           note: survivor 97 (control): rtl/xpm_block_accumulator.sv:71: u_accumulator.block_complete stuck at 1 ...
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS xpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run signoff/xpm_tracker.toml --release
   PASS  mutants      2 of 2 items passed, 613 s
           note: survivor 16 (all): rtl/xpm_clock_gate.sv:12: u_band_activity.u_clock_gate.enable stuck at 1 ...
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.3669e+05 (at most 1.0933e+05) [open: ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL xpm_tracker (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The release bars fail on any open item, so the top's release run fails on
the one row of ``signoff/pending`` that its sign-off reads,
``xpm_tracker:goals:die_area_um2`` (136,687 um2 against 109,330 um2).
Every other check passes, slew in mode shift and the record among them.

At a release an extra bench does not count. The partition's control
mutants read 95.0% by its main bench (mutant 97 surviving; its own bench
catches it), against the bar of 70%. The top's first draw reads 96.7%
(mutant 16 surviving; the bench of the root clock gates catches it, run
046), against the bar of 85%.

The project's checks on the same databases (run 049) pass flat timing in
both modes at SS and FF, the clock-tree slew (top 58.3 ps at SS), Vt
shares, idle ratio (12.05%), scan shift and four-state checks, and fail
the clock-trunk rule (132.5 um off the layers in the partition, 254.2 um
at the top).

Hand-off
--------

``build/handoff/xpm_partition`` and ``build/handoff/xpm_tracker`` hold
each level's GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF,
SDC of modes ``func`` and ``shift`` and pin list, from the final
databases of run 049; the products stay out of git (README, building).
Release 1.3's files were made on another machine and are not on this
one, so they were not compared. The top's netlist differs from release
1.3's by the band's mended RTL and the ECO's flavour swaps. The
partition's RTL and flow did not change, and its sign-off figures are
run 045's; its files were not compared with release 1.3's. What release 1.3's record says of the views
(typical-only SRAM model, late arcs of the slow and typical views, the
hold slack kept on the top's input paths) holds for these.
