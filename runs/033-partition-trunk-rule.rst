.. ============================================================================
.. 033-partition-trunk-rule.rst  Partition trunk nets at twice the width
.. ============================================================================

Run 033: partition trunk nets at twice the width (rejected)
===========================================================

The project's clock-tree slew check reads 12 of the partition's 2,687 tree
pins over 60 ps at SS (65.4 ps at the input of
``clkbuf_leaf_6_dsp_clk_regs``, run 028). The pins are the inputs of leaf
buffers on the free (ungated) branch, whose tree has a single trunk level:
``clknet_1_1_0_dsp_clk_regs`` feeds 14 leaf buffers over a box of 57.9 x
26.2 um (15 pins), and ``clknet_1_0_0_dsp_clk_regs`` 10 over a half
perimeter of 132.9 um. Every register clock pin stays within the limit
(23.6 ps at TT, sign-off's clocks check passes). An earlier change from
clusters of 20 sinks within 20 um to 12 within 12 um brought the worst pin
from 69 ps to 65.4 ps (specification, clock tree).

Since these nets are long and end in few loads, their slew is set by the
wire's resistance more than by the driver, so this run gave every net that
drives buffers alone a non-default rule of twice the width and twice the
spacing (``create_ndr``, ``assign_ndr``; 30 nets), in a scratch build
folder from run 028's placed database, at 4 threads. The partition flow was
otherwise that of commit d2dce30.

=====================  ==================  ===============================
Rule                   After the tree      Detailed route
=====================  ==================  ===============================
Every layer            setup +4.6 ps at    1,045 violations at the 4th
                       SS (run 028 +0.1),  iteration, 537 at the 9th
                       latency 9 ps less   (run 028: none at the 7th);
                                           stopped
M5 and M6 only         (not read)          471 at the 4th iteration, 425
                                           at the 5th, 423 of them
                                           "Rect Only" on M5 beside the
                                           trunk nets' vias; stopped
=====================  ==================  ===============================

ASAP7's M5 takes rectangles only, and a wire of twice the width meets a
via's enclosure in a shape that is not one rectangle, so the rule cannot
stand on the trunk layers, and below them it crowds the buffers' pins. The
change was not kept. The remaining way is to shorten the nets: more trunk
levels on the free branch (a buffer for each half of the leaves of both
trunk nets, so that the branch stays balanced), which needs the whole
partition and top rebuilt and was not run.
