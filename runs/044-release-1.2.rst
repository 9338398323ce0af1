.. ============================================================================
.. 044-release-1.2.rst  Release 1.2
.. ============================================================================

Run 044: release 1.2
====================

Release 1.2 is the commit that adds this record. Its design and flow are
those of commit 19c8335, which run 043 built from an empty ``build/`` and
judged with ``make signoff SIGNOFF_FLAGS=--record``
(runs/043-clean-signoff.rst); the commits after it add that run's record
(``runs/signoff.csv``), the pending rows and the documents, and change no
flow script, constraint or source. It replaces release 1.1
(runs/041-release-1.1.rst). The design is not signed off: the top stays
open on the items below.

What was run
------------

On run 043's databases, in the same clone: ``make handoff`` and ``make
check-pin-order`` (10 minutes; the lane order of both final databases
passes, and its bad case fails), then ``signoff run --release`` on both
configurations at commit 0bf3fa6, each with its own ``--out``, side by
side, with the record that run 043 wrote.

Verdicts
--------

.. code-block:: text

   signoff run signoff/xpm_partition.toml --release
   PASS  mutants      2 of 2 items passed, 502 s
           note: survivor 97 (control): rtl/xpm_block_accumulator.sv:71: u_accumulator.block_complete stuck at 1 ...
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS xpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run signoff/xpm_tracker.toml --release
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.3669e+05 (at most 1.0933e+05) [open: ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL xpm_tracker (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The release bars fail on any open item, so the top's release run fails on
the one row of ``signoff/pending`` that its sign-off reads,
``xpm_tracker:goals:die_area_um2`` (136,687 um2 against 109,330 um2).
Every other check passes, the record among them: run 043's figures are
within 2% of those that run 043 itself wrote. The partition's release run took 12 min 29 s, the top's 29 min 47 s.

At a release the partition's control mutants count the partition's main
bench alone: 95.0%, with mutant 97 surviving (its own extra bench, which
catches it, counts outside a release; 100% in run 043). The bar is 70%.

The project's checks on the same databases (run 043) pass flat timing in
both modes at SS and FF, the clock-tree slew, Vt shares, idle ratio
(12.04%), scan shift and four-state checks, and fail the clock-trunk rule
(132.5 um off the layers in the partition, 427.1 um at the top).

Hand-off
--------

``build/handoff/xpm_partition`` and ``build/handoff/xpm_tracker`` hold
each level's GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF,
SDC of modes ``func`` and ``shift`` and pin list, from the final
databases of run 043; the products stay out of git (README, building).
The SRAM is a black box in both GDS files. The Liberty views are built on
a typical-only SRAM model and are estimates where they include it. Their
arcs carry no derate of their own; the user's derates apply to them. The
fast views' clock-to-output arcs are the early paths of the netlist
(since run 042), so hold can be closed with them; the slow and typical
views keep the timing-model writer's late arcs, which count the
constraints' 5 fF output load on top of each table entry's own and are
pessimistic for setup by about 33 ps at SS on ``gradient_data[35]``
(Integration Notes, section 2). The port budgets count from the mean
clock arrival with each partition seen through its view; the top keeps
at least 25.6 ps of hold slack at FF on the paths from its inputs
(Integration Notes, section 5).
