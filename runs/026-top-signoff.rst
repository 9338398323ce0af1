.. ============================================================================
.. 026-top-signoff.rst  Top rebuilt from global route, second whole sign-off
.. ============================================================================

Run 026: top from global route, second whole sign-off
=====================================================

The fixes of run 025 that touch the layout were taken into the flow of
commit 4d6f9e4: repair at global route with 20% slew and load margin, the
ECO stage's extraction in a session of its own, and the partition's LEF by
an absolute path for the GDS. The top was rebuilt from its clock-tree
database of run 025: global route, detailed route, ECO and final database
in a scratch folder with the make rules' environment while run 025's
sign-off still read the build folder, then copied in, after which make
stamped those stages and wrote the GDS and the picture.

=======================  ==========  ==========  ==========
Stage                    Setup SS    Hold FF     Minutes
=======================  ==========  ==========  ==========
Global route, repaired   -8.3 ps     +10.0 ps    7
Detailed route                                   40
ECO, no cell swapped     +1.0 ps     +5.8 ps     1
=======================  ==========  ==========  ==========

Detailed route ended with 0 violations; it took 40 minutes because the
sign-off run and CI shared the machine.

``signoff run signoff/xpm_tracker.toml -j 8 --record``, with the crossing
entry for the partitions' scan inputs and the centred bump array:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 62 s
   PASS  electrical   13 of 13 items passed, 127 s
   PASS  slack        30 of 30 items passed, 132 s
   FAIL  rtl          5 of 6 items passed, 622 s
   PASS  routing      6 of 6 items passed, 658 s
   FAIL  clocks       14 of 16 items passed, 665 s
           fail slew/func/TT: 63.951 ps (at most 60), u_matrix_build/cosine_beta_imaginary[20]$_DFF_P_/CLK; 4 of 1854 pins over
   PASS  lvs          7 of 7 items passed, 708 s
   FAIL  ir           0 of 2 items passed, 809 s
           fail drop/VDD: 4.4398 % (at most 2), 28 mV at u_partition_1 (129.114, 346.227)
           fail drop/VSS: 4.09 % (at most 2), 25.8 mV at u_partition_1 (129.114, 348.543)
   PASS  mutants      2 of 2 items passed, 1354 s
   PASS  drc          3 of 3 items passed, 2432 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL xpm_tracker (not signed off): 26 passed; failed: rtl, ir, clocks

The three failures were listed in ``signoff/pending`` after that run had
started, so its verdict reads FAIL. The whole run was repeated on the same
database at commit d07cd74, without ``--record``:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 624 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN xpm_tracker (not signed off): 27 passed; open: rtl, ir, clocks

========================================  ====================
Figure                                    Run 026
========================================  ====================
Setup slack, SS, func                     +1.0 ps
Hold slack, FF                            +5.6 ps
Setup slack, SS, shift                    +307 ps
Clock skew                                24.0 ps
Clock latency, mean                       444 ps
Clock-pin slew, TT                        64.0 ps
Power (eight partitions of 20.56 mW)      169.1 mW
Static IR drop, worst                     4.44% (VDD)
Top's own placed cells, cell area         29,093, 3,665.4 um2
Cells at all levels                       358,405
Wire length, router violations            269,004 um, 0
DRC (224 of 1,118 windows)                0 beyond stock rules
Mutants, all and control                  96.7%, 80.0%
Line and branch coverage                  100%, 100%
========================================  ====================

The IR drop is worst at the partitions' supply pins; the top's own cells
see up to 2.60% on VDD and 2.72% on VSS. Each partition draws its 20.56 mW
through M8 straps no wider than the partition's M6 straps beneath them, so
the top grid needs strengthening there; that was not tried. The
clock-pin slew is over the limit on four pins of one leaf in
``u_matrix_build``. The ``rtl`` failure is the one of run 025.

The project's checks on this database:

.. code-block:: text

   FLAT TIMING func ss PASS    (setup +1.0 ps, hold +22.9 ps)
   FLAT TIMING func ff PASS    (hold +6.2 ps)
   FLAT TIMING shift ss PASS
   FLAT TIMING shift ff PASS   (hold +9.7 ps)
   SCAN SHIFT PASS             (36 chains, 16,486 flops)
   VT SHARE PASS               (SLVT 27.3% partition, 29.3% top, 27.4% in all)
   IDLE RATIO PASS             (18.205 mW idle over 154.355 mW workload at SS, 11.79%)
   FOUR STATE PASS
   RULE xpm_tracker clock trunks on M6-M7: 50 trunk nets, 0 unrouted, 64.6 um off the layers NOT MET
   RULE xpm_tracker every fourth M7 track free: 1009 of 4035 tracks reserved, 0 on reserved tracks MET

The flat timing check was shown failing on its bad input on these
netlists: with the symbols' budget at 900 ps from the mean clock arrival
it read -360.1 ps of setup at SS.
