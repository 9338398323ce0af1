.. ============================================================================
.. integration.rst  Notes for chip integration
.. ============================================================================

=================
Integration Notes
=================

1 Design
========

``xpm_tracker`` is one XPM polarization-scattering tracker of the 800G
coherent receiver DSP, for one 17 GBd subcarrier between the slow MIMO
equalizer and carrier-phase recovery. It takes 16 dual-polarization symbols
in each ``dsp_clk`` cycle at 1.0625 GHz and returns them rotated by a
unitary Jones matrix, without stalls. Eight hardened partitions
(``xpm_partition``, ``u_partition_0`` to ``u_partition_7`` from north to
south) of two lanes and one 64x64 SRAM each stand in one column. The band of
shared logic lies between ``u_partition_3`` and ``u_partition_4``. The
partitions north of the band are placed R0 and those south of it MX.

The top's outline is 288.954 um by 473.040 um and the partition's is
269.082 um by 48.060 um. The abstract LEF of each level is the reference
for both.

2 Hand-off views
================

``make handoff`` builds the views of both levels from their final databases
into ``build/handoff/LEVEL/``, where LEVEL is ``xpm_tracker`` or
``xpm_partition``. The views are listed in the next table.

===================  ===============================  ==================================================
View                 File                             Content
===================  ===============================  ==================================================
GDS                  ``LEVEL.gds``                    final layout. The top's holds the partition's
                                                      layout in each of its eight copies. The SRAM
                                                      (``fakeregfile_64x64``) has no layout in the kit
                                                      and stays a black box.
Abstract LEF         ``LEVEL.lef``                    outline, signal and supply pins, obstructions
Liberty, SS, TT, FF  ``LEVEL_slow.lib``,              one view a corner, written with that corner alone
                     ``LEVEL_typical.lib``,           loaded, from the routed database and its SPEF, in
                     ``LEVEL_fast.lib``               mode ``func`` without the port driver
Netlist              ``LEVEL.v``                      final Verilog
SPEF                 ``LEVEL.spef``                   one extraction corner, since ASAP7 has one rule
                                                      set
SDC                  ``LEVEL.func.sdc``,              one file for each mode
                     ``LEVEL.shift.sdc``
Pin order            ``LEVEL.pins``                   written by ``scripts/pin_order.tcl``
===================  ===============================  ==================================================

The pin-order file has one line per signal pin, giving its edge, its index
along the edge, its name, layer and the centre of its shape in um. West and
east edges are counted from the north, north and south edges from the
west. Supply pins are not listed. The script also checks the lane order of
section 3 on the west and east edges and fails on any difference.

The SRAM model has a typical view only, and its arcs carry a 10% derate at
all corners. The SS and FF Liberty views, the top's timing and any power
figure that includes the SRAMs are therefore estimates.

The Liberty views' input constraints are scalar, and each view states the
input slew over which they hold. Every data and control input pin carries
``max_transition : 150``; the view's setup constraints are computed with the
input edge at 150 ps and its hold constraints with an ideal edge, so that
both are on the safe side for any slew from 0 to 150 ps (at SS run 037's
partition needs 37.6 ps more setup at ``sym_in_valid`` at 150 ps than at
an ideal edge, and 37.7 ps less hold). A user of a view must keep every such
pin at or under 150 ps; the limit is in the view, so the user's repair and
slew checks see it. Clock pins carry no such limit and are timed with an
ideal edge; the clock-slew limit of the specification's clocking section
governs them. Release 1.0's views carried no limit and were computed at an
ideal edge, and its top delivered up to 510 ps at a partition pin (flat
timing missed by 50.9 ps at SS, run 037). The views of run 039 on are
written by ``flow/view_inputs.tcl``, and that run's top keeps every
partition input within 150 ps (flat setup passes in runs 039 and 040).
The top's hand-off view is written the same way and carries the same
limit on its own inputs, whose budgets are given in section 5; the
hand-off views of release 1.1 come from run 040's databases, and those
built from run 042's (not a release) have the fast views described next.

The views carry no derate of their own: the user's early and late derates
apply to their arcs. Their clock-to-output arcs differ by corner. The fast
views (the partition's and the top's hand-off view) state the early path
from the clock pin to each output, swept over the table's loads with each
entry's load, less the pin's stated capacitance, on the port
(``flow/view_outputs.tcl``), so they serve hold at FF: the partition's fast
view now states 191.1 ps from ``dsp_clk`` to ``gradient_data[35]`` at 3.1
fF, where the flat analysis of run 040 read 182.2 ps on that path with the
early derate of 0.95, 191.8 ps underated. The slow and typical views keep
the arcs of the timing-model writer, which takes the late path and counts
the SDC's 5 fF output load into every entry on top of the table's own load:
at SS the slow view states about 374 ps for that output at 3.0 fF, where the
partition's late path with the same load reads 341.3 ps, so setup from the
views' outputs is timed with about 33 ps of extra delay there (read on that
output alone). Before commit 24dbf2e the fast views were written the same
way and stated about 21 ps more than the early path (212.8 ps at 3.1 fF),
which hid a flat hold miss of 2.7 ps at FF in run 040.

3 Pins
======

The top's pins are placed as in the next table, at least 0.432 um apart and
1 um clear of the corners. The south edge has no pins.

======  ==========================================  ================================================  =====
Edge    Ports                                       Order                                             Layer
======  ==========================================  ================================================  =====
West    ``sym_in_data[511:0]``                      64 bits beside each partition, bit 0 at the       M4
                                                    north, so lane 0 is at the north end and lane 15
                                                    at the south end
West    ``sym_in_valid``, ``sym_in_start``          beside the band, between bits 255 and 256         M4
East    ``sym_out_data[511:0]``                     as ``sym_in_data``                                M4
East    ``sym_out_valid``, ``sym_out_start``        beside the band, between bits 255 and 256         M4
North   ``dsp_clk``                                 within 2 um of the edge's centre                  M5
North   ``hclk``, ``dsp_rst_n``, ``hresetn``,       set by the pin placer                             M5
        AHB-Lite, ``sb_hold``, ``sb_clear``,
        ``scan_enable``, ``scan_in``, ``scan_out``
======  ==========================================  ================================================  =====

Partition p owns ``sym_in_data[64*p +: 64]`` and the same bits of
``sym_out_data``. The mirrored partitions' nets cross over in the top's west
and east channels, so the top keeps the lane order at all partitions.

The partition's pins are placed as in the next table. Its band side is the
south edge of an R0 copy.

======  ============================================  ==========================================  =====
Edge    Ports                                         Position                                    Layer
======  ============================================  ==========================================  =====
West    ``sym_in_data[63:0]``, then ``sym_in_valid``  in that order from the north                M4
        and ``sym_in_start``
East    ``sym_out_data[63:0]``                        bit 0 at the north                          M4
South   ``gradient_data``, ``gradient_valid``         2% to 30% of the width, in bit order        M5
South   ``matrix_data``, ``matrix_valid``,            33% to 80% of the width                     M5
        ``config_*``, ``dsp_clk``, ``dsp_reset``,
        scan ports
======  ============================================  ==========================================  =====

4 Clocks and resets
===================

The two clocks are asynchronous to each other and are listed in the next
table.

===========  ==================  ==============  ===================================
Clock        Mode ``func``       Mode ``shift``  Logic
===========  ==================  ==============  ===================================
``dsp_clk``  941 ps, 1.0625 GHz  10 ns           partitions and the band's data path
``hclk``     2.5 ns, 400 MHz     10 ns           AHB-Lite slave and register file
===========  ==================  ==============  ===================================

The constraints carry 28 ps of setup and 8 ps of hold uncertainty on both
clocks. The Liberty views give the arcs from the clock pin, with the
block's insertion delay included.

Both resets are active low and asserted asynchronously. Their minimum
lengths are given in the next table.

=============  ==================  ==============================================
Reset          Minimum length      Release
=============  ==================  ==============================================
``dsp_rst_n``  64 ``dsp_clk``      at any time
``hresetn``    16 ``hclk``         synchronous to ``hclk``, as AHB-Lite requires
=============  ==================  ==============================================

Each clock must run during its reset for at least the minimum length. The
block then comes out of reset as follows (specification, section 6.3, and
interface definition, section 3).

1. The slave captures a transfer in the first ``hclk`` cycle after
   ``hresetn`` rises and holds it with ``hreadyout`` low until the register
   file is out of reset, at most 3 ``hclk`` cycles.
2. After either reset the register file sends the whole configuration to
   the ``dsp_clk`` side, starting and lasting as the interface definition,
   section 3.2, states. A write to ``CTRL``, ``STEP`` or ``SLICER`` in that
   time waits with ``hreadyout`` low.
3. The data path leaves reset within 64 ``dsp_clk`` cycles after the later
   of the two releases. Symbols presented before then are discarded and
   leave with ``sym_out_valid`` low.
4. Framing waits for the first ``sym_in_start``, and the angles are updated
   from the blocks that complete while ``ENABLE`` is set.

``dsp_rst_n`` alone keeps the registers. ``hresetn`` alone returns the
registers to their reset values with tracking off and keeps the angles and
the data path running.

5 Port budgets
==============

The delays outside the block in mode ``func`` are given in the next table,
in ps. They count from the mean clock arrival at the registers behind the
ports, and the minimum delays are 0.

==================================================  ===========  =====  ======
Ports                                               Clock        Input  Output
==================================================  ===========  =====  ======
``sym_in_data``, ``sym_in_valid``,                  ``dsp_clk``  376
``sym_in_start``
``sym_out_data``, ``sym_out_valid``,                ``dsp_clk``         376
``sym_out_start``
``sb_hold``, ``sb_clear``                           ``dsp_clk``  470
``hsel``, ``haddr``, ``htrans``, ``hwrite``,        ``hclk``     1,375
``hsize``, ``hburst``, ``hprot``, ``hwdata``,
``hready``
``hreadyout``, ``hrdata``, ``hresp``                ``hclk``            1,375
``scan_in[34:0]``, ``scan_out[34:0]``               ``dsp_clk``  470    470
``scan_in[35]``, ``scan_out[35]``                   ``hclk``     470    470
==================================================  ===========  =====  ======

The scan ports are checked for hold only in mode ``func``. The resets enter
synchronizers and are bounded to 941 ps from the pin, with no hold check.
``scan_enable`` is static, low in mode ``func`` and high in mode ``shift``.
In mode ``shift`` the data ports have 2,000 ps outside the block, input and
output, against ``hclk`` for AHB-Lite and chain 35 and against ``dsp_clk``
for the rest.

The mean clock arrival is taken with each partition seen through its
view, as the hand-off SDC states it; an analysis of the flat netlist puts
it a few picoseconds earlier (3.0 ps at FF in run 042), since it averages
the partitions' registers too. The block's hold slack on the paths from
its inputs is at least 25.6 ps at FF (run 043, ``sym_in_valid`` to
``band_valid``), so either reading passes.

The inputs are timed from a BUFx4_ASAP7_75t_R, and the outputs into 5 fF in
mode ``func`` and 10 fF in mode ``shift``. The symbol and sideband inputs
go straight to registers, and the symbol outputs leave registers.

6 Power
=======

The block's supply pins are ``VDD`` and ``VSS`` on M9. Its grid is drawn as
in the next table.

=====  ==========  ===============================================================
Layer  Direction   Drawn
=====  ==========  ===============================================================
M9     vertical    supply pins over the full height, 0.98 um wide and 0.5 um apart,
                   rails alternating, so each rail has a strap every 2.96 um
M8     horizontal  0.48 um straps at least 0.04 um apart, rails alternating, each
                   joined to M9 by two rows of nine V8 cuts at each crossing
                   with a strap of its rail
M7     none        pads of the M6 to M8 stacks only, on one track in eight
M6     horizontal  partition supply pins and the band's straps, 0.288 um wide
=====  ==========  ===============================================================

The block assumes bump sites on M9 in one array centred on the die, with a
column every 25 um and a row every 50 um. The columns alternate between
``VDD`` and ``VSS``, beginning with ``VDD`` at the west, and each bump is a
16 um pad, so each rail has a bump every 50 um in both directions. On the
present outline this gives 11 columns and 10 rows, with 60 ``VDD`` and 50
``VSS`` bumps (``scripts/bump_sources.py``).

The static drop of 3% of 0.63 V per rail is shared as 1% in the partition
and 2% in the top's grid, counted from the bumps. The drop above the bumps
is not part of it. Each SRAM is counted at 3 mW.

7 Reserved M7 tracks
====================

Every fourth M7 track is kept free over the whole die for the DSP's
subcarrier buses. The reserved tracks run from the south to the north edge
at x = 0.016 + 0.256 k um from the die's west edge, which is 1,130 of the
4,517 M7 tracks on the present outline. The floorplan blocks them before
the grid or any route uses M7 (``flow/floorplan_tracker.tcl``), and the
block's M7 wires and stack pads stay off them. M6 carries the block's
signals and M8 its grid, so a bus on a reserved track changes layer outside
the block's outline.

8 Neighbours
============

The equalizer drives ``sym_in_data`` with symbol s of a cycle, s = 0 first
in time, in ``sym_in_data[32*s +: 32]``, in the byte order of the
specification, section 2. Lane 0 is therefore at the north end of the west
edge. It holds the symbol amplitude within about 15%, which the loop gain of
the carrier-phase term assumes (specification, section 3.11). A block begins
with ``sym_in_start`` and ``sym_in_valid`` both high, and a cycle with
``sym_in_valid`` low inside a block drops that block.

Carrier-phase recovery receives the rotated symbols in the same order, B +
24 cycles later (28, 32 and 40 cycles for blocks of 4, 8 and 16).
``sym_out_data`` is not defined while ``sym_out_valid`` is low. The output
still carries the common carrier phase, the frequency offset and the phase
noise of the input. It may also carry a static phase of a multiple of 90
degrees between the polarizations, which carrier-phase recovery resolves
together with its own quadrant ambiguity.

``sb_hold`` and ``sb_clear`` come from the DSP's control on ``dsp_clk`` and
act at fixed edges (specification, section 3.8). The AHB-Lite master makes
32-bit transfers, since other sizes take an ERROR response, and ``hburst``
and ``hprot`` are not read.
In mode ``shift`` the tester drives both clocks at 100 MHz with
``scan_enable`` high. Each scan stage inverts, so the pattern generator
takes the inversion of each chain from the chain lengths that the flow
reports.
