.. ============================================================================
.. ci-trial.rst  First run of the CI entry on a fresh clone
.. ============================================================================

CI entry on a fresh clone
=========================

``.ci/run`` was run with ``CI=true`` on a fresh clone of commit 9bc9825, in a
folder beside the checkout so that the locked limits were found as in CI,
with an empty ``build/``. The flow ran with eight threads while other runs
shared the machine. Every step passed:

.. code-block:: text

   pass model-selftest (3 s)
   pass vectors-current (4 s)
   pass flow-partition (584 s)
   pass early-partition (46 s)
   pass place (621 s)
   pass floorplan (203 s)
   pass early-tracker (43 s)
   pass function-xpm_tracker
   pass function-xpm_partition
   9 passed, 0 failed

The whole run took 31 minutes against the aim of 20. The function checks
ran beside the flow and ended first (bench 105 s, coverage 149 s and
mutants 303 s at the top, mutants 154 s at the partition). The flow of the
partition through global placement and the placement of both levels, which
the floorplan check needs, make up most of the time.

The vector check compares every case that the generator writes with the
committed one. It was seen to fail once, when one character of a freshly
generated ``block8/expected.hex`` was changed by hand.

A second run on a fresh clone of commit d9d53a9 added the step that
writes the run-time SRAM Liberty, which the sign-off configurations now
read. All ten steps passed in 22 minutes:

.. code-block:: text

   pass signoff-views (0 s)
   pass flow-partition (508 s)
   pass place (520 s)
   pass floorplan (187 s)
   10 passed, 0 failed

Third run
---------

``.ci/run`` was run again with ``CI=true`` and an empty ``HOME`` on a fresh
clone of commit 4d6f9e4, which stitches the scan chains in global placement
and places the top on the partition's interim views (``TOP_VIEWS=interim``).
Every step passed in 24 minutes, while a sign-off run of the top shared the
machine:

.. code-block:: text

   pass flow-partition (591 s)
   pass early-partition (54 s)
   pass place (604 s)
   pass floorplan (165 s)
   pass early-tracker (42 s)
   pass function-xpm_tracker
   pass function-xpm_partition
   10 passed, 0 failed


A fourth run, on a fresh clone of commit c909b30 with the machine otherwise
idle, passed the same ten steps in 19 minutes.

On the second RTL freeze, a fresh clone of commit ed08955 passed ten of its
eleven steps (the carrier-phase test is new) while a top route and a
sign-off run shared the machine, and failed the floorplan check on the
die's aspect of 1.704:

.. code-block:: text

   pass carrier-phase (17 s)
   pass flow-partition (477 s)
   pass place (1407 s)
   FAIL floorplan (8 s)
     FAIL xpm_tracker: die aspect 1.704, not 1.6
   pass early-tracker (52 s)
   pass function-xpm_tracker
   pass function-xpm_partition
   10 passed, 1 failed

With the west and east channels widened (commit adab6d7), the same clone's
placement and floorplan check read aspect 1.637. That placement also put an
HB3xp67 port buffer on ``scan_enable``, which the check did not follow, and
it was taught to (commit 820efb0), after which the check passed and its
bad-input case still failed every target. A whole CI run of commit 2ab9c54
on a fresh clone had passed its first six steps when this record was
written; its later steps were not seen.

The CI runs that the repository's host made on landing took 35 to 40
minutes, most of it in the placement of both levels. From commit e30c8e3
the top's synthesis runs beside the partition's flow, and CI stops the top
at global placement (at eight threads), where its scan chains are stitched
and its port buffers stand: the floorplan check reads that database
(``TRACKER_PLACED=4_1_global_place``) and the top's early sign-off judges
its constraints and taps. On run 036's global placement the check passed
every target and the early sign-off passed its five checks. A fresh clone
of commit e30c8e3, run with ``nice -n 19`` while a top's detailed route and
a partition's rebuild held the machine's cores (load about 30 on 15
cores), passed all twelve steps in 54 minutes; that time measures the
crowded machine, not the aim of 20 minutes:

.. code-block:: text

   pass signoff-views (58 s)
   pass model-selftest (99 s)
   pass carrier-phase (144 s)
   pass vectors-current (9 s)
   pass flow-partition (862 s)
   pass early-partition (43 s)
   pass synth-top (0 s)
   pass place (1889 s)
   pass floorplan (42 s)
   pass early-tracker (98 s)
   pass function-xpm_tracker
   pass function-xpm_partition
   12 passed, 0 failed

Commit 5d2955c moved the model's tests and the vector check into the
background beside the partition's flow, and wrote the SRAM's sign-off
view before the function checks that read it. Commit 89815fa writes the
partition's interim views from its global placement in CI
(``INTERIM_FROM=4_1_global_place``), so that the top's floorplan, grid and
global placement run beside the partition's detailed placement
(``make -j2``), and runs the partition's early sign-off in the
background. A fresh clone of commit 89815fa, run by ``.ci/run`` with an
empty ``HOME`` and ``nice -n 19`` while a top's detailed route held eight
of the machine's 15 cores, passed all twelve steps in 1,430 s (24
minutes); a clone of 5d2955c beside the same route took 1,935 s. Neither
measures an idle machine:

.. code-block:: text

   pass signoff-views (0 s)
   pass flow-partition (472 s)
   pass synth-top (165 s)
   pass place (897 s)
   pass floorplan (15 s)
   pass early-tracker (45 s)
   pass early-partition (45 s)
   pass model-selftest (3 s)
   pass carrier-phase (17 s)
   pass vectors-current (4 s)
   pass function-xpm_tracker (249 s)
   pass function-xpm_partition (161 s)
   12 passed, 0 failed
   rc=0 seconds=1430

A fresh clone of commit 7032bda, run by ``.ci/run`` with an empty ``HOME``
on the machine with nothing else running (15 cores), passed all twelve
steps in 1,268 s (21 minutes), against the aim of 20:

.. code-block:: text

   pass signoff-views (0 s)
   pass flow-partition (425 s)
   pass synth-top (148 s)
   pass place (779 s)
   pass floorplan (15 s)
   pass early-tracker (48 s)
   pass early-partition (36 s)
   pass model-selftest (3 s)
   pass carrier-phase (18 s)
   pass vectors-current (4 s)
   pass function-xpm_tracker (228 s)
   pass function-xpm_partition (139 s)
   12 passed, 0 failed
   rc=0 seconds=1268

The partition's flow through global placement and the ``place`` step
(the top's floorplan, grid and global placement beside the partition's
detailed placement) make up 1,204 s of it.

Top placed on views of the unplaced partition (withdrawn)
---------------------------------------------------------

Commit 62baa32 wrote the interim partition views from the partition's
power grid (``INTERIM_FROM=3_pdn``) so that the top's floorplan, grid and
global placement could run beside the partition's global and detailed
placement, about four minutes earlier. A fresh clone of commit 49659f2,
run by ``.ci/run`` niced beside the top's detailed route of run 042,
passed the partition's steps (grid 303 s, global placement with its check
362 s, detailed placement 271 s) and the top's synthesis, but the top's
global placement ended with exit 1 in the repair of its first
timing-driven pass. Run again by itself (niced, beside the route), it
stopped at the same place, with
this last line in its log:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin input58/Y: wire step options empty

Views written from the unplaced partition state a max clock tree path of
2,991 ps (no tree, every cell at its initial place). Commit d6ff41f
reverts the change; CI takes the views from the partition's global
placement again.

Idle trial on the sixth freeze
------------------------------

A fresh clone of commit e3d5dd1, run by ``.ci/run`` with an empty ``HOME``
on the machine with nothing else running (15 cores), passed all twelve
steps in 2,293 s (38 minutes), against the aim of 20:

.. code-block:: text

   pass signoff-views (0 s)
   pass flow-partition (732 s)
   pass synth-top (235 s)
   pass place (1459 s)
   pass floorplan (22 s)
   pass early-tracker (79 s)
   pass early-partition (58 s)
   pass model-selftest (4 s)
   pass carrier-phase (28 s)
   pass vectors-current (6 s)
   pass function-xpm_tracker (290 s)
   pass function-xpm_partition (184 s)
   12 passed, 0 failed
   rc=0 seconds=2293

The trial of commit 7032bda (21 minutes) ran an earlier RTL freeze. On the
sixth freeze, by the logs' times, the partition's synthesis took 4 min and
its global placement 6.4 min, and the top's global placement, at eight
threads, 20.6 min (12:06:50 to 12:27:26), most of the ``place`` step; the
top's floorplan and grid took 2.5 min. The top's global placement is
therefore the step to shorten.

Top placed without its timing-driven passes in CI
-------------------------------------------------

On that trial's build, the top's global placement without
``-timing_driven`` took 140 s (its slack was not read: -50.7 ns, nothing
repaired), and on its database ``make check-floorplan`` printed ``CHECK
FLOORPLAN PASS`` and the top's early sign-off passed its five checks.
Commit 2c445e3 makes that CI's setting (``GPL_TIMING_DRIVEN=0``, for the
top alone); the build of record keeps the timing-driven passes. A fresh
clone of 2c445e3, run by ``.ci/run`` with an empty ``HOME`` on the idle
machine, passed all twelve steps in 1,155 s (19.3 minutes):

.. code-block:: text

   pass signoff-views (1 s)
   pass flow-partition (732 s)
   pass synth-top (212 s)
   pass place (328 s)
   pass floorplan (22 s)
   pass early-tracker (71 s)
   pass early-partition (64 s)
   pass model-selftest (4 s)
   pass carrier-phase (25 s)
   pass vectors-current (6 s)
   pass function-xpm_tracker (288 s)
   pass function-xpm_partition (171 s)
   12 passed, 0 failed
   rc=0 seconds=1155

CI therefore no longer exercises the top's timing-driven global
placement, nor judges the top's slack at placement; the build of record
does both.

A fresh clone of commit 7949694 (run 043's record; the flow's port hold
margin does not reach any CI step), run by ``.ci/run`` with an empty
``HOME``, with ``make handoff`` running beside it for its first six
minutes, passed all twelve steps in 694 s (11.6 minutes):

.. code-block:: text

   pass signoff-views (1 s)
   pass flow-partition (412 s)
   pass synth-top (147 s)
   pass place (224 s)
   pass floorplan (15 s)
   pass early-tracker (42 s)
   pass early-partition (34 s)
   pass model-selftest (3 s)
   pass carrier-phase (19 s)
   pass vectors-current (5 s)
   pass function-xpm_tracker (228 s)
   pass function-xpm_partition (125 s)
   12 passed, 0 failed
   rc=0 seconds=694

The same steps took 732 s and 412 s for the partition's flow on the two
trials; the machine's load in the earlier trial was not recorded, so the
difference is not explained here.

A fresh clone of commit 62d7765 (release 1.3, with the top's extra bench
of the root clock gates in its function checks), run by ``.ci/run`` with
an empty ``HOME`` and nothing else on the machine, passed all twelve
steps in 740 s (12.3 minutes):

.. code-block:: text

   pass signoff-views (0 s)
   pass flow-partition (440 s)
   pass synth-top (150 s)
   pass place (233 s)
   pass floorplan (17 s)
   pass early-tracker (49 s)
   pass early-partition (39 s)
   pass model-selftest (2 s)
   pass carrier-phase (20 s)
   pass vectors-current (3 s)
   pass function-xpm_tracker (212 s)
   pass function-xpm_partition (132 s)
   12 passed, 0 failed
   rc=0 seconds=740

A fresh clone of commit 893dedb (run 049's flow and records, the bench
of the band's mended RTL), run by ``.ci/run`` with an empty ``HOME``
while the top's release sign-off (run 050) shared the machine, passed
all twelve steps in 23 min 11 s:

.. code-block:: text

   pass signoff-views (1 s)
   pass flow-partition (839 s)
   pass synth-top (226 s)
   pass place (448 s)
   pass floorplan (25 s)
   pass early-tracker (77 s)
   pass early-partition (84 s)
   pass model-selftest (7 s)
   pass carrier-phase (42 s)
   pass vectors-current (10 s)
   pass function-xpm_tracker (344 s)
   pass function-xpm_partition (273 s)
   12 passed, 0 failed

Every step ran longer than on the idle machine, where commit 62d7765 took
740 s; the share of the release run in that was not measured.
