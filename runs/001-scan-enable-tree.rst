.. ============================================================================
.. 001-scan-enable-tree.rst  Partition placement with an unbuffered scan enable
.. ============================================================================

Run 001: partition placement, scan enable left unbuffered
=========================================================

The first full partition (RTL of commit 9a2d5a4, flow of commit 88061cc) was
synthesized, floorplanned, swapped to scan flops and placed. Setup met at the
slow corner with ideal clocks, but the electrical report held 2,106 slew
violations, all on one net:

.. code-block:: text

   Pin                                           Limit     Slew     Slack
   g_output[0].u_rotation/rotated[0]$_DFF_P_/SE  320.00 12633.03 -12313.03 (VIOLATED)
   symbol_data[18]$_DFF_P_/SE                    320.00 12632.43 -12312.43 (VIOLATED)

The scan swap connects every SE pin to ``scan_enable``, and the functional
SDC holds that port at 0 by case analysis. ``repair_design`` leaves a
constant net alone, so 2,104 flops and the root clock gate hung on one port
buffer.

The flow now reads the functional SDC through ``flow/flow_sdc.tcl``, which
removes the case analysis on ``scan_enable`` and gives it an input delay of 0
on ``dsp_clk``. Repair then builds its tree. Sign-off still reads the SDC
files as written, with the enable held in each mode.

The following table compares the two runs.

=====================  ==========  ==========
Figure                 Run 001     Run 002
=====================  ==========  ==========
WNS at placement (ps)  +1.3        see run 002
Slew violations        2,106       see run 002
Instances              56,666      see run 002
=====================  ==========  ==========

Hold, routing and DRC were not run at this stage.
