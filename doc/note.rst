.. ============================================================================
.. note.rst  Latencies, idle ratio and clock trunks
.. ============================================================================

======================================
Latencies, Idle Ratio and Clock Trunks
======================================

1 Latencies
===========

The update loop runs 21 ``dsp_clk`` cycles from a block's last symbol at the
partition's input register to both coefficient copies holding the matrix
estimated from that block, against the limit of 24. The input to output
latency is B + 24 cycles, which is 40 cycles for blocks of 16 against the
limit of 48. Both figures were measured at the ports by the testbench's
workload run (``+test=workload``). The loop latency is the one candidate of
the reference model, run at loop latencies of 18 to 24, whose outputs match
the design's on every cycle.

2 Idle ratio
============

With ``sym_in_valid`` low, AHB-Lite idle and both clocks running, the root
clock gates of the partitions and of the band close once the pipeline has
drained, and the SRAMs see no clock edge. The ratio of idle to full-load
standard-cell power at SS was 11.7% against the limit of 15% (14.8 mW over
127.3 mW) in run 003. That run read placed netlists without clock trees or
parasitics, so the figure is an estimate. The ratio of the final netlists has
not been measured yet.

3 Clock trunks
==============

In the partition, the tree below the root gate is built of BUFx12 in LVT.
The trunk nets, from the clock pin to the nets that feed the leaf buffers,
are routed with the global router's clock layer range of M5 and M6. The
routed partition of run 007 has 1,404 um of trunk wire on M5 and M6, 124 um
of pin stubs and 73.9 um on M2 to M4 away from pins (run 020), so the rule
is not met yet. The cause is that the router's range binds only clock nets
that drive no register pin. At the top, the trunks are to run on M6 and M7
from the north pins to the band centre and branch there, and the top's
routed trunks have not been reported yet.
