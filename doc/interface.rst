.. ============================================================================
.. interface.rst  Ports, registers and access rules
.. ============================================================================

====================
Interface Definition
====================

1 Ports of xpm_tracker
======================

The top level ``xpm_tracker`` has the ports listed in the next table. Every
input and output is sampled or driven on the rising edge of the clock named.

======================  =====  ======  =========  =============================================
Port                    Dir    Width   Clock      Function
======================  =====  ======  =========  =============================================
``dsp_clk``             in     1                  data path clock, 1.0625 GHz
``dsp_rst_n``           in     1       async      data path reset, active low
``sym_in_data``         in     512     dsp_clk    16 symbols, symbol s in ``[32*s +: 32]``
``sym_in_valid``        in     1       dsp_clk    the cycle carries symbols
``sym_in_start``        in     1       dsp_clk    the cycle begins a block
``sym_out_data``        out    512     dsp_clk    16 rotated symbols, same order
``sym_out_valid``       out    1       dsp_clk    ``sym_in_valid`` delayed by L
``sym_out_start``       out    1       dsp_clk    ``sym_in_valid`` and ``sym_in_start`` delayed by L
``sb_hold``             in     1       dsp_clk    freeze angle updates
``sb_clear``            in     1       dsp_clk    set the angles to zero
``hclk``                in     1                  register clock, 400 MHz
``hresetn``             in     1       async      register reset, active low
``hsel``                in     1       hclk       AHB-Lite slave select
``haddr``               in     12      hclk       byte address
``htrans``              in     2       hclk       transfer type
``hwrite``              in     1       hclk       write when high
``hsize``               in     3       hclk       transfer size
``hburst``              in     3       hclk       ignored
``hprot``               in     4       hclk       ignored
``hwdata``              in     32      hclk       write data
``hready``              in     1       hclk       previous transfer complete
``hreadyout``           out    1       hclk       slave ready
``hrdata``              out    32      hclk       read data
``hresp``               out    1       hclk       0 OKAY, 1 ERROR
``scan_enable``         in     1       static     scan shift, opens every clock gate
``scan_in``             in     36      scan       chain inputs
``scan_out``            out    36      scan       chain outputs
======================  =====  ======  =========  =============================================

L is B + 24 cycles (section 4 of the specification). ``sym_out_data`` is
not defined in a cycle where ``sym_out_valid`` is low. In mode ``shift``
both clocks run at 100 MHz from the tester and ``scan_enable`` is high. In
mode ``func`` ``scan_enable`` is low, ``scan_in`` is ignored and
``scan_out`` is not defined.

2 Registers
===========

2.1 Map
-------

The slave decodes ``haddr[11:0]``. The registers are listed in the next
table. Unused bits read 0 and ignore writes.

=======  ===========  ======  ===========  ==============================================
Offset   Register     Access  Reset        Fields
=======  ===========  ======  ===========  ==============================================
0x00     ``CTRL``     RW      0x00000020   [0] ``ENABLE``, [5:4] ``BLOCK_LENGTH``,
                                           [9:8] ``CONSTELLATION``, [16] ``CLEAR`` (W1, reads 0)
0x04     ``STEP``     RW      0x10101010   [7:0] μ1, [15:8] μ2, [23:16] μ3, [31:24] μ0
0x08     ``SLICER``   RW      0x00000040   [7:0] slicer scale S
0x0C     ``STATUS``   RO      0x00000000   [15:0] update count, [31:16] dropped count
0x10     ``ANGLE1``   RO      0x00000000   [15:0] θ1, sign-extended to 32 bits
0x14     ``ANGLE2``   RO      0x00000000   [15:0] θ2, sign-extended to 32 bits
0x18     ``ANGLE3``   RO      0x00000000   [15:0] θ3, sign-extended to 32 bits
0x1C     ``ANGLE0``   RO      0x00000000   [15:0] θ0, sign-extended to 32 bits
=======  ===========  ======  ===========  ==============================================

``BLOCK_LENGTH`` codes 0, 1 and 2 select 4, 8 and 16 cycles, and code 3 acts
as 16. ``CONSTELLATION`` codes 0, 1 and 2 select QPSK, 16-QAM and 64-QAM, and
code 3 acts as 64-QAM. Both fields read back as written. The counts wrap
modulo 2^16. A drop is counted at the edge after the input cycle that drops
the block, and an update at the edge that loads the angles.

2.2 Responses
-------------

A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high. The
outcome of each kind of transfer is given in the next table.

========================================  ============================================
Transfer                                  Outcome
========================================  ============================================
32-bit read or write to a mapped offset   OKAY, zero wait states unless stated below
write to ``STATUS`` or ``ANGLE0..3``      OKAY, no effect
``hsize`` not 2, or ``haddr[1:0]`` not 0  ERROR, no effect
offset above 0x1C                         ERROR, no effect
``htrans`` IDLE or BUSY                   OKAY, no effect
========================================  ============================================

Outside a data phase ``hreadyout`` is high and ``hresp`` is OKAY. An ERROR
takes two cycles. The first has ``hreadyout`` low and ``hresp``
high, the second ``hreadyout`` and ``hresp`` high. ``hrdata`` is valid in
the last cycle of a read data phase and is 0 in every other cycle,
including both cycles of an ERROR.

A write takes effect at the end of its data phase. A read in the next
transfer sees the written value.

2.3 Configuration transfer
--------------------------

A completed write to ``CTRL``, ``STEP`` or ``SLICER`` starts a transfer of
the configuration bundle to the ``dsp_clk`` side. The transfer is in flight
until the four-phase handshake has returned to idle, which is 6 to 9
``hclk`` cycles after the write that starts it completes, at the specified
clock ratio. The band applies the bundle at most 1 ``hclk`` cycle and 3
``dsp_clk`` cycles after the write completes. The register file itself
changes at once, so a read returns the new value while the transfer is in
flight.

A write to ``CTRL``, ``STEP`` or ``SLICER`` whose data phase meets a
transfer in flight is held with ``hreadyout`` low until the transfer has
completed. It then completes and starts a new transfer. A read, or a write
to another register, is never held. Two configuration writes in a row
therefore reach the ``dsp_clk`` side as two bundles in order, the second
bundle always carries both writes, and a completed configuration write has
reached the ``dsp_clk`` side once the next one completes.

A write of 1 to ``CLEAR`` clears the angles once, when its bundle is loaded.
A ``CLEAR`` and an ``sb_clear`` that meet have the same effect as either
alone.

The band applies a bundle in one edge, and the partitions two edges later;
the steps reach the angle update's products one edge after the band applies
them (specification, section 3.8). A changed
``BLOCK_LENGTH`` restarts framing and the output delay line (specification,
section 5). An unchanged ``BLOCK_LENGTH`` disturbs no symbol.

2.4 Angle and status snapshot
-----------------------------

The ``dsp_clk`` side sends θ1, θ2, θ3, θ0 and both counts as one snapshot
whenever the previous one has been acknowledged, so the ``hclk`` side always
holds a complete snapshot at most 30 ns old.

A read of ``ANGLE1`` returns θ1 of the latest snapshot and copies θ2, θ3
and θ0 of the same snapshot into holding registers. ``ANGLE2``, ``ANGLE3``
and ``ANGLE0`` return the holding registers. A software read of ``ANGLE1``
followed by ``ANGLE2``, ``ANGLE3`` and ``ANGLE0`` therefore always returns
one snapshot. A read of ``ANGLE2``, ``ANGLE3`` or ``ANGLE0`` without a
preceding read of ``ANGLE1`` returns the values copied by the last read of
``ANGLE1``, or 0 after ``hresetn``.
``STATUS`` returns the counts of the latest snapshot. Either reset clears the
``hclk`` copy of the snapshot within 3 ``hclk`` cycles of its assertion, and
``STATUS`` and ``ANGLE1`` read 0 until the first snapshot after the release,
at most 30 ns later.

3 Resets
========

3.1 Reset lengths and effects
-----------------------------

Both resets are asynchronous and active low. The minimum lengths and the
effect of each reset alone are given in the next table.

=============  ===============  =============================================================
Reset          Minimum length   Effect when asserted alone
=============  ===============  =============================================================
``dsp_rst_n``  64 ``dsp_clk``   data path, framing, delay line, counts, angles and f cleared
                                (J = E = I); registers kept; configuration resent on release
``hresetn``    16 ``hclk``      registers to reset values; ``dsp_clk`` configuration to
                                reset values; angles, counts and data path kept
=============  ===============  =============================================================

Both together have both effects. Each clock must run during its reset for at
least the minimum length.

3.2 After release
-----------------

After ``dsp_rst_n`` is released, the data path stays in reset until it has
loaded the configuration bundle that the register file sends after every
reset. It leaves reset within 64 ``dsp_clk`` cycles after the later of the
two releases. ``sym_out_valid`` is low until the first symbols accepted after
that time leave. A configuration write that completes while ``dsp_rst_n`` is
asserted, or after its release before the crossing's ``hclk`` end has left
reset, is carried by that bundle.

The slave's front end leaves reset on the first ``hclk`` edge after
``hresetn`` rises, so a transfer in the first cycle is captured. Its data
phase is held with ``hreadyout`` low until the register file is out of reset,
which takes at most 3 ``hclk`` cycles. The transfer then completes as in
section 2.2. The resend that follows either reset starts when the
crossing's ``hclk`` end leaves reset, at most 3 ``hclk`` cycles after the
release, and is then in flight as section 2.3 states, so a configuration
write waits for it. While only ``dsp_rst_n`` is asserted, register accesses
complete as usual, and configuration writes are held only as section 2.3
states. ``dsp_rst_n`` clears the ``hclk`` end of both crossings within 3
``hclk`` cycles of the pin falling, which ends a transfer in flight.

4 Ports of xpm_partition
========================

The partition's ports are listed in the next table. All of them are
registered at the pin inside the partition, and all are on ``dsp_clk``
except the scan ports.

=========================  =====  ======  ====================================================
Port                       Dir    Width   Function
=========================  =====  ======  ====================================================
``dsp_clk``                in     1       clock
``dsp_reset``              in     1       synchronous reset, active high, from the band
``sym_in_data``            in     64      lanes 2p and 2p+1
``sym_in_valid``           in     1       as at the top
``sym_in_start``           in     1       as at the top
``sym_out_data``           out    64      rotated lanes 2p and 2p+1
``gradient_data``          out    64      {g0, g3, g2, g1}, 16 bits each, g1 in [15:0]; changes only with ``gradient_valid``
``gradient_valid``         out    1       one cycle for each complete block
``matrix_data``            in     144     {vi, vr, ui, ur, qi, qr, pi, pr, bi, br, ai, ar}, 12 bits each, ar in [11:0]
``matrix_valid``           in     1       one cycle for each new matrix
``config_enable``          in     1       ``ENABLE``
``config_block_length``    in     2       ``BLOCK_LENGTH``
``config_constellation``   in     2       ``CONSTELLATION``
``config_slicer_scale``    in     8       ``SLICER``
``scan_enable``            in     1       scan shift
``scan_in``                in     4       chain inputs
``scan_out``               out    4       chain outputs
=========================  =====  ======  ====================================================

Partitions ``u_partition_4`` to ``u_partition_7`` are placed mirrored about
the horizontal axis, which reverses the vertical order of their west and east
pins. Their nets cross over in the top's west and east channels, so the
top's pins keep the lane order of section 1. The logical connection is the
same for every partition.
