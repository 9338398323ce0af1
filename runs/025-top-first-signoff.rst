.. ============================================================================
.. 025-top-first-signoff.rst  Top routed on final views, first whole sign-off
.. ============================================================================

Run 025: top on the final partition views, first whole sign-off
===============================================================

``make back-end-top THREADS=8`` built the top from its floorplan on the
final views of run 023, on the flow of commit 4c528bb. Global placement
stitched the band's chains:

.. code-block:: text

   scan_stitch: chain 32 on dsp_clk  550 flops,   767.6 um between flops, does not invert
   scan_stitch: chain 33 on dsp_clk  549 flops,  1011.4 um between flops, inverts
   scan_stitch: chain 34 on dsp_clk  549 flops,  1401.3 um between flops, inverts
   scan_stitch: chain 35 on hclk     206 flops,   396.5 um between flops, does not invert
   scan_stitch: 8 synchronizer pairs kept together

Two constraint faults showed on the way and were mended before this run.
The band's ``hclk`` chain was timed from ``dsp_clk`` (-260.6 ps after the
tree), and with the partitions' chains stitched, func-mode setup from the
north edge to the southern partitions' scan pins read -148.7 ps. Chain 35
now counts from ``hclk``, and scan paths carry no setup check in mode
``func``, where ``scan_enable`` is low (interface definition).

A trial of a second global router (``-use_cugr``) held the band's trunk
nets to M6 and M7 but overflowed 4 times and detoured the nets that cross
the partitions (one ``matrix_data`` inverter drove 227 fF, -540.7 ps), so
the top keeps one router.

=======================  ==========  ==========  ==========
Stage                    Setup SS    Hold FF     Minutes
=======================  ==========  ==========  ==========
Clock tree               -19.6 ps    +10.0 ps    8
Global route, repaired   -10.8 ps    +10.0 ps    8
Detailed route           -1.0 ps                 28
ECO, 12 cells to SLVT    +5.1 ps     +7.3 ps     1
=======================  ==========  ==========  ==========

The worst path runs from the step register of the configuration receiver
through the product of step and gradient into ``u_angle_update/delta``
(20 cells, 895 ps of data path), launched from the free branch of the
band's tree about 45 ps after the gated branch that captures it.

The project's checks on this final database:

.. code-block:: text

   FIGURE scan_chains 36
   FIGURE scan_flops_chained 16486
   FIGURE scan_chains_failing 0
   SCAN SHIFT PASS
   FIGURE workload_cell_power_mw 154.354
   FIGURE idle_cell_power_mw 18.204
   FIGURE idle_ratio_pct 11.79
   IDLE RATIO PASS
   FOUR STATE PASS
   VT SHARE PASS

The first flat timing run failed every session by 240 to 365 ps on paths
through the partition boundary. The script read the SDC before it
propagated the clocks, so the SDC counted its port budgets from an ideal
arrival of 0. The clocks are now propagated as the SDC creates them, and
the same database then passed in all four sessions (setup +5.1 ps at SS,
hold +6.2 ps at FF in mode ``func``).

``signoff run signoff/xpm_tracker.toml -j 8 --record`` failed eight checks:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 158 s
   FAIL  electrical   7 of 13 items passed, 204 s
   FAIL  lvs          0 of 3 items passed, 417 s
   FAIL  clocks       14 of 16 items passed, 547 s
   FAIL  rtl          5 of 6 items passed, 637 s
   FAIL  routing      5 of 19 items passed, 697 s
   FAIL  ir           0 of 2 items passed, 775 s
   FAIL  drc          1 of 48 items passed, 3188 s
   SIGNOFF FAIL xpm_tracker (not signed off): 21 passed; failed: rtl, crossings, routing, ir, drc, lvs, clocks, electrical

=============  =====================================================  ==========================================
Check          Finding                                                Action
=============  =====================================================  ==========================================
crossings      partitions' ``scan_in`` pins taken as asynchronous     entry of scheme other with its reason
electrical     354 ps of slew on a ``scan_enable`` branch (320 ps)    repair at global route with 20% margin
lvs, drc       mirrored partitions out of place in the GDS            partition LEF by an absolute path
routing        2,563 corner-spacing markers on M3 and more            ECO extracts in a session of its own
ir             3.9% VDD, 6.2% VSS at the partitions by the edges      bump array centred on the die
clocks         62.3 ps of clock-pin slew at TT on 3 of 1,854 pins      open
rtl            51 registers of ``u_sine_cosine`` compared wrongly     open
=============  =====================================================  ==========================================

The routing markers came from the ECO stage, which extracted parasitics in
the session that wrote its database; extraction drops the router's patches.
KLayout looks for a relative LEF path from the DEF's folder, so it did not
find the partition's LEF, made a dummy of it and placed the four mirrored
partitions wrongly; the DRC markers lie in their overlaps. In the netlist
the register arrays of ``u_sine_cosine`` (three angles of 15 bits each) are
one 45-bit vector named after element 0 (``sine_base[0][44]``), while the
RTL names each element. The likely cause of the ``rtl`` failure is that the
comparison pairs those registers by name; this was not proved. The bench
passes on the final netlist and ``equiv`` passes, but the RTL comparison
stays failed.
