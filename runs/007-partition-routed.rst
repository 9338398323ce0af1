.. ============================================================================
.. 007-partition-routed.rst  Partition routed, filled, streamed and abstracted
.. ============================================================================

Run 007: partition routed to GDS
================================

The placement of run 006 (49,549 instances) was taken by ``make
back-end-partition THREADS=6`` through the clock tree, global and detailed
routing, fill, GDS and the views for the top. The global route stage is the
one of run 006.

Clock tree
----------

The tree has 122 BUFx12 in LVT: 85 leaf buffers of up to 20 sinks on the
gated branch, 16 on the ungated branch, the SRAM's own leaf buffer, 16
trunk buffers above them, and 4 delay buffers that the builder added ahead
of the ungated branch to match the root gate's branch. The 148 pin registers on the ungated branch and the
1,681 gated flops arrive together:

.. code-block:: text

   latency_slow_min_ps               243.9
   latency_slow_max_ps               274.9
   latency_slow_ungated_ps           257.3
   latency_slow_gated_ps             257.8
   clock_pin_slew_typical_ps          35.4

The 22 trunk nets, from the clock port to the nets that feed the leaf
buffers, were routed with the global router's clock layer range of M5 and
M6. Of their 1,236 um of wire, 1,193 um (96.5%) lie on M5 and M6. The rest
are the buffers' pin access on M2 to M4, at most 6.9 um in one net, and the
abutting connections at the root gate. The 1.0 um net from the last root
buffer into the gate lies on M3, because the router counts the gate's clock
pin as a register's and routes that net as a leaf.

Routing
-------

Detailed routing converged in eight iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10615.
   [INFO DRT-0199]   Number of violations = 3013.
   [INFO DRT-0199]   Number of violations = 2291.
   [INFO DRT-0199]   Number of violations = 20.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 205930 um.
   Total number of vias = 462489.

Filling needs the fillers of all three threshold flavours, since each has
an implant of its own (``[ERROR DPL-0050] No fillers found for RVTN`` with
the LVT fillers alone). 167,564 fillers then cover every free site, and the
finish stage checks that the rows hold no gap.

Results
-------

The following table gives the figures at each stage. Slack after the tree
and at global route is on estimated parasitics, and after routing on the
parasitics extracted by OpenRCX.

=========================  ==========  ============  ==========
Figure                     Clock tree  Global route  Routed
=========================  ==========  ============  ==========
WNS at SS (ps)             -9.5        -9.3          +2.9
TNS at SS (ps)             -29.3       -40.4         0.0
Hold at SS (ps)            +15.6       +36.9         +32.1
Hold at FF (ps)            +10.0       +11.4         +7.9
WNS at FF (ps)             +267.2      +261.0        +260.4
Clock latency at SS (ps)   262 to 300  266 to 294    244 to 275
Clock-pin slew at TT (ps)  36.0        36.6          35.4
Overflow                   not routed  0             0
Router violations          not routed  not routed    0
Instances                  50,363      50,412        50,412
Cell area (um2)            5,913.1     5,921.0       5,921.0
Stage time (s)             546         540           1,494
=========================  ==========  ============  ==========

Utilization is 56% with the SRAM. Fill took 109 s with extraction, the GDS
9 s, the abstract 11 s and the three Liberty views 29 to 36 s each. The worst
hold path at FF ends at the SRAM's write data, so it rests on the SRAM's
typical-only view and is an estimate.

The GDS streams every kit cell as an instance and leaves
``fakeregfile_64x64`` empty. The views were written from the functional SDC
without its port driver, one corner per session, and their clock-to-output
at ``sym_out_data[0]`` differs by corner as it should (335, 243 and 191 ps
at the smallest load).

Sign-off was not run on this layout, apart from the placement, routing and
macro checks noted in the run table. The scan-enable timing that the flow
adds is not part of sign-off, which holds the port constant in both modes.
