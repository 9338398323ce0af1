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
workload run (``+test=workload``) in the sign-off runs of run 037 at both
levels (the partition's figures are those of run 028 too), with a
workload that carries a carrier phase of 30 degrees, 0.2 MHz of offset and
30 kHz of linewidth. The loop latency is the one candidate of
the reference model, run at loop latencies of 18 to 24, whose outputs match
the design's on every cycle.

2 Idle ratio
============

With ``sym_in_valid`` low, AHB-Lite idle and both clocks running, the root
clock gates of the partitions and of the band close once the pipeline has
drained, and the SRAMs see no clock edge. On the final netlists of run 037
(the partition of run 028 rebuilt byte for byte, the sixth freeze's top),
with their extracted parasitics, the ratio of idle to full-load
standard-cell power at SS is 12.15% (24.343 mW over 200.386 mW) against the
limit of 15% (idle ratio of ``make checks``).

3 Clock trunks
==============

Each partition's tree below its root gate is built of BUFx12 in LVT, with
leaf clusters of 12 sinks within 12 um. The top's trunks run from the north
pins straight south on M7 with a repeater in every channel they cross, to a
branch at the band's centre, and spines along the partitions' clock pins.
The trunk nets are held to M5 and M6 in the partition and to M6 and M7 at
the top by the global router's clock layer range. On the routed databases
of run 037 the partition has 1,986.0 um of trunk wire on its layers and
77.5 um off them, and the top 2,816.7 um on and 336.8 um off, in short
jogs on M2 to M5 beside the buffers' pins (``make checks``). The rule is
therefore not met at either level.

The top's clock ports have their buffers just inside the north edge. At SS
on the extracted top of run 037, ``dsp_clk`` reaches the partitions' clock
pins 295.5 to 314.1 ps after the port, and the partition adds 241.0 ps to
its registers (its Liberty view), so the partitions' registers are clocked
547.1 ps after the port on average and the band's 538.4 ps, 8.7 ps apart.
At FF the means are 344.6 and 331.3 ps. These are the finish stage's own
report of the top (``6_final_summary.txt``), which reads the partition as
its view. The sign-off run of the top measured the clock arrival at its
own registers as 538.4 ps at SS and their skew as 45.2 ps.
