.. ============================================================================
.. 008-top-clock-tree-and-route.rst  Top clock trees and global route
.. ============================================================================

Run 008: top clock trees and global route
=========================================

The placed top of run 004 (placement of 18:57, flow of commit 3ff9d42) was
taken through ``flow/cts_tracker.tcl`` and ``flow/global_route_tracker.tcl``
of commit 6bbd338, with the changes named below. Each stage ran with the
environment of its make rule and ``THREADS=6``, on a copy of the placed
database in a folder of its own. ``make cts-top`` was not used, because its
stamps would have started the shared placement chain again while that chain
was being rebuilt.

The routed partition's views did not exist when the run started. The
partition was timed by Liberty views written from the partition's own
clock-tree database, one corner per session and without the port driver.
Their insertion (the mean of the ``dsp_clk`` pin's min and max clock tree
path, rising) is 246.0 ps at SS and 160.9 ps at FF. The routed views that
appeared later state 222.3 ps and 134.3 ps. Every figure here rests on the
earlier views and on the SRAM's typical-only view, so all are estimates.

Clock trees
-----------

The ``dsp_clk`` port buffer, resized to BUFx16f, drives a trunk straight
south on M7 to a repeater in the channel between ``u_partition_1`` and
``u_partition_2``, and on to a buffer at the band centre. There it branches
into a north and a south spine, each with a leaf buffer in the channel that
each partition's clock pin faces, and into the band's branch. The band's
branch splits into a driver of the root gate alone and a driver of the 159
free registers. The tree builder made trees only under the free registers'
driver, under the root gate (1,489 registers) and under the ``hclk`` buffer
over the slave (206 registers). Padding buffers then levelled the partition
pins, the free against the gated registers, and the band against the
partitions' registers. The figures below are at SS after the padding, before
repair.

.. code-block:: text

   cts: free branch padded with 5 buffers, -0.7 ps left
   cts: band branch padded with 5 buffers, 8.7 ps left
   band_free_slow_ps                     472.3
   band_gated_slow_ps                    471.6
   partition_pin_min_slow_ps             244.9
   partition_pin_max_slow_ps             264.5
   partition_registers_slow_ps           499.4
   partition_minus_band_slow_ps           27.7

The band closed to 8.7 ps of the partitions' registers, but a second round
of partition levelling that followed it padded all eight pins by one stage,
since legalizing the later pads had spread the pins again by up to 20 ps.
That left the partitions 27.7 ps late at SS and 36.5 ps at FF. The second
round is removed from the script. Against the routed partition's views the
same tree leaves the partitions' registers 3.2 ps early at SS and 3.9 ps
late at FF after global route, by the difference in insertion alone. That
figure is computed and not run.

Global route, first attempt
---------------------------

The first global route ran 25 minutes and stopped with overflow:

.. code-block:: text

   M3              719942        220313           30.60%             1 /  3 / 12297
   M5              527401         71144           13.49%             0 /  2 / 771
   M7              401605         22989            5.72%             0 /  2 / 358
   Total          3078808        787677           25.58%             7 /  7 / 13709
   [ERROR GRT-0116] Global routing finished with congestion.

Of the congested gcells, 9,765 lay over the partitions, with a vertical
capacity of zero. The M7 resources equal the M3 resources scaled by the
pitch ratio, so M7 was closed over the partitions like M3. Removing the
reserved-track blockages, the supply wiring or every obstruction of the
partition's master left M7 closed. Typing the master CORE opened it (M7 from
401,605 to 2,131,574) and the route took 23 s with no overflow. This router
closes every layer over a master of class BLOCK, whatever its obstructions.
``global_route_tracker.tcl`` now types the partition CORE while the routing
grid is built and BLOCK again right after, so that its obstructions on M1 to
M6 alone bind.

Global route, second attempt
----------------------------

All 1,009 reserved M7 blockages were found over the whole die. The route had
no overflow. Its figures follow.

=====================================  ============  ============  ============
Figure                                 After tree    Global route  After repair
=====================================  ============  ============  ============
WNS, SS (ps)                           -1.5          -57.3         -13.2
TNS, SS (ps)                           -5.5          -6,186.7      -85.9
Worst hold, SS (ps)                    +34.7         +30.3         +30.3
WNS, FF (ps)                           +267.2        +273.2        +273.2
Worst hold, FF (ps)                    +6.7          +10.3         +10.3
Band registers, SS (ps)                471.7         not read      475.6
Partitions' registers, SS (ps)         499.4         not read      496.1
Partition pins, SS (ps)                244.9-264.5   not read      240.7-260.7
Clock-pin slew, SS (ps)                59.9          not read      72.1
Overflow                               not run       0             0
Instances                              36,258        36,258        36,289
Cell area (um2)                        3,872.7       3,872.7       3,879.8
=====================================  ============  ============  ============

The clock-tree stage took 989 s of wall time, the failed global route 1,517
s and the second one 376 s. Repair after the tree inserted 459 hold buffers
for 351 endpoints, and the repair on global-route parasitics resized 531
cells and added 27 buffers. The clock-pin slew rose from 59.9 ps to 72.1 ps
at SS once the leaf nets had global-route parasitics, over the 60 ps that
sign-off allows at TT.

Trunk layers
------------

The clock layer range kept the long trunks on M6 and M7, their guides below
M6 lying only at their pins. The guides of 48 of the 104 nets that the
yield-rule check counts as trunks reach lower layers away from their pins.
Forty-four of them are leaf nets of the band's trees that carry a dummy
load, a buffer that makes them trunks for the check while the router routes
them as leaves. ``cts_tracker.tcl`` now builds the trees without dummy
loads. The other four are short nets between buffers a few microns apart in
the band, which the router keeps in one gcell. Neither change has been run.

Detailed route
--------------

Detailed route started from the repaired global route, on M2 to M7 with
six threads, after one start that stopped at once because the router no
longer takes ``-bottom_routing_layer`` (DRT-0509). The first iterations gave
the following counts.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10098.     (iteration 0, 13.6 min)
   [INFO DRT-0199]   Number of violations = 3283.      (iteration 1, 7.5 min)

Most of the first iteration's markers are end-of-line keep-outs, rechecks
and shorts on M2 and M3 in the band. The route was still converging when
this record was written, so router violations, the final database, fill,
extracted timing, GDS and the yield-rule check on routed trunks were not
reached in this run.
