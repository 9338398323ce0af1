.. ============================================================================
.. 023-partition-scan-routed.rst  Partition with stitched chains, placed to views
.. ============================================================================

Run 023: partition with stitched scan chains
============================================

``make back-end-partition THREADS=8`` was run from global placement to the
final views on the flow of commit a64a750 (RTL unchanged since run 021).
Global placement now ends with ``flow/scan_stitch.tcl``, which links the
1,829 scan flops into four chains by location:

.. code-block:: text

   scan_stitch: chain  0 on dsp_clk  458 flops,  1049.2 um between flops, does not invert
   scan_stitch: chain  1 on dsp_clk  457 flops,  1174.2 um between flops, inverts
   scan_stitch: chain  2 on dsp_clk  457 flops,  1143.7 um between flops, inverts
   scan_stitch: chain  3 on dsp_clk  457 flops,  1019.0 um between flops, inverts

The clock-tree stage now moves register pins off any clock net that also
feeds the next tree level (``flow/clock_trunks.tcl``). In the partition no
such net was found: the 16 nets that the manufacturability script had
counted as trunks with registers carried the tree builder's dummy loads,
inverters with an open output, which the script now counts as no stage.

The first global route stopped inside ``repair_timing`` twice, on the same
two-pin net:

.. code-block:: text

   [ERROR GRT-0183] Net g_estimation\[0\].u_lane.u_rotation/_03946_: heap underflow during 3D maze routing.

A trial on the clock-tree database showed that the failure comes with
resistance-aware layer assignment in the incremental routes. The first
route keeps it and the incremental routes now go without it; the trial
repair ended at +5.0 ps setup and +10.2 ps hold.

=======================  ==========  ==========  ==========  ==========
Stage                    Setup SS    Hold SS     Hold FF     Minutes
=======================  ==========  ==========  ==========  ==========
Clock tree               +2.8 ps     +15.1 ps    +4.9 ps     8.3
Global route, first      -30.9 ps    +4.9 ps                 
Global route, repaired   -4.6 ps     +22.4 ps    +10.1 ps    6.2
Detailed route, final    +10.9 ps    +18.3 ps    +5.6 ps     16.3 and 1.8
=======================  ==========  ==========  ==========  ==========

Global routing had no overflow, and detailed routing converged to 0
violations in 14 minutes (9,111, 1,067, 608, 14, 0). The final database
has 50,774 instances and 5,943.3 um2 of cells, with 1,830 clock pins and a
clock-pin slew of 49.6 ps at SS. Slack above is the flow's own, with
extracted parasitics. The scan shift simulation passed on the final
netlist:

.. code-block:: text

   make check-scan-shift SCAN_LEVEL=xpm_partition CHECKS=build/checks-partition
   FIGURE scan_shift_cycles 778
   FIGURE scan_chains_failing 0
   SCAN SHIFT PASS

The clock trunks of the routed partition, read with the corrected script,
leave M5 and M6 for 1.6 um in all (a 1.46 um M4 jog on
``clknet_3_1_0_g_estimation[0].u_lane.clk`` near the south edge and 0.1 um
on a delay buffer's net), against 73.9 um in run 020. The rule stays
unmet by that much.
