.. ============================================================================
.. 002-partition-placed.rst  Partition placed at the slow corner
.. ============================================================================

Run 002: partition placed with its scan enable tree
===================================================

The partition of commit b597a79 was taken through the flow of commit 6ed0ea3
to detailed placement. It is twice the planned size: 44,207 instances from
synthesis against the planned 27,000, with 5,299 um2 of cells (41,773 logic
cells without buffers). The outline script therefore sized it at
249.6 um by 44.28 um (162 rows) instead of 198 um by 33.8 um, for 52% at the
start:

.. code-block:: text

   cell area with scan um2          5431.9
   macro area um2                    234.1
   core area um2                   10896.1
   partition width um              249.588
   partition height um              44.280
   top aspect                        1.621

Global placement ended at -162.7 ps of worst slack. Repair closed it with
few changes, and setup met at placement with ideal clocks, at SS with the 5%
derates, the SRAM's 10% and 28 ps of uncertainty:

.. code-block:: text

   [INFO RSZ-0051] Resized 101 instances: 16 up, 0 up match, 0 down, 85 VT
   wns_ps                    0.3
   tns_ps                    0.0
   instances               49548
   cell_area_um2          5819.7

The worst paths run 22 to 26 cells from the pin registers and the
coefficient registers into the products of the three rotations, for example
``symbol_data[11]`` to ``g_estimation[0].u_lane.u_rotation/bi_xi[19]`` at
+0.3 ps through 23 cells, and from the slicer's levels into the gradient sums
at +2.9 ps through 26 cells.

The scan enable tree of run 001 is now buffered. Its slew is down from
12.6 ns to 468 ps, still over the 320 ps limit at 44 flop pins, because
repair ran once before timing repair and legalization.

The following table compares the two runs.

=========================  ==========  ==========
Figure                     Run 001     Run 002
=========================  ==========  ==========
Synthesized instances      50,866      44,207
WNS at placement (ps)      +1.3        +0.3
TNS at placement (ps)      0.0         0.0
Slew violations            2,106       44
Instances after placement  56,666      49,548
=========================  ==========  ==========

Clock tree, hold, routing and DRC were not run. The slack rests on the
SRAM's typical-only view with its 10% derate, so it is an estimate.
