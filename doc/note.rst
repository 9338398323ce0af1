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
workload run (``+test=workload``) in the sign-off runs of run 043 at both
levels (the same as in runs 028, 037, 039, 040 and 042), with a
workload that carries a carrier phase of 30 degrees, 0.2 MHz of offset and
30 kHz of linewidth. The loop latency is the one candidate of
the reference model, run at loop latencies of 18 to 24, whose outputs match
the design's on every cycle.

2 Idle ratio
============

With ``sym_in_valid`` low, AHB-Lite idle and both clocks running, the root
clock gates of the partitions and of the band close once the pipeline has
drained, and the SRAMs see no clock edge. On the final netlists of run 043
(``make signoff`` on commit 19c8335), with their extracted parasitics, the
ratio of idle to full-load standard-cell power at SS is 12.04% (24.318 mW
over 201.900 mW) against the limit of 15% (idle ratio of ``make checks``).

3 Clock trunks
==============

Each partition's tree below its root gate is built of BUFx12 in LVT, with
leaf clusters of 12 sinks within 12 um. The top's trunks run from the north
pins straight south on M7 with a repeater in every channel they cross, to a
branch at the band's centre, and spines along the partitions' clock pins.
The trunk nets are held to M5 and M6 in the partition and to M6 and M7 at
the top by the global router's clock layer range. The band's upper tree
levels are BUFx24. On the routed databases of run 043 the partition has
1,896.0 um of trunk wire on its layers and 132.5 um off them, and the top
3,088.6 um on and 427.1 um off, in short jogs on M2 to M5 beside the
buffers' pins (``make checks``). The rule is therefore not met at either
level.

The top's clock ports have their buffers just inside the north edge. At SS
on the extracted top of run 043, ``dsp_clk`` reaches the partitions' clock
pins 317.9 to 334.7 ps after the port, and the partition adds 237.0 ps to
its registers (its Liberty view), so the partitions' registers are clocked
564.2 ps after the port on average and the band's 567.5 ps, 3.3 ps apart.
At FF the means are 359.6 and 366.3 ps. These are the finish stage's own
report of the top (``6_final_summary.txt``), which reads the partition as
its view. The sign-off run of the top measured the clock arrival at its
own registers as 567.5 ps at SS and their skew as 62.3 ps. The flat
analysis of ``make checks`` reads the partitions' registers through their
netlists; with the partition's fast view stating the early paths to its
outputs (run 042), the boundary paths pass hold at FF by 12.3 ps or more
in run 043 (run 040 missed by 2.7 ps on ``u_partition_4``'s gradient
outputs, whose view then stated about 21 ps more delay than the netlist).
The port budgets count from the mean clock arrival of the level's
registers, which the flat analysis puts earlier than the analysis by
views (3.0 ps at FF in run 042), so the paths from the top's inputs into
the band lose that much flat; run 042 missed flat hold at FF by 0.5 ps
from ``sym_in_valid`` to ``band_valid``. The top's repairs now keep 20 ps
more hold slack on the paths from its inputs (specification, timing
budgets), and in run 043 flat timing passes in both modes at SS and FF
(runs/043-clean-signoff.rst).
