.. ============================================================================
.. 041-release-1.1.rst  Release 1.1
.. ============================================================================

Run 041: release 1.1
====================

Release 1.1 is commit 20e399c, which adds this record. Its design and flow
are those of commit e2d482e, which run 040 built and judged with one
uninterrupted ``make signoff`` from an empty ``build/``
(runs/040-clean-signoff.rst); the release commit adds the sign-off record
of run 040 (``runs/signoff.csv``), the pending rows and the documents. It
replaces release 1.0 (runs/038-release-1.0.rst). The design is not signed
off: the top stays open on the items below.

What was run
------------

On run 040's databases, in the same clone: ``make handoff`` (11 min) and
``make check-pin-order`` (the lane order of both final databases passes,
and its bad case fails), then ``signoff run --release`` on both
configurations, with the record that run 040 wrote.

Verdicts
--------

.. code-block:: text

   signoff run signoff/xpm_partition.toml --release
   SIGNOFF PASS xpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run signoff/xpm_tracker.toml --release
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.3669e+05 (at most 1.0933e+05) [open: ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL xpm_tracker (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The release bars fail on any open item, so the top's release run fails on
the one row of ``signoff/pending`` that its sign-off reads,
``xpm_tracker:goals:die_area_um2`` (136,687 um2 against 109,330 um2).
Every other check passes, the record among them: run 040's figures are
within 2% of the record that run 040 itself wrote. The partition's
release run took 16 min 36 s, the top's 42 min.

The project's checks on the same databases (run 040) pass the clock-tree
slew, Vt shares, idle ratio (12.04%), scan shift and four-state checks,
and fail flat timing (hold at FF, -2.7 ps on five paths from
``u_partition_4`` into the band, where the partition's fast view is
optimistic for hold by up to about 20 ps) and the clock-trunk rule.

Hand-off
--------

``build/handoff/xpm_partition`` and ``build/handoff/xpm_tracker`` hold
each level's GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF,
SDC of modes ``func`` and ``shift`` and pin list, from the final
databases of run 040; the products stay out of git (README, building).
The top's GDS is 252 MB with the partition's layout in each copy; the
SRAM is a black box in both GDS files. The Liberty views are built on a
typical-only SRAM model and are estimates where they include it. Their
arcs carry no derate of their own; the user's derates apply to them. The
partition's fast view states about 217 ps from ``dsp_clk`` to
``gradient_data[35]`` where its own session's early path reads 199.2 ps
(runs/040-clean-signoff.rst); a user timing hold with the views must
allow about 20 ps on their outputs.
