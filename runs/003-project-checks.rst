.. ============================================================================
.. 003-project-checks.rst  First runs of the project checks beside sign-off
.. ============================================================================

Run 003: project checks on the placed levels
============================================

The project's own checks (``flow/checks.mk``) were run for the first time.
Routed and final databases did not exist yet, so each check ran with
``CHECK_STAGE=4_place`` on both levels' placed databases, and the idle
ratio and flat timing ran with ``PARTITION_SPEF`` and ``TRACKER_SPEF`` left
empty. No level had parasitics or a clock tree, so no verdict below can
sign anything off.

Results
-------

The next table lists what each check measured.

============  ==============================================  =======
Check         Figures on the placed databases                 Verdict
============  ==============================================  =======
yield rules   padding met at both levels (1,296 and 776       FAIL
              cells of 150 masters), no M7 shape in the
              partition, none of the top's 162,738 M7 shapes
              on its 1,009 reserved tracks, trunk nets (1
              and 3) not routed
Vt shares     SLVT 25.7% of 48,319 partition cells, 28.0% of  PASS
              28,550 top cells, 25.9% in total, start
              utilization 52.0%, widest channel 4.34 um
four-state    no unknown control output in 1,124 dsp_clk and  PASS
              423 hclk cycles after both resets
scan shift    16,486 scan flops, 36 scan ports, no chain      FAIL
              stitched
idle ratio    workload 127.3 mW and idle 14.8 mW of           FAIL
              standard-cell power at SS, ratio 11.7%, no
              parasitics or clock tree
flat timing   func SS WNS +57.5 ps, hold +18.3 ps, func FF    FAIL
              hold -16.6 ps, shift SS and FF hold +20.1 and
              +5.1 ps, worst boundary setup +379.6 ps
============  ==============================================  =======

The trunk rule cannot be judged until the trunks are routed, and the check
says so (``unrouted trunk nets, for example dsp_clk, hclk, net1``). The scan
shift fails as it must until the flow stitches the chains. Its reason is
``u_partition_7: scan_in[3] starts no chain inside xpm_partition`` for each
partition input, and no simulation is built. The idle ratio and flat timing
fail for want of parasitics, and flat timing also on hold at FF. The Vt
shares pass on placed databases, which leaves them to be judged again after
the recovery step moves cells to RVT.

Idle window
-----------

The idle ratio simulates the bench (``+test=workload`` and ``+test=idle``)
on both levels' netlists in a wrapper that records the activity of every
net. The workload window opens 64 dsp_clk cycles after the first valid
symbol and the idle window 256 cycles into the idle case. Both last 1,024
cycles (963.6 ns). The workload window ran from 322.3 ns to 1,285.9 ns and
the idle window from 503.0 ns to 1,466.6 ns.

Activity is recorded from time zero to the start and to the end of each
window, and the window is the difference, because a SAIF file that
Verilator opens late counts the time before as low and adds a toggle to
every net that is high. OpenSTA's SAIF reader annotates only pins of
instances and takes no slash inside a name, so ``scripts/idle_ratio.py``
gives each cell pin its net's activity, against a copy of the netlist in
which the slashes are renamed. Every one of the 96,086 pins of the top's
own cells and of the 159,989 pins of each partition copy found its net.
A first attempt had read the partition's netlist while the flow rewrote it,
and only 82.1% of the pins found their net. The check failed on that
coverage, and the runners now copy their netlists first.

Without a clock tree or wire capacitance the figures are low, and the idle
share is likely understated, since an ungated tree would burn power in both
windows. A root gate that never closes (``bad_idle_ratio/icg_template.v``)
raised the idle power only from 14.8 mW to 17.4 mW, 13.7% of the workload's,
so on placed netlists that fault is below the limit and the check failed on
the missing parasitics alone. The ratio's own limit was seen to fail by
giving the power step the workload's activity as the idle run (100%).

Bad inputs
----------

Each check was seen to fail on a bad input, listed in the next table. All
but one are kept in ``tests/cases``.

===========  ============================================  ============================================
Check        Bad input                                     Failure seen
===========  ============================================  ============================================
yield rules  ``bad_yield_rules/alter.py``: 20 um of M2 on  20.0 um of trunk off its layers, one padded
             the clock, a padded cell's neighbour moved    cell short on the right, one M7 shape (every
             to abut it, a VDD strap on a reserved M7      rule NOT MET at both levels)
             track
Vt shares    ``bad_vt_share/alter.tcl``: LVT swapped to    SLVT 47.4% over 32%, start utilization 35.4%
             SLVT, a third of the floorplan's cells
             removed
four-state   ``bad_four_state/icg_closed.v``: a clock      ``sym_out_valid`` and ``sym_out_start``
             gate that never opens                         unknown in 2,248 samples
scan shift   ``bad_scan_shift/icg_template.v``: a clock    all four chains fail with 154 to 684 bit
             gate that never passes the clock              errors, no length found
idle ratio   ``bad_idle_ratio/icg_template.v``: a root     idle 17.4 mW, ratio 13.7%, under the limit,
             gate that never closes                        so the run fails only on the missing
                                                           parasitics
idle ratio   the workload's activity given as the idle     idle power 100.00% of the workload's, over
             run                                           15%
flat timing  ``bad_flat_timing/late_symbols.sdc``:         setup -17.8 ps at SS, TNS -17,337 ps
             symbols 900 ps late
===========  ============================================  ============================================

The yield-rule case ran with the placed partition as both levels, before
the top was placed. The scan shift's harness and its bad input ran on a
scratch copy of the placed partition whose flops a throwaway script had
stitched into four chains, with one inverter in the first. Chain tracing
found 458, 458, 458 and 455 flops, the first and last inverted, and the
good run measured the same lengths and polarities with no bit error.
Tracing through a partition's pins was checked on a small hand-written top.
Neither scratch netlist is kept, and the top's 36 chains are unsimulated.
The flat timing case ran on the top's synthesized netlist with the placed
partition, before the top was placed.

Not run
-------

Nothing was run on routed or final databases, with parasitics or with a
built clock tree.
