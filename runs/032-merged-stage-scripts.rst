.. ============================================================================
.. 032-merged-stage-scripts.rst  One set of back-end stage scripts, rebuilt
.. ============================================================================

Run 032: one set of back-end stage scripts for both levels
==========================================================

The partition and the top had a back-end script each for every stage after
placement, and the two sets repeated each other (the detailed route and the
finish stage differed in a few lines, the stage reports and the corner
set-up in their clock figures and in how the partition's views are read,
the global route in its layers, margins and the top's reserved tracks).
They are now one set (the commit of this record):

* ``flow/corners.tcl``, ``flow/report_stage.tcl``, ``flow/repair.tcl``:
  libraries, database and constraints after the tree; the stage report,
  whose clock figures follow the level; the repair steps that the stages
  share.
* ``flow/cts.tcl``, ``flow/global_route.tcl``, ``flow/detail_route.tcl``,
  ``flow/finish.tcl``: each stage as one sequence of tool commands.
* ``flow/clock_tree_partition.tcl`` and ``flow/clock_tree_tracker.tcl``:
  the tree builders, which differ in kind (the stock builder with trunks
  apart from leaves in the partition; hand-built trunks in the channels and
  the balance to the partitions at the top), sourced by the clock-tree
  stage.
* ``flow/back_end.mk``: one set of stage rules for both levels, with the
  level's differences as settings (corners timed during repair, the tree
  builder, the clock wire layer, routing layers and derating,
  resistance-aware layer assignment, reserved M7 tracks, repair margins,
  setup repair with ``scan_enable`` at 0, clock-port stubs, fixed tree
  cells, and the routed database that fill starts from). The ECO stage
  and the partition's views remain level-specific rules.

Same results
------------

Partition, in a scratch build folder from run 028's placed database, every
stage after placement with the merged scripts at 8 threads, as run 028:

==========================  =========================================
Compared with run 028       Result
==========================  =========================================
Stage summaries             identical at the tree, after its repair,
                            at global route, detailed route and the
                            final database (slack at every corner,
                            latency, slews, cells, area)
``6_final.def``, ``.v``     identical byte for byte
``6_final.gds``             identical byte for byte
Abstract LEF, Liberty       identical byte for byte
SS, TT and FF
``6_final.spef``            identical except its date line
==========================  =========================================

Sign-off was not run again on this build: its GDS, netlist, parasitics
and views are the inputs of run 028's sign-off, unchanged.

Top, in a scratch folder from run 031's placed database at 8 threads, as
run 031: the clock-tree stage gave summaries identical to run 031's after
the tree and after its repair, and the global-route stage, from that
clock-tree database, summaries identical to run 031's after the first
route and after repair. The top's detailed route, ECO and finish stages
with the merged scripts were not run against run 031; the detailed route
and finish scripts differ from the top's former ones only in the layer
settings and input names, and the ECO scripts only in the names of the
scripts that they source.

Stage times of the partition with the merged scripts: tree 781 s, global
route 792 s, detailed route 1,050 s, final 93 s, views 88 s (run 028: 765,
802, 1,178, 117 and 117 s).

The band's framing (``xpm_band_framing``) still repeats the partition's
framing module: sharing one module changes the RTL, which the third freeze
does not allow, so it is listed in the README.
