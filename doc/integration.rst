.. ============================================================================
.. integration.rst  Notes for chip integration
.. ============================================================================

=================
Integration Notes
=================

1 Deliverables
==============

The block is delivered as the views in the next table. Each is built by
``make`` from a clean checkout into ``build/``. Figures that rest on the
SRAM's typical-only view are estimates.

=========================  ============================================================  ======================
View                       File                                                          Make target
=========================  ============================================================  ======================
Partition GDS              ``build/xpm_partition/6_final.gds``                           ``gds-partition``
Partition abstract         ``build/xpm_partition/views/final/xpm_partition.lef``          ``abstract-partition``
Partition Liberty          ``build/xpm_partition/views/final/xpm_partition_*.lib``        ``abstract-partition``
Partition netlist, SPEF    ``build/xpm_partition/6_final.v`` and ``6_final.spef``         ``final-partition``
Top GDS                    ``build/xpm_tracker/6_final.gds``                             ``gds-top``
Top netlist                ``build/xpm_tracker/6_final.v``                               ``final-top``
Constraints                ``constraints/xpm_tracker.func.sdc`` and ``.shift.sdc``       committed
=========================  ============================================================  ======================

The SRAM (``fakeregfile_64x64``) has no layout in the kit and stays a black
box in every GDS.

2 Pins and orientation
======================

Symbols enter on the west edge in lane order, lane 0 and bit 0 at the north
end, and leave on the east edge in the same order. AHB-Lite, the sideband,
both clocks, both resets and scan are on the north edge. The partitions
north of the band are placed R0 and those south of it MX.

3 Clocks and resets
===================

``dsp_clk`` (941 ps) and ``hclk`` (2.5 ns) are asynchronous to each other.
Both run at 100 MHz in mode ``shift``. Both resets are asynchronous,
active low, and must last at least 64 ``dsp_clk`` and 16 ``hclk`` cycles
with the clock running. ``hresetn`` must be released synchronously to
``hclk``, as AHB-Lite requires.

4 Power
=======

The supply pins of the top are vertical M9 straps of 0.98 um, with VDD and
VSS alternating every 1.48 um. The integration grid is assumed to feed them
at bump sites on M9 at a 50 um pitch, in the array of the specification's
power section. Every fourth M7 track over the block is left free for the
DSP's subcarrier buses, and M7 carries no supply strap of this block.
The partitions' supply pins are their M6 straps, reached from M8 by stacked
vias. Each SRAM is counted at 3 mW.

5 Timing at the boundary
========================

The port budgets of the top are those of the specification (376 ps for
symbols, 470 ps for the sideband and 1,375 ps for AHB-Lite on ``hclk``),
counted from the mean clock arrival at the port registers. Every input is
registered at the pin, and every symbol output leaves a register.
