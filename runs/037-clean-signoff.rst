.. ============================================================================
.. 037-clean-signoff.rst  make signoff from a clean clone
.. ============================================================================

Run 037: ``make signoff`` from a clean clone
============================================

A fresh clone of commit 47ed0af, with ``build/`` an empty folder, ran
``make signoff`` at 8 threads (the top's floorplan and placement stages at
4, as the Makefile pins them since that commit), beside run 036's detailed
route, from 07:39 on 2026-12-26.

Partition
---------

The partition was synthesized, placed, routed, finished and abstracted
from nothing. Its final DEF and its slow-corner Liberty view are byte for
byte those of run 028, which ``build/`` held. The whole sign-off run gave
the same figures as run 028:

.. code-block:: text

   SIGNOFF PASS xpm_partition: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   setup_slack_ns=0.011243 hold_slack_ns=0.006402 power_mw=26.672
   synth_cells=52261 cell_area_um2=7182.3

=================  ==========
Partition stage    Time (s)
=================  ==========
Clock trees        734
Global route       662
Detailed route     1,080
Finish             111
GDS                6
Views (LEF, SS,    100
TT, FF)
=================  ==========

Top
---

The top's synthesis, floorplan, global placement, placement and clock
trees are byte for byte those of run 036 (``cmp`` of ``1_synth.v``,
``2_floorplan.odb``, ``4_1_global_place.odb``, ``4_place.odb`` and
``5_1_cts.odb``; the clock trees took 2,675 s against 2,671 s).

While the clock trees were built, run 036's first detailed route showed
that the band's M5 straps held partition pins' tracks
(runs/036-top-sixth-freeze.rst). The clone's ``make`` processes were
stopped with the clock-tree session left running, the clone was brought to
commit 42a9d2b (the strap cut after global route), and once the clock-tree
database was written the remaining targets of ``make signoff``
(``back-end-top``, ``signoff-top``, ``checks``) were run in its order by a
script outside the repository. The global-route and detailed-route
databases are byte for byte run 036's second ones, and the router's
violations fell through the same 23 iterations to 0 (8,185 s).

The run was not whole: ``make signoff`` was interrupted once, and its
later stages ran on the flow of commit 42a9d2b. At this record's commit
it was in the ECO stage, whose first route attempt read 12,548 violations
after its first iteration, as run 036's did; its sign-off of the top and
the project's checks had not run, and the session's stop ended it.
