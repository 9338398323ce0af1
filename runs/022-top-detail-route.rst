.. ============================================================================
.. 022-top-detail-route.rst  Top detailed route on the run 008 global route
.. ============================================================================

Run 022: top detailed route
===========================

The global route of run 008 (``build/topbe/run3/5_2_grt.odb``, on interim
partition views from the partition's clock-tree database) was taken through
``flow/detail_route_tracker.tcl`` with six threads, with the environment
of the make rules and ``LEVEL_DIR`` pointed at a scratch folder. The router
converged in 35 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10098.
   [INFO DRT-0199]   Number of violations = 3283.
   [INFO DRT-0199]   Number of violations = 2787.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 260537 um.
   [INFO DRT-0267] cpu time = 03:15:59, elapsed time = 00:34:50

The manufacturability script read the routed top:

.. code-block:: text

   RULE xpm_tracker clock trunks on M6-M7: 104 trunk nets, 0 unrouted, 1309.5 um off the layers, 613.2 um of stubs NOT MET
   RULE xpm_tracker one site of padding beside cells with six or more signal pins: 150 masters, 776 instances, 0 short on the left, 0 on the right MET
   RULE xpm_tracker every fourth M7 track free: 1009 of 4035 tracks reserved, 170303 M7 shapes, 0 on reserved tracks MET

The reserved M7 tracks survive routing. The trunk rule is missed by
1,309.5 um: the script counts as a trunk every clock net that drives a
buffer, among them the tool-built trees of the band (the first is
``clknet_1_0__leaf_clk_hclk_band`` on M5), while the router's clock layer
range binds only nets that drive no register pin.

Fill, the final database, extraction, timing after routing and the GDS were
not run. The top still has to be floorplanned again on the partition's
final views, whose obstructions are 0.12 um taller, so this route is a
feasibility result and not the top's final layout.
