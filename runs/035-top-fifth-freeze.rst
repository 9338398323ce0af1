.. ============================================================================
.. 035-top-fifth-freeze.rst  Top on the fifth RTL freeze
.. ============================================================================

Run 035: top on the fifth RTL freeze
====================================

The fourth freeze's global route (run 034) still missed setup at SS by
53.0 ps, on 53 endpoints from the angle update's step copy to ``delta``:
the product of an 8-bit step and the 19-bit total gradient, with its
rounding and saturation, in one cycle. The fifth freeze (commit 43547f8)
takes the reduction's north and south sums (edge 9) into the angle update,
registers μk Nk and μk Sk at edge 10 in place of the total gradient, and
adds, rounds and saturates them at edge 11. μk Gk = μk Nk + μk Sk exactly,
so Δk does not change, nor does the loop (21 cycles). The bench passes 15
of 15; coverage 99.47% of lines and 99.35% of branches; mutants 29 of 30
and 20 of 20 control, the survivor being the band's clock-gate enable held
at 1, which changes power and no output (``signoff run --only
lock,design,bench,coverage,mutants``).

The run started from synthesis in a scratch build folder at 6 threads, as
an experiment beside run 034's detailed route, on the flow of commit
0ae046c (the same scripts as at the head of ``main``), with run 028's
partition. Once its global route had read -22.0 ps against run 034's
-53.0 ps, the fifth freeze was merged, run 034 was stopped, and the same
folder went on from the detailed route at 8 threads.

=========================  ===============  ====================================
Stage                      Time             Result
=========================  ===============  ====================================
Synthesis                                   55,268 instances, 6,631.6 um2
Floorplan                                   die 288.954 x 477.09 um
                                            (137,857 um2, aspect 1.651), band
                                            49.41 um for 6,893.6 um2 of cells
Placement                                   +4.7 ps at SS (ideal clocks; run
                                            034: -19.5)
Clock trees (6 threads)    3,751 s          118 endpoints to repair; +20.1 ps
Global route (6 threads)   1,009 s          no overflow; first round +2.2 ps
                                            on its estimate, -25.4 ps
                                            legalized and routed again; second
                                            round +20.1 ps, then -22.0 ps, TNS
                                            -150.2 ps on 10 endpoints, all
                                            ``u_matrix_build/alpha_*_copy_ab``
                                            to the turn products of a and b
                                            (edge 18)
=========================  ===============  ====================================

The fifth freeze's band needs 6,893.6 um2 of cells, and its die an aspect
of 1.651, over the floorplan check's 1.6 ± 0.05. The sixth freeze (commit
7a5066f) does the same split with four multipliers in place of eight: the
reduction adds all eight partial gradients at edge 9 and the angle update
registers μk Gk at edge 10, so that only the rounding and saturation stand
at edge 11. Its synthesis gives 50,489 instances and 6,080.9 um2 (band
45.36 um for 6,328.3 um2 with scan, die 288.954 x 473.04 um, aspect
1.637), and the bench, coverage (99.46% and 99.35%) and mutants (29 of 30,
20 of 20) pass. The matrix build, where the fifth freeze's global route
still misses, is the same in both.

The detailed route of this run was stopped at 05:58 in its second
iteration, 24,507 violations after the first (31 minutes), to give the
machine to the sixth freeze's run (run 036).
