.. ============================================================================
.. 053-clean-signoff.rst  One uninterrupted make signoff from an empty build
.. ============================================================================

Run 053: one uninterrupted make signoff from an empty build
===========================================================

Run 051 (runs/051-framing-drop.rst) kept the partition's stages by their
stamps in a copy of an earlier build folder. Run 053 rebuilds both levels
without that: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit ccfe50e (the RTL, bench, flow and constraints of commit 51b51e1,
and run 051's record), with ``build/`` an empty folder. It started at
03:49 and ended at 08:36 (4 h 47 min; its largest process peaked at
26.8 GB), with no stop. Release 1.5's hand-off and release runs (runs/052-release-1.5.rst) shared the machine
from 03:49 to 04:51.

Result
------

Every database came out byte for byte as run 051's, compared with
``cmp``: the partition's ``4_place.odb``, ``5_1_cts.odb``,
``5_3_route.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``, its
LEF and its three Liberty views; the top's ``1_synth.v``,
``2_floorplan.odb``, ``3_pdn.odb``, ``4_1_global_place.odb``,
``4_place.odb``, ``5_1_cts.odb``, ``5_2_grt.odb``, ``5_3_route.odb``,
``5_4_eco.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v`` and its
layout picture. The SPEF files differ only in their ``*DATE`` line. The
GDS files differ in bytes; KLayout's ``LayoutDiff`` found their content
the same at both levels (and found a copy of the partition's GDS with one
shape moved by 1 dbu different).

The sign-off figures of both levels equal run 051's in every digit that
``report.json`` gives, the RTL simulation's seconds aside, and the record
that the run wrote into the clone's ``runs/signoff.csv`` left that file
as committed. The project's checks gave the same figures as in run 051.

.. code-block:: text

   SIGNOFF PASS xpm_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  goals        3 of 4 items passed
           fail die_area_um2: 1.3669e+05 (at most 1.0933e+05) [open: ...]
   SIGNOFF OPEN xpm_tracker (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   VT SHARE PASS, FOUR STATE PASS, SCAN SHIFT PASS, IDLE RATIO PASS, FLAT TIMING PASS, CLOCK SLEW PASS
   RULE xpm_partition clock trunks on M5-M6: 39 trunk nets, 0 unrouted, 132.5 um off the layers, 14.4 um in via stacks NOT MET
   RULE xpm_tracker clock trunks on M6-M7: 106 trunk nets, 0 unrouted, 363.1 um off the layers, 35.1 um in via stacks NOT MET
   CHECKS FAIL: check-yield-rules
   MAKE SIGNOFF FAIL: checks xpm_tracker

``make signoff`` ends with MAKE SIGNOFF FAIL on the trunk rule and on the
top's open goal, the die area, both in ``signoff/pending``.

=====================  ==============
Stage                  End, wall time
=====================  ==============
partition final views  05:16
top synthesis          05:20
global placement       05:39
detailed placement     05:45
clock tree             06:30
global route           06:42
detailed route         07:38
ECO, finish and GDS    07:46
sign-off of the top    08:24
project checks         08:36
=====================  ==============

Each level's sign-off reads one check fewer than in run 051, with
``lock`` not applicable: the clone stood where the locked limits' source
folder is not found, so sign-off compared nothing against it. The locked
limits files themselves are those of the repository, and run 051's
partition and top sign-offs passed ``lock``.
