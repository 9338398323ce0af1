.. ============================================================================
.. 038-release-1.0.rst  Release 1.0
.. ============================================================================

Run 038: release 1.0
====================

Release 1.0 is commit 6cfd92c. Its design, flow and sign-off record are
those that run 037 built and judged; the commits after it up to 8482344 change documents only.
The design is not signed off: the top stays open on the items below.

What was run
------------

Run 037 (runs/037-clean-signoff.rst) is ``make signoff`` from a clean
clone with an empty ``build/``, continued over three flow commits after
an interruption: the partition and the top's stages through the clock
trees at 47ed0af, the top's global and first detailed route at 42a9d2b,
its ECO, whole reroute, finish and GDS at d8af868. Then ``make handoff``
(at 3dd59a5) and ``make check-pin-order`` on its final databases, the
top's sign-off with ``--record``, and ``signoff run --release`` on both
configurations (at 26a121c with the record of 6cfd92c). The ECO route's
first attempt, at 42a9d2b, was ended by a session's stop before it wrote
a database; at d8af868 the stamps redid the ECO stage, whose comments had
changed, with the same repairs and the same swap list byte for byte.

Verdicts
--------

.. code-block:: text

   signoff run signoff/xpm_partition.toml --release
   SIGNOFF PASS xpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run signoff/xpm_tracker.toml --record
   SIGNOFF OPEN xpm_tracker (not signed off): 27 passed; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

   signoff run signoff/xpm_tracker.toml --release
   FAIL  electrical   7 of 13 items passed, 413 s
   FAIL  goals        3 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL xpm_tracker (not signed off): 28 passed; failed: electrical, goals; not applicable: frozen, antenna, rebuilt, faults

The release bars fail on any open item, so the top's release run fails
on the two rows of ``signoff/pending`` that its sign-off reads:
``xpm_tracker:electrical`` (19 to 33 pins over Liberty's 320 ps of slew)
and ``xpm_tracker:goals:die_area_um2`` (136,687 um2 against 109,330 um2).
The project's checks on the same databases fail on flat timing (-50.9 ps
at SS on the partitions' input paths), clock-tree slew (65.4 ps in the
partition, 72.3 ps at the band's root clock gate) and the clock-trunk
rule, and pass the Vt shares, idle ratio (12.15%), scan shift and
four-state checks.

Hand-off
--------

``build/handoff/xpm_partition`` and ``build/handoff/xpm_tracker`` hold
each level's GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF,
SDC of modes ``func`` and ``shift`` and pin list, from the final
databases of run 037; the products stay out of git (README, building).
The top's GDS is 255 MB with the partition's layout in each copy; the
SRAM is a black box in both GDS files.
