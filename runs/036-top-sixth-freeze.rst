.. ============================================================================
.. 036-top-sixth-freeze.rst  Top on the sixth RTL freeze
.. ============================================================================

Run 036: top on the sixth RTL freeze
====================================

The sixth freeze (commit 7a5066f) is the RTL of ``main``. The top was
synthesized and placed on the flow of commit 7a5066f with run 028's
partition, in a build folder of its own, at 4 threads beside run 035's
detailed route; the clock trees and later stages run at 8 threads from
the head of ``main``.

=========================  ===============  ====================================
Stage                      Time             Result
=========================  ===============  ====================================
Synthesis                                   50,489 instances, 6,080.9 um2
Floorplan                                   die 288.954 x 473.04 um
                                            (136,687 um2, aspect 1.637), band
                                            45.36 um for 6,328.3 um2 of cells
Placement (4 threads)                       +8.2 ps at SS (ideal clocks; run
                                            035: +4.7, run 034: -19.5)
Clock trees                2,671 s          20 endpoints to repair (run 035:
                                            118, run 034: 84); +20.2 ps
Global route               651 s            no overflow; first round +20.1
                                            ps on its estimate, +6.8 ps
                                            legalized and routed again (run
                                            035: -25.4, run 034: -63.5);
                                            second round, legalized and routed
                                            again, +3.9 ps with
                                            ``scan_enable`` at 0 (run 035:
                                            -22.0, run 034: -53.0)
=========================  ===============  ====================================

On this placement the project's floorplan check passes (aspect 1.637,
channels up to 4.36 um, pins, lane order, layers, 1,129 reserved M7
tracks, scan flops and chains), and so does the top's early sign-off
(``signoff run --early``: constrained, exceptions, sdc and the rest of
its five checks).

The detailed route started at 06:59; its result is not in this record.
