.. ============================================================================
.. 019-flow-checks.rst  Flow and floorplan checks on good and bad inputs
.. ============================================================================

Run 019: flow and floorplan checks on good and bad inputs
=========================================================

Both checks were run on the placed databases of runs 002 and 004, and once
more on the bad inputs in ``tests/cases``, so that each of their checks was
seen to fail.

``make ci-flow`` took the partition through global placement and passed:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   check_flow: 1 macros, 0 unconnected supply pins
   CHECK FLOW PASS

With ``CHECK_CASE=tests/cases/flow_broken.tcl`` every check failed:

.. code-block:: text

   FAIL tests/cases/flow_broken.sdc: Error: flow_broken.sdc, 6 get_ports sym_in_enable matches nothing
   FAIL check_setup on tests/cases/flow_broken.sdc reports:
   Warning: There are 113 unconstrained endpoints.
   FAIL macro u_delay_line.u_sram/u_macro is not fixed
   FAIL macro u_delay_line.u_sram/u_macro lies outside the die
   FAIL 1 supply pins are unconnected
   CHECK FLOW FAIL (5)

The first attempt of the check failed on the good database too, with
``PSM-0069`` on both supplies. After global placement the cells are not on
their rows, so ``check_power_grid`` saw their rail pins apart from the
rails. The check now unplaces them for the grid check and counts their own
supply pins instead.

``make check-floorplan`` passed on both levels, with the chain count left
open until the chains are stitched:

.. code-block:: text

   pass xpm_partition: starting utilization 0.520
   pass xpm_tracker: die 258.2 x 423.4 um, aspect 1.639
   pass xpm_tracker: 1009 reserved M7 tracks blocked, no M7 supply pad on them
   note xpm_partition: no chain starts at scan_in yet, so the count is not judged until stitching
   CHECK FLOORPLAN PASS

With ``CHECK_CASE=tests/cases/floorplan_broken.tcl`` it failed on each
target (one line of each kind shown):

.. code-block:: text

   FAIL xpm_partition: starting utilization 0.354, not 0.52 +-0.02
   FAIL xpm_partition: SRAM in R0, not MY
   FAIL xpm_partition: SRAM centre at 0.43 of the width, top 2.026 um below the core
   FAIL xpm_partition: 1455 cells inside the SRAM's 1.2 um halo
   FAIL xpm_partition: sym_in_data[0] is on the south edge, not west
   FAIL xpm_partition: gradient_data[0] at 0.92 of the width, not over the estimation lane
   FAIL xpm_partition: pin scan_enable on M7, above M6
   FAIL xpm_partition: 1 scan flops or clock gates off scan_enable
   FAIL xpm_tracker: die aspect 1.230, not 1.6
   FAIL xpm_tracker: u_partition_5 in R0, not MX
   FAIL xpm_tracker: a channel is 48.58 um wide, over 10
   FAIL xpm_tracker: sym_in_data out of lane order at 65 bits
   FAIL xpm_tracker: 1 reserved M7 tracks without a blockage
   FAIL xpm_tracker: 1 M7 via pads on or beside a reserved track
   FAIL xpm_tracker: 1 supply shapes on M7
   FAIL xpm_tracker: 1 chains start at scan_in, not 4
   CHECK FLOORPLAN FAIL (147)

The early sign-off run (``signoff run ... --early``) on both placed
databases passed lock, placement, sdc, constrained and exceptions in modes
``func`` and ``shift``, once the configurations held the partition's port
budgets, the ``shift`` mode, typical and fast partition views, and a
functional budget for the top's scan ports. That was tried on scratch
copies of the configurations in the build folder, not on the committed ones.
