.. ============================================================================
.. 005-partition-clock-tree.rst  Partition clock tree, SRAM leaf and scan enable
.. ============================================================================

Run 005: partition clock tree, first two builds
===============================================

A placement of the partition from the flow of run 002 (49,743 instances,
+0.5 ps of setup slack with ideal clocks) was given its clock tree by
``flow/cts.tcl`` and routed globally by ``flow/global_route.tcl``, twice. Both builds use BUFx12 in LVT for every stage, clusters of up to
20 sinks within 20 um, clock wires estimated on M5, and the SS and FF
libraries as corners for repair.

First build
-----------

The SRAM's two clock pins were taken off the gated net before the tree was
built and hung afterwards on the leaf whose buffer stood nearest to them.
That leaf's own flops lay up to 20 um away, and each SRAM clock pin loads
25 fF, as much as 40 flops. The leaf became the slowest and slowest-edged
net of the tree:

.. code-block:: text

   clknet_leaf_20  min 296.4  max 302.6 ps at SS   (other leaves 257.2 to 287.7)
   g_estimation[0].u_lane.u_rotation/ai_xi[2]$_DFF_P_/CLK  65.7 ps at TT

The hold repair after the tree found 873 failing endpoints, the worst of
them scan-enable pins at -75 ps, and inserted 660 buffers.
``flow/flow_sdc.tcl`` gives that port an input delay of 0
on ``dsp_clk`` without the reference pin that every other input gets, so
once the tree is built it arrives 270 ps ahead of the flops it feeds. At
global route the padding then failed setup:

.. code-block:: text

   Startpoint: scan_enable (input port clocked by dsp_clk)
   Endpoint: g_output[0].u_rotation/rotated[12]$_DFF_P_
       0.0    0.0   clock network delay (propagated)
      31.1   32.9 v hold12223/Y (BUFx2_ASAP7_75t_R)
     ...
                -215.4   slack (VIOLATED)

The global router also reported ``[INFO GRT-0019] Found 0 clock nets``,
because the SDC was read after routing, so the clock layer range bound
nothing.

Second build
------------

Three changes were made:

* The SRAM's clock pins get a BUFx12 of their own, 2 um from the pins and
  fed from the net above the nearest leaf buffer, so they sit at the
  leaves' depth (``insert_buffer -load_pins``).
* Every back-end session gives ``scan_enable`` the mean-arrival reference
  of the other inputs after the tree (``read_built_tree_sdc`` in
  ``flow/corners.tcl``).
* The SDC is read before global routing, which then found 125 clock nets.

The following table compares the two builds after the tree and its repair,
on placement parasitics at SS unless noted.

==============================  ============  ============
Figure                          First build   Second build
==============================  ============  ============
Clock-pin slew at TT (ps)       65.7          35.7
Clock latency at SS (ps)        257 to 303    257 to 294
Ungated / gated mean (ps)       272.6 / 274.2 272.6 / 274.0
Hold buffers after the tree     660           201
WNS after the tree (ps)         -1.7          -1.7
Hold at SS / FF (ps)            +39.5 / +9.9  +39.0 / +10.5
Clock nets seen by the router   0             125
==============================  ============  ============

The scan enable tree from placement still holds a net of 101 loads and
152 fF, whose wire at global route adds 329 ps to the next buffer. Repair
at global route rebuilds it. Detailed routing was not run on either build.
