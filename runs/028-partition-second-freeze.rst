.. ============================================================================
.. 028-partition-second-freeze.rst  Partition rebuilt on the second RTL freeze
.. ============================================================================

Run 028: partition rebuilt on the second RTL freeze
===================================================

The carrier-phase RTL (commits ce351ae and 3d51400) added the estimation
matrix, the fourth-power detector and four block sums to every partition.
The partition was rebuilt from synthesis in an empty build folder with
8 threads, with the synthesis script that maps register arrays first, the
wider pin regions on the band side, and leaf clusters of 12 sinks within
12 um in the clock tree (from 20 within 20 um, where a leaf of 87 um had
reached 69 ps of clock slew at SS).

=========================  =============  =============
Figure                     Run 024        Run 028
=========================  =============  =============
Synthesized instances      44,199         52,261
Cell area with scan        5,432 um2      6,403 um2
Outline                    249.6 x 44.28  269.1 x 48.06
Placed cells (sign-off)    49,544         60,840
Utilization at sign-off    54.3%          58.4%
Flops                      1,831          2,151
=========================  =============  =============

The outline was derived again by the floorplan from the new area at 52%
(specification, floorplan). Placement left −2.5 ps, and global route −15.7 ps
after repair, on the new fourth-power stages (n to h, 15 by 15 bits). The
flow's own report at the final database reads −5.4 ps, on paths from
``scan_enable`` to scan-enable pins, which sign-off holds at 0 in mode
``func``. Detailed route took 20 minutes and ended with 0 violations.

``signoff run`` on the rebuilt database (a copy of the configuration that
points at the build folder of this run):

.. code-block:: text

   PASS  lock, size, placement, design, structure, grid, crossings, lvs, macros
   PASS  equiv        6 of 6 items passed, 503 s
   PASS  electrical   13 of 13 items passed, 783 s
   PASS  slack        36 of 36 items passed, 785 s
   PASS  rtl          7 of 7 items passed, 1066 s
   PASS  routing, coverage, bench, constrained, exceptions, clocks, sdc, power
   PASS  ir           2 of 2 items passed, 1318 s
   PASS  gatesim      22 of 22 items passed, 1377 s
   PASS  drc          3 of 3 items passed, 1403 s
   PASS  mutants      2 of 2 items passed, 1431 s
   FAIL  record       14 of 21 items passed, 0 s
   SIGNOFF FAIL xpm_partition (not signed off): 27 passed; failed: record

The only failure compares the figures with those recorded for run 024,
before the RTL changed. The run was repeated with ``--record``.

==============================  ==============  ==============
Figure                          Run 024         Run 028
==============================  ==============  ==============
Setup slack, SS                 +10.9 ps        +11.2 ps
Hold slack, FF                  +5.5 ps         +6.4 ps
Power, SS, workload             20.56 mW        26.67 mW
Static IR drop                  0.59%           0.53%
Clock-pin slew, TT              32.5 ps         23.6 ps
Mutants, all and control        93.3%, 70.0%    100%, 95.0%
Coverage, lines and branches    100%, 100%      100%, 100%
==============================  ==============  ==============

The power grew with the area and with the workload, which now carries a
carrier phase and a nonzero μ0. One control mutant survives
(``block_complete`` stuck at 1 on the load of ``gradient_data``); the bench
sees no difference because ``gradient_data`` is read only with
``gradient_valid``, where it is the same.
