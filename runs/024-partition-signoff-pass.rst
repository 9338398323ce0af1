.. ============================================================================
.. 024-partition-signoff-pass.rst  Whole sign-off of the partition, passed
.. ============================================================================

Run 024: whole sign-off of the partition
========================================

``signoff run signoff/xpm_partition.toml -j 6 --record`` was run twice on
the routed partition of run 023.

The first run failed ``sdc`` alone. With the chains stitched, the scan
ports switch in mode ``func`` too, and the configuration gave them no port
budget there:

.. code-block:: text

   FAIL  sdc          18 of 20 items passed, 656 s
         fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.55] ns against the mean clock arrival at SS)

The configuration now states the SDC's 550 ps for the scan ports in mode
``func``. The second run passed:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 37 s
   PASS  slack        36 of 36 items passed, 297 s
   PASS  gatesim      22 of 22 items passed, 893 s
   PASS  ir           2 of 2 items passed, 922 s
   PASS  mutants      2 of 2 items passed, 923 s
   SIGNOFF PASS xpm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

====================================  ==========  ==========
Figure                                Run 021     Run 024
====================================  ==========  ==========
Setup slack, SS, func (ps)            +2.9        +10.9
Hold slack, FF (ps)                   +7.9        +5.5
Setup slack, SS, shift (ps)           not read    +7,709
Power (mW)                            20.43       20.56
SRAM power (mW)                       3.16        3.16
Leakage (mW)                          not read    1.21
Static IR drop                        0.58%       0.59%
Clock skew (ps)                       25.8        22.4
Clock-pin slew, TT (ps)               29.9        32.5
Placed cells                          49,182      49,544
Cell area (um2)                       5,885.2     5,907.5
Mutants, all and control              28 of 30,   93.3%,
                                      14 of 20    70.0%
Line and branch coverage              100, 100%   100, 100%
====================================  ==========  ==========

The control mutants pass exactly at the bar. Six survive in control logic
and one more overall, among them ``config_changed`` stuck at 0
(``rtl/xpm_partition.sv`` line 80), ``matrix_load`` stuck at 1 (line 54),
the test enable of the lane's clock gate inverted, and bits of
``drain_count`` (lines 89 and 93). No test was added for them in this run,
so they stand as listed weaknesses of the bench. Equivalence was proved
with ``scan_enable`` low, leaving the four ``scan_out`` pins out, and 26 of
5,785 compare points rest on 20,000 random cycles. Slack and power rest on
the SRAM's typical-only view.
