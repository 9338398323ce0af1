.. ============================================================================
.. 047-release-1.3.rst  Release 1.3
.. ============================================================================

Run 047: release 1.3
====================

Release 1.3 is the commit that adds this record. Its design and flow are
those of commit 19c8335, which run 045 built with one uninterrupted
``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/`` on a
fresh clone of commit 5010106 (runs/045-clean-signoff.rst). The commits
after 5010106 add the bench of the root clock gates (run 046), the run
records and the documents; they change no flow script, constraint or
RTL. It replaces release 1.2 (runs/044-release-1.2.rst), whose databases
run 045 repeated byte for byte. The design is not signed off: the top
stays open on the items below.

What was run
------------

In run 045's clone, pulled to commit aff227e (no stage's stamp changed):
``make handoff`` and ``make check-pin-order`` (10 min 35 s; the lane order
of both final databases passes, and its bad case fails), then ``signoff
run --release`` on both configurations, each with its own ``--out``: the
top's from 22:10 to 22:44, the partition's, once the hand-off had ended,
from 22:21 to 22:34.

Verdicts
--------

.. code-block:: text

   signoff run signoff/xpm_partition.toml --release
   PASS  mutants      2 of 2 items passed, 624 s
           note: survivor 97 (control): rtl/xpm_block_accumulator.sv:71: u_accumulator.block_complete stuck at 1 ...
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS xpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run signoff/xpm_tracker.toml --release
   PASS  mutants      2 of 2 items passed, 478 s
           note: survivor 16 (all): rtl/xpm_clock_gate.sv:12: u_band_activity.u_clock_gate.enable stuck at 1 ...
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.3669e+05 (at most 1.0933e+05) [open: ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL xpm_tracker (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The release bars fail on any open item, so the top's release run fails on
the one row of ``signoff/pending`` that its sign-off reads,
``xpm_tracker:goals:die_area_um2`` (136,687 um2 against 109,330 um2).
Every other check passes, the record among them.

At a release an extra bench does not count. The partition's control
mutants read 95.0% by its main bench (mutant 97 surviving; its own bench
catches it), against the bar of 70%. The top's first draw reads 96.7%
(mutant 16 surviving; the bench of the root clock gates catches it, run
046), against the bar of 85%.

The project's checks on the same databases (run 045) pass flat timing in
both modes at SS and FF, the clock-tree slew, Vt shares, idle ratio
(12.04%), scan shift and four-state checks, and fail the clock-trunk rule
(132.5 um off the layers in the partition, 427.1 um at the top).

Hand-off
--------

``build/handoff/xpm_partition`` and ``build/handoff/xpm_tracker`` hold
each level's GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF,
SDC of modes ``func`` and ``shift`` and pin list, from the final
databases of run 045; the products stay out of git (README, building).
Compared with release 1.2's, the LEF, Liberty and netlist files are the
same byte for byte; the GDS, SPEF, SDC and pin lists differ only in their
dates and in the database path that their first line names. What release
1.2's record says of the views (typical-only SRAM model, late arcs of the
slow and typical views, the hold slack kept on the top's input paths)
holds for these.
