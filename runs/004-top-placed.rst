.. ============================================================================
.. 004-top-placed.rst  Top placed on the partition's early views
.. ============================================================================

Run 004: top placed on the partition's early views
==================================================

The top of commit 827b396 was placed with the flow of commit 36bc3cb, on the
partition of run 002. The partitions are macros with an abstract written
from the placed partition and a slow Liberty view from its placed netlist,
written without the port driver and with ideal clocks.

The die follows from the partition's outline. The band holds the top's own
cells with scan at 52% across the partition width, and the channels take
the width that brings the die nearest to 1.6, within 4.3 to 5 um:

.. code-block:: text

   outline: partition 249.588 x 44.280 um, channels 4.320 (x) 4.320 (y) um
   outline: band 25.92 um for 3361.8 um2 of cells with scan
   outline: die 258.228 x 423.360 um, aspect 1.639
   floorplan: 1009 of 4035 M7 tracks reserved

The aspect ratio is 1.639 because the narrowest channel allowed (4.3 um)
still leaves the column of partitions too tall for 1.6. The power grid joins
every M6 strap, partition pin or band strap, to an M8 strap above it
through 81,369 stacked vias on M7 tracks away from the reserved ones. Both
supplies pass ``check_power_grid``.

Setup misses by 12.7 ps at SS with ideal clocks, inside the 47 ps (5% of the
period) that placement is allowed. All of the worst paths run from the
configuration bundle's step size to the angle update's product:

.. code-block:: text

   slack_ps stages  startpoint -> endpoint
      -12.7   24  u_config_receiver.bundle[9]$_SDFFE_PN1P_/QN -> u_angle_update/delta[0][13]$_DFFE_PP_/D
       -1.7   22  u_matrix_build/beta_imaginary[1]$_DFF_P_/QN -> u_matrix_build/sine_beta_imaginary[21]$_DFF_P_/D
        1.2   21  u_sine_cosine/sine[33]$_DFF_P_/QN -> u_matrix_build/beta_real[10]$_DFF_P_/D

The product of the step size and the total gradient (edge 11 of the update
loop) is one register stage of 24 cells. One of the three spare loop stages
would close it in the RTL.

The following table gives the figures at the end of placement.

=====================  ============
Figure                 Run 004
=====================  ============
WNS (ps)               -12.7
TNS (ps)               -181.0
Worst hold, ideal (ps) +54.6
Instances              35,578
Cell area (um2)        3,789.3
Slew violations        13
=====================  ============

The 13 slew violations are in ``u_matrix_build``, up to 370 ps against
320 ps. ``check_setup`` lists the 32 ``scan_out`` ports of the partitions as
unconstrained endpoints, because the partitions tie their scan outputs low
until the chains are stitched. Clock trees, hold, routing and DRC were not
run, and the figures rest on the partition's early views and the SRAM's
typical-only view, so they are estimates.
