.. ============================================================================
.. 052-release-1.5.rst  Release 1.5
.. ============================================================================

Run 052: release 1.5
====================

Release 1.5 is the commit that adds this record. Its design and flow are
those of commit 51b51e1: the band's framing copy frames with the
partitions' length copy and restarts at their edge, so a block dropped in
the two input cycles at a change of ``BLOCK_LENGTH`` is counted. Run 051
built it (runs/051-framing-drop.rst). It replaces release 1.4
(runs/050-release-1.4.rst), which carries that defect. The design is not
signed off: the top stays open on the die-area goal.

What was run
------------

In run 051's checkout and build folder, at commit c9b8a18 (no stage's
stamp changed after run 051): ``make handoff`` and ``make
check-pin-order`` from 03:49 to 04:03 (13 min 37 s and 8 s; the lane
order of both final databases passes, and its bad case fails), then
``signoff run --release`` on both configurations, each with its own
``--out``: the partition's from 04:03 to 04:25, the top's from 04:08 to
04:51. A ``make signoff`` from an empty ``build/`` on a fresh clone of
commit ccfe50e shared the machine from 03:47, so these times are longer
than an idle machine's.

Verdicts
--------

.. code-block:: text

   signoff run signoff/xpm_partition.toml --release
   PASS  mutants      2 of 2 items passed, 663 s
           note: survivor 97 (control): rtl/xpm_block_accumulator.sv:71: u_accumulator.block_complete stuck at 1 ...
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS xpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run signoff/xpm_tracker.toml --release
   PASS  mutants      2 of 2 items passed, 817 s
           note: survivor 16 (all): rtl/xpm_clock_gate.sv:12: u_band_activity.u_clock_gate.enable stuck at 1 ...
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.3669e+05 (at most 1.0933e+05) [open: ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL xpm_tracker (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The release bars fail on any open item, so the top's release run fails on
the one row of ``signoff/pending`` that its sign-off reads,
``xpm_tracker:goals:die_area_um2`` (136,687 um2 against 109,330 um2).
Every other check passes, the record among them: the figures agree with
run 051's in ``runs/signoff.csv``.

At a release an extra bench does not count. The partition's control
mutants read 95.0% by its main bench (mutant 97 surviving; its own bench
catches it), against the bar of 70%. The top's first draw reads 96.7%
(mutant 16 surviving; the bench of the root clock gates catches it, run
046), against the bar of 85%.

The project's checks on the same databases (run 051) pass flat timing in
both modes at SS and FF, the clock-tree slew (top 54.3 ps at SS), Vt
shares, idle ratio (12.05%), scan shift and four-state checks, and fail
the clock-trunk rule (132.5 um off the layers in the partition, 363.1 um
at the top).

Hand-off
--------

``build/handoff/xpm_partition`` and ``build/handoff/xpm_tracker`` hold
each level's GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF,
SDC of modes ``func`` and ``shift`` and pin list, from the final
databases of run 051; the products stay out of git (README, building).
Compared with ``cmp`` against release 1.4's files, which were still on
this machine: every file of the partition is byte for byte release 1.4's.
At the top, the pin list is the same, and the GDS, LEF, netlist, SPEF,
three Liberty views and both SDC files differ, since the top was laid out
again; the SDC files differ in the clock pins that their port delays
reference. What release 1.4's record says of the views (typical-only SRAM
model, late arcs of the slow and typical views, the hold slack kept on
the top's input paths) holds for these.
