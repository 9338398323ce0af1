.. ============================================================================
.. 020-yield-rules-partition.rst  Manufacturability report on the routed partition
.. ============================================================================

Run 020: manufacturability report on the routed partition
=========================================================

``make check-yield-rules PARTITION_STAGE=6_final TRACKER_STAGE=4_place``
was run on the routed partition of run 007 and the placed top of run 004.

The first run reported every partition rule met with 0.0 um of trunk wire
read at all. The script kept references to the shapes of the wire iterator,
which reuses its shape, so every wire lost its layer and was passed over.
The script now copies each shape as it is read, and fails when routed trunk
nets give no wire. The second run read the trunks:

.. code-block:: text

   FIGURE xpm_partition_trunk_nets 39
   FIGURE xpm_partition_trunk_on_layers_um 1404.2
   FIGURE xpm_partition_trunk_stub_um 124.4
   FIGURE xpm_partition_trunk_off_layers_um 73.9
   RULE xpm_partition clock trunks on M5-M6: ... NOT MET
   RULE xpm_partition one site of padding beside cells with six or more signal pins: 150 masters, 1296 instances, 0 short on the left, 0 on the right MET
   RULE xpm_partition no M7 shape under the reserved tracks: 0 M7 shapes MET

The trunk rule is missed by 73.9 um of M2 to M4 wire away from pins, the
first on ``clknet_3_0_0_g_estimation[0].u_lane.clk`` on M4. The router's
clock layer range of M5 and M6 binds only clock nets that drive no register
pin, so nets that feed both buffers and registers route as leaves. The
check counts as a trunk every clock net that drives a buffer. The fix is a
per-net layer range on those nets before global routing, and it has not
been run. The top is not routed yet, so its trunk rule fails as unrouted
and its M7 rule was read on the placed database only.
