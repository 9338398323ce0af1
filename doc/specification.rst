.. ============================================================================
.. specification.rst  XPM polarization tracker specification
.. ============================================================================

======================================
XPM Polarization Tracker Specification
======================================

1 Design
========

The XPM polarization tracker follows the fast polarization rotation that
cross-phase modulation from neighbouring channels imposes on one digital
subcarrier of the 800G coherent receiver DSP. One tracker serves one 17 GBd
subcarrier and stands between the slow MIMO equalizer and carrier-phase
recovery. The DSP holds eight trackers.

The block takes 16 dual-polarization symbols in every ``dsp_clk`` cycle at
1.0625 GHz and returns them rotated by a unitary 2x2 Jones matrix, at 16
symbols per cycle without stalls. The matrix is estimated from the same
symbols in blocks of 4, 8 or 16 cycles and is applied to the symbols of the
block that produced it. The symbols wait in an SRAM while their estimate is
made.

Eight identical hardened partitions (``xpm_partition``, instances
``u_partition_0`` to ``u_partition_7`` from north to south) each own two
symbol lanes. A band of shared logic across the middle of the block reduces
the eight partial gradients, updates three Stokes angles and the common
carrier phase, evaluates sine and cosine, builds the matrices and broadcasts
them back. The band also holds the
AHB-Lite register slave on ``hclk``. The top level is ``xpm_tracker``.

The block is implemented in the ASAP7 kit. The bit-exact reference model of
the block is ``model/xpm_model.py``. Where this document and the model differ,
the model is corrected.

2 Symbol format and lanes
=========================

Symbol s of a cycle (s = 0 first in time) occupies ``sym_in_data[32*s +: 32]``.
Every component is an 8-bit two's complement integer. The byte order within a
symbol is given in the following table.

=========  ===========================
Bits       Component
=========  ===========================
[7:0]      X polarization, in-phase
[15:8]     X polarization, quadrature
[23:16]    Y polarization, in-phase
[31:24]    Y polarization, quadrature
=========  ===========================

Partition p owns lanes 2p and 2p+1, so it receives ``sym_in_data[64*p +: 64]``
and drives the same 64 bits of ``sym_out_data``. Its estimation lane is lane
2p. When ``EST_LANES`` is 2, lane 2p+1 is also an estimation lane. The
parameter is set once in ``xpm_pkg`` and is not overridden at instantiation.

3 Function
==========

3.1 Jones matrix
----------------

The output matrix is J = R2(θ2) R3(θ3) R1(θ1) with
Rk(θ) = cos(θ/2) I − j sin(θ/2) σk, where σ1 = diag(1, −1),
σ2 = [[0, 1], [1, 0]] and σ3 = [[0, −j], [j, 0]]. J has the form
[[a, b], [−b*, a*]], so only a and b are carried. Each output symbol is
y = J x for the symbol's vector x = (X, Y):

* yX = a X + b Y
* yY = −b* X + a* Y

R1 stands to the right, next to the input, because the phase between the
polarizations that the equalizer leaves can take any value while θ2 and θ3
stay small. The gradients of section 3.6 are then correct at every θ1.

The estimation lanes use E = R0(θ0) J with R0(θ0) = e^(−jθ0/2) I, which also
removes the common carrier phase (section 3.11). E is not of the form of J,
so its rows are carried separately as [[p, q], [−v*, u*]]. The output never
carries R0.

3.2 Number formats
------------------

The formats below are exact. Rounding is always half up, written
rnd_n(v) = floor((v + 2^(n−1)) / 2^n). sat_w(v) clamps v to the range of a
w-bit two's complement integer.

==================  ========  ==================================================
Quantity            Width     Meaning
==================  ========  ==================================================
x components        8 s       input codes
a, b, p, q, u, v    12 s      value = code / 1024 (Q1.10)
estimate y          10 s      four times the input scale (two fraction bits)
slicer scale S      8 u       grid spacing in units of the estimate y
decision d          12 s      k S, with k an odd level
error e             13 s      y − d, exact
per-symbol g1–g3    25 s      exact sum of four products of e and y
per-symbol g0       20 s      fourth-power phase term, section 3.6
block sum           30 s      exact sum of g over the block's estimation symbols
partial gradient    16 s      sat16(floor(block sum / 256))
total gradient Gk   19 s      exact sum of the eight partial gradients
step μ              8 u       register ``STEP``
angle θ             16 s      θ/2 = π θcode / 32768, wraps modulo 2^16
frequency f         24 s      angle codes per update with 8 fraction bits
sine, cosine        12 s      Q1.10, from the half angle θ/2
==================  ========  ==================================================

3.3 Output rotation
-------------------

Each output component is the rounded and saturated sum of four products of
an 8-bit input and a 12-bit coefficient:

* yX.re = sat8(rnd10(ar xr − ai xi + br yr − bi yi))
* yX.im = sat8(rnd10(ar xi + ai xr + br yi + bi yr))
* yY.re = sat8(rnd10(−br xr − bi xi + ar yr + ai yi))
* yY.im = sat8(rnd10(bi xr − br xi + ar yi − ai yr))

Here x = xr + j xi and y = yr + j yi are the input X and Y components of the
symbol. With J = I (ar = 1024, the rest 0) every symbol leaves unchanged.

3.4 Estimation rotation
-----------------------

The estimation lane rotates its symbol by E. The X row uses (p, q) in place
of (a, b) in the yX formulas of section 3.3, and the Y row uses (u, v) in
place of (a, b) in the yY formulas. Rounding is rnd8 in place of rnd10 and
saturation sat10 in place of sat8. The estimate y therefore carries two
fraction bits.

3.5 Slicer and error
--------------------

The slicer decides each of the four components of the estimate separately on
a square grid with odd levels k and spacing 2S. ``CONSTELLATION`` selects M
levels per dimension as listed in the next table.

======  =============  ==========================================
Code    Constellation  Thresholds T
======  =============  ==========================================
0       QPSK           0
1       16-QAM         −2S, 0, 2S
2, 3    64-QAM         −6S, −4S, −2S, 0, 2S, 4S, 6S
======  =============  ==========================================

For a component v, c is the number of thresholds t with v ≥ t, the level is
k = 2c − (M − 1), the decision is d = k S and the error is e = v − d. A value
exactly on a threshold takes the upper level. The slicer of a symbol captured
at edge m reads S and ``CONSTELLATION`` from the partition's copy as it
stands after edge m + 1.

3.6 Gradient
------------

For the estimate y = (yX, yY) and the error e = (eX, eY) the gradient for
angle k is Im(e^H σk y), which gives the three exact sums:

* g1 = (eXr yXi − eXi yXr) − (eYr yYi − eYi yYr) + floor((hX − hY) / 256)
* g2 = (eXr yYi − eXi yYr) + (eYr yXi − eYi yXr)
* g3 = (eYr yXr + eYi yXi) − (eXr yYr + eXi yYi)

Without its last term, this is the derivative of the squared error with
respect to θk while θ2 and θ3 are small, so the update θk ← θk − μk Gk
descends. The last term of g1, defined below, is the fourth-power phase
detector of each polarization taken as a difference. It keeps θ1 from a
false lock of the decisions on 16-QAM and 64-QAM, which otherwise holds the
phase between the polarizations near 30 degrees from a start at 28 to 40
degrees.

The common phase is not estimated from the decisions, because a
decision-directed phase detector locks falsely on 16-QAM and 64-QAM beyond
about 17 and 8 degrees. It uses the fourth power of the estimate instead,
which every square grid turns into a negative real number, so its phase
gives four times the residual phase over the whole circle. For each
polarization with estimate r + j i:

* m = floor(r i / 32)
* n = floor((r + i)(r − i) / 32)
* h = m n, which is Im(y^4) / 4096 within the truncation

and g0 = floor((hX + hY) / 256). Row X of E turns by (θ0 + θ1)/2 and row Y
by (θ0 − θ1)/2, so hX and hY steer the two rows through θ0 and θ1.

3.7 Blocks
----------

``BLOCK_LENGTH`` sets B to 4, 8 or 16 cycles. A block is B consecutive valid
cycles that begins with a cycle in which ``sym_in_valid`` and
``sym_in_start`` are both high. Blocks then follow one another every B valid
cycles until the next start. Framing rules are as follows.

* ``sym_in_start`` is ignored in a cycle where ``sym_in_valid`` is low.
* A cycle with ``sym_in_valid`` low between two blocks ends nothing. The next
  valid cycle begins the next block.
* A cycle with ``sym_in_valid`` low inside a block drops the block. Framing then
  waits for the next start.
* A start inside a block drops the block, and a new block begins with that
  start. A start in the first cycle after a complete block simply begins the
  next block.
* After reset and after a change of ``BLOCK_LENGTH``, framing waits for the
  next start. A change means a change of B in cycles, so codes 2 and 3 are
  the same length. The open block is then discarded without being counted.
* Valid cycles while framing waits for a start belong to no block and are
  not counted as dropped.
* Traffic that ends inside a block drops it at the first cycle with
  ``sym_in_valid`` low.

No update is made from a dropped block, the matrix is kept and the dropped
count in ``STATUS`` increments. Each partition sums g over the estimation
symbols of a complete block and sends its 16-bit partial gradient.

3.8 Angle update
----------------

For each angle k (0 to 3) the band adds the eight partial gradients to Gk
and computes Δk = sat15(rnd9(μk Gk)), a value in [−16384, 16383]. The eight
partial gradients are added in one edge (edge 9), the product μk Gk is
registered at edge 10, and it is rounded and saturated at edge 11. The angle
then becomes θk − Δk modulo 2^16. The common phase also follows the carrier
frequency. In the same update θ0 gains floor(f / 256), with f as it stood
before the update, and f becomes sat24(f − 16 Δ0). Because f counts angle
codes per block, a change of ``BLOCK_LENGTH`` that reaches the ``dsp_clk``
side (section 5) clears it. It clears f at the two edges after the band
applies it, and an update at either edge leaves f at zero. The update is
made when ``ENABLE`` is 1 and ``sb_hold`` is low. ``ENABLE`` is read by the partitions when the block completes (edge 7
of section 4) and by the band at edge 12, and both must see it set. A written
``ENABLE`` reaches them at an edge that depends on the phase of the two
clocks, so the first and last updates around such a write are not fixed.
Otherwise the angles are kept and the update count is not incremented.

A clear sets the four angles and f to zero. It comes from a write of 1 to
``CLEAR`` or from ``sb_clear`` high in one cycle. A clear acts whatever the
state of ``ENABLE`` and ``sb_hold``. A clear in the same cycle as an update
wins, that update is lost and the update count does not increment. Updates
already in flight when a clear acts are not discarded, so a later one is
subtracted from zero. Every applied update and every clear is followed by a
broadcast of the new matrix. Framing and the dropped count run whatever the
state of ``ENABLE``.

The sideband inputs are exact in time. For a block whose last symbol stands
at the port in cycle t, the angle registers load at edge t + 12, and the
update is held when ``sb_hold`` is high in port cycle t + 11. ``sb_clear``
high in port cycle c clears the angles at edge c + 1. A new angle value at
edge u reaches both coefficient copies of every partition at edge u + 9. A
``CLEAR`` written over AHB-Lite takes effect at an edge that depends on the
phase of the two clocks.

The angle update takes the steps μ0 to μ3 from a copy of its own, which
loads from the configuration copy at every edge of the band's clock and
stands beside the multipliers. A new step therefore reaches the products
of edge 10 one edge after its bundle is applied.

3.9 Sine and cosine
-------------------

The half angle θk/2 is given by the 16-bit code p. Its two top bits are the
quadrant q and its low 14 bits r. The table T[i] = round(16384 sin(π i / 128))
for i = 0 to 64 holds a quarter wave. With i = r[13:8] and f = r[7:0]:

* s = T[i] + floor((T[i+1] − T[i]) f / 256)
* c = T[64−i] − floor((T[64−i] − T[63−i]) f / 256)
* s10 = rnd4(s) and c10 = rnd4(c)

The quadrant then gives (cos, sin) as (c10, s10), (−s10, c10), (−c10, −s10)
and (s10, −c10) for q = 0, 1, 2 and 3.

3.10 Matrix build
-----------------

With ck and sk the cosine and sine of θk/2, R2 R3 = [[α, β], [−β*, α*]] is
built first, then each of a, b, p, q, u and v is α or β turned by a half
angle. Turning z = zr + j zi by the code φ (cos and sin c and s) gives
T(φ, z) = (rnd10(c zr + s zi), rnd10(c zi − s zr)), which is e^(−jφ) z.
All products are exact before rounding.

* αr = rnd10(c2 c3), αi = rnd10(−s2 s3), βr = rnd10(−c2 s3), βi = rnd10(−s2 c3)
* a = T(θ1, α), b = T(−θ1, β)
* p = T(θ1 + θ0, α), q = T(θ0 − θ1, β)
* u = T(θ1 − θ0, α), v = T(−θ1 − θ0, β)

The half-angle codes are summed modulo 2^16, and T(−φ, z) uses the cosine
and sine of the code −φ by section 3.9. The code −φ reads the same table
interval as φ from its other end, so its values follow from those of φ and
differ from the cosine and the negated sine of φ by at most one in the last
rounding. Three table evaluations therefore serve the six turns (θ1,
θ1 + θ0 and θ1 − θ0) together with those of θ2 and θ3.

The products of angles 2 and 3 take two edges. At edge 16 each is
registered as two exact parts, split by the second factor's bits: for
x y, the parts x y[11:6] (signed) and x y[5:0] (unsigned), each within
±2^16. At edge 17 the sum 64 x y[11:6] + x y[5:0] is rounded, and α and β
are registered in three equal copies, one for each pair of turns (a and b,
p and q, u and v), so that each copy drives two multipliers rather than
six. The turn products are registered at edge 18, and their sums are
rounded straight into the broadcast register at edge 19. The split changes
no value, since every part is exact. Synthesis keeps the copies apart
(registers named ``*_copy_*``) and maps the top's multipliers to radix-4
Booth encoding.

``matrix_data`` carries {vi, vr, ui, ur, qi, qr, pi, pr, bi, br, ai, ar},
12 bits each, with ar in bits [11:0].

3.11 Carrier phase
------------------

The input of the tracker carries a common carrier phase, a residual
frequency offset and laser phase noise, all of which pass through J
untouched to carrier-phase recovery. Only the slicer must not see them, so
E removes them by θ0, which follows them in a second-order loop: a
fourth-power phase detector (section 3.6) with step μ0, and the frequency
term f of section 3.8.

A decision-directed loop on a square grid locks each polarization to one of
four phases 90 degrees apart. The output may therefore carry a static
phase of a multiple of 90 degrees between the polarizations, which
carrier-phase recovery resolves together with its own quadrant ambiguity.

With input symbols A k (k the odd levels, A codes per level, so S = 4A),
the mean detector output per estimation symbol at a residual phase ε is
E[g0] = −(4A)^4 cM sin(4ε) / 2^19, where cM is 4, 68 and 1092 for QPSK,
16-QAM and 64-QAM (cM = 6 E[k^2]^2 − 2 E[k^4]). Summed over the B cycles of a
block in eight partitions and scaled as in sections 3.7 and 3.8, the
correction per update at small ε is K ε with

  K = μ0 B (4A)^4 cM π / 2^46

With EST_LANES of 2, K doubles and μ0 must be halved. K also grows with
the fourth power of the amplitude, so the programming assumes an amplitude
held within about 15% by the equalizer. A block's
correction reaches the estimation coefficients 21 cycles after its last
symbol, so the loop acts with a delay of D = ceil(21 / B) updates, which is
6, 3 and 2 updates at B = 4, 8 and 16. A first-order loop with that delay is
stable for K < 2 sin(π / (4D + 2)), which is 0.24, 0.44 and 0.62. The
integral path adds K/16 per update. It lowers the limit slightly (to 0.236
at B = 4) and lets a phase step overshoot by 25 to 70%.

The ranges that follow are stated for the programming in the next table,
which gives K of 0.30, 0.48 and 0.49 at B = 16 and a quarter of that at
B = 4, inside the limits at every block length. The model shows them with
the polarization rotation of the table applied ahead of the phase.

=============  ====  ===  ========  ====================  ============  ===========
Constellation  A     S    μ0        μ1, μ2, μ3            Rotation      Linewidth
=============  ====  ===  ========  ====================  ============  ===========
QPSK           60    240  32        8, 14, 16             0.5 rad       100 kHz
16-QAM         30    120  48        12, 12, 12            0.5 rad       30 kHz
64-QAM         14    56   64        12, 12, 12            0.25 rad      10 kHz
=============  ====  ===  ========  ====================  ============  ===========

Common phase
  Any. The detector's S-curve sin(4ε) has a single stable point in every
  90 degrees, so acquisition needs no help from the decisions.

Frequency offset
  Up to ±0.5 MHz at every block length. While f builds up, the loop lags by
  2π Δf B Tc / K, with Tc the 0.941 ns cycle. The detector's correction
  per update is (K/4) sin(4ε), at most K/4 at 22.5 degrees, so pull-in
  requires 2π Δf B Tc < K/4, or Δf < K / (8π B Tc). K grows with B, so
  the bound does not depend on the block length. It is 0.80 MHz for QPSK
  and 1.28 MHz for 16-QAM and 64-QAM with the programming above, and the
  stated range keeps a factor of 1.6.
  Once locked, the phase moves by π Δf B Tc on either side of the estimate
  within a block, 1.4 degrees at 0.5 MHz and B = 16.

Laser phase noise
  A combined linewidth Δν gives a tracking error of variance
  about 2π Δν Tc (B / (2K) + 21 + B / 3), 2π Δν × 50 ns at B = 16 and
  more at B = 4. The linewidths of the table keep its standard deviation
  near 10 to 14, 5 and 3 degrees, against slicer margins of 45, 17 and 8
  degrees. The gradients of θ1 to θ3 average the resulting decision
  errors. The detector's own noise adds about 1.3 degrees on 64-QAM.

Pauses
  ``sb_hold`` high, ``ENABLE`` low and dropped blocks keep θ0 and f as
  they are, while the carrier moves on by 360 Δf Tc degrees a cycle
  (0.17 degrees at 0.5 MHz). After a pause that exceeds the slicer's
  margin (about 47 cycles on 64-QAM at 0.5 MHz), the first updates
  re-acquire θ0 by the fourth-power detector, which needs no decisions,
  and θ1 to θ3 see decision errors until it has.

The model's test runs every 15 degrees of common phase at each constellation
with the offset and linewidth above, at B = 16 and B = 4, and every 30
degrees of phase between the polarizations at B = 16. It passes when the
phase between the output polarizations settles within 3 degrees of a
multiple of 90 and the residual crosstalk between them is below −20 dB.

4 Pipeline and latency
======================

The update loop is counted in ``dsp_clk`` edges from the partition's input
register capturing a block's last symbol (edge 0) to the coefficient
registers of both rotations holding the matrix estimated from that block. The
stages are listed in the next table. The loop is 21 cycles against the
specification's limit of 24.

=======  ======================  =============================================
Edges    Unit                    Registered result
=======  ======================  =============================================
0        partition input         symbols, valid, start
1, 2     estimation rotation     products, then rounded estimate y
3        slicer, gradient        decision d and error e, factors m and n
4, 5     gradient                products and h, then the symbol's four sums
6        block accumulator       block sums
7        partition output        ``gradient_data``, ``gradient_valid``
8        band receive            one register per partition
9        reduction               G0 to G3
10–12    angle update            μk Gk, then Δk, then θk, f and the sums
                                 θ1 ± θ0
13–15    sine and cosine         fold and table, interpolation, unfold, for
                                 five half angles
16–18    matrix build            parts of α and β, α and β, turn products
19       band broadcast          rounded a, b, p, q, u, v as ``matrix_data``,
                                 ``matrix_valid``
20       partition receive       matrices
21       coefficient registers   (a, b) at the output rotation, (p, q, u, v)
                                 at the estimation rotation
=======  ======================  =============================================

A symbol is written into the SRAM one edge after its input register and read
D = B + 18 edges later. The first symbol of every block is therefore read at
edge 20, is held in the read-data register at edge 21, and meets the new
coefficients in the output products at edge 22. The output sums are
registered at edge 23 and the saturated output register at edge 24.

The input to output latency L is counted from the cycle a symbol stands at
``sym_in_data`` to the cycle it stands at ``sym_out_data``. It is B + 24
cycles, which is 28, 32 and 40 cycles for blocks of 4, 8 and 16, against the
specification's limit of 48. It does not depend on the symbols, the angles
or the enables.

The coefficient copies give the exact rule. A symbol that stands at the port
in cycle m is captured at edge m. Its estimation products use the estimation
copy as it stands after edge m, and its output products use the output copy
as it stands after edge m + B + 20. Without clears, every output symbol is
therefore rotated by the matrix that results from all complete blocks up to
and including its own block.

The model takes the loop latency as a parameter (21 here), so a bench can
measure it at the ports.

5 Output valid and start
========================

``sym_out_valid`` and ``sym_out_start`` are ``sym_in_valid`` and
``sym_in_valid`` AND ``sym_in_start`` delayed by L cycles. They come from a
two-bit delay line in the band. Partitions carry no output valid.
``sym_out_data`` is not defined in a cycle where ``sym_out_valid`` is low.

A change of ``BLOCK_LENGTH`` that reaches the ``dsp_clk`` side clears the delay
line and restarts framing. The symbols captured at the edge at which the band
applies the new length and at the next edge are discarded. ``sym_out_valid``
then stays low for at least one new latency, and the stream resumes at the
new latency. Framing takes the symbols captured up to the edge after the
band applies the new length at the old length, discards the one captured at
the edge after that, and then waits for a start at the new length; the open
block is discarded without being counted. A configuration load
with an unchanged ``BLOCK_LENGTH`` (for example a write of ``ENABLE`` or
``CLEAR``) disturbs no symbol. A ``sym_in_start`` within 64 cycles after a
change of ``BLOCK_LENGTH`` may or may not begin a block.

6 Clocks, resets and crossings
==============================

6.1 Clocks
----------

The clocks are given in the next table.

===========  ============  ==============================================
Clock        Frequency     Logic
===========  ============  ==============================================
``dsp_clk``  1.0625 GHz    partitions and the band's data path
``hclk``     400 MHz       AHB-Lite slave and register file
scan         100 MHz       both clock ports in mode ``shift``
===========  ============  ==============================================

``hclk`` is asynchronous to ``dsp_clk``. Each partition and the band's
``dsp_clk`` data path have one clock gate at their root. Clock gates,
synchronizers and the SRAM are instantiated only through the wrappers
``xpm_clock_gate``, ``xpm_sync`` and ``xpm_sram_64x64``.

Every pin of a clock tree must see at most 60 ps of slew at every corner.
The band's root gate, an ICGx2 in the RTL, is sized to ICGx4 when the tree
is built, and in the partition each tree buffer that feeds more than eight
other tree buffers is a BUFx24. In the band's trees, whose upper levels
span the band over nets of up to about 110 um, each tree buffer that feeds
a buffer of a lower trunk level is a BUFx24; the last level above the
leaves and the leaves stay BUFx12. After routing, the top's ECO stage gives
the driver of a clock net with a pin over 59 ps at any corner the SLVT
flavour of its cell, since that slew is made on the leaf's own wire and a
stronger buffer above it does not lower it (run 049: one band leaf of 12
flops, 60.7 ps at SS before, 58.3 ps after).

6.2 Crossings
-------------

Configuration crosses from ``hclk`` to ``dsp_clk`` as one bundle, and the
angles and counts cross back as one snapshot. Both use a four-phase request
and acknowledge handshake through two-stage synchronizers. The sending side
loads a shadow register that changes only once the previous transfer has
completed, so the receiving side captures stable data.

The configuration bundle holds ``ENABLE``, ``BLOCK_LENGTH``,
``CONSTELLATION``, ``STEP``, ``SLICER`` and a clear toggle. A write of 1 to
``CLEAR`` inverts the toggle, and the ``dsp_clk`` side clears the angles when
it loads a bundle whose toggle differs from its own copy. A write to
``CTRL``, ``STEP`` or ``SLICER`` starts a transfer. While a transfer is in
flight, a write to one of them is held with ``hreadyout`` low until the
transfer has completed.

The snapshot holds θ1, θ2, θ3, θ0, the update count and the dropped count. The
``dsp_clk`` side loads a new snapshot whenever the previous one has been
acknowledged, so a snapshot is at most 30 ns old.

6.3 Resets
----------

Both resets are active low and asynchronous at the pins. Each is synchronized
in its own domain and also into the other domain, where it clears that
domain's end of both crossings. Every flip-flop has a synchronous reset or
none. The minimum reset lengths are given in the next table.

=============  ===================  =========================================
Reset          Minimum length       What it clears
=============  ===================  =========================================
``dsp_rst_n``  64 ``dsp_clk``       data path, framing, angles and f (J = E = I),
                                    counts, delay line, both crossings' ``dsp_clk``
                                    ends
``hresetn``    16 ``hclk``          registers to reset values, both crossings'
                                    ``hclk`` ends, the ``dsp_clk`` configuration
=============  ===================  =========================================

After either reset the register file sends the whole configuration bundle
again. After ``dsp_rst_n`` the ``dsp_clk`` data path stays in reset until it
has loaded that bundle, so the first block after release always runs on the
programmed configuration, including a write that met the reset. The data
path leaves reset within 64 ``dsp_clk`` cycles after both resets are
released. Symbols presented before then are discarded and leave with
``sym_out_valid`` low. ``dsp_rst_n`` reaches the data path and the outputs
within 5 ``dsp_clk`` cycles of the pin falling. The band and the partitions
leave reset at the same edge, two edges after the band applies the resent
bundle, and symbols captured from that edge on are accepted. If that bundle
changes ``BLOCK_LENGTH``, framing discards the symbol captured at that edge
(section 5).

``dsp_rst_n`` alone keeps the registers. ``hresetn`` alone returns the
registers to their reset values with tracking off and keeps the angles and
the data path running. It clears the ``dsp_clk`` copy of the configuration
to the same values at the third ``dsp_clk`` edge after the pin falls, and a
bundle not applied by then is lost. If the reset value of ``BLOCK_LENGTH``
differs from the one in use, the delay line restarts as in section 5.

The slave's front end is released on the first ``hclk`` edge after
``hresetn`` rises, so it captures a transfer in the first cycle. It holds
that data phase with ``hreadyout`` low until the logic behind the port is out
of reset. No transfer completes while the logic behind the port is in reset.

7 Idle power
============

Each partition has one clock gate at its root. The pin registers (symbols,
valid, start, matrix, configuration and reset) and an activity counter stand
on the ungated branch. The gate is open while the synchronized reset is
asserted, while any valid input or matrix broadcast is in flight, during a
configuration change, and for a drain time of 64 cycles after each of these.
The first valid cycle after idle is captured by the ungated pin registers and
opens the gate for the next edge.

The band's ``dsp_clk`` data path has its own root gate with the same rules.
Its capture of ``sym_in_valid``, ``sym_in_start``, ``sb_hold`` and
``sb_clear`` is ungated, and a captured clear opens the gate until the new
matrix has been broadcast. With ``sym_in_valid`` low, standard-cell power is
at most 15% of full load.

8 Floorplan
===========

8.1 Outline
-----------

The outline follows from the cell area and the starting utilization of 52%
in the partitions. The plan's estimate of 27,000 instances at 0.12 um2 gave
partitions of 198 by 33.8 um. The first synthesis gave 44,207 instances and
5,432 um2 of cells counted with their scan flip-flops. The carrier-phase
loop of section 3.11 added the estimation matrix, the fourth-power detector
and the frequency term, and the second RTL freeze synthesizes to 52,261
instances and 6,403 um2 a partition. The third to sixth freezes changed the band
alone (sections 3.8 and 3.10), whose own cells come to 6,328 um2 with scan
at the sixth. The outline was derived again from those areas.

A partition's core area A is its cell area plus the SRAM (234 um2) over
0.52, which is 12,764 um2. The die holds eight partitions, the band b and
ten channels of width c in one column, and must be 1.6 times as tall as it
is wide. With the partition width W close to the die width, this gives
1.6 W^2 − (b + 6.8 c) W − 8 A = 0, which the partition's outline solves with
b = 20 um and c = 4.5 um. The result is rounded up to whole rows of 0.27 um
and sites of 0.054 um, with one row and four sites of margin at the edges.
The band holds the top's own cells at 52% across the partition width, and
the channels between rows are 4.32 um. The outline is listed in the next
table.

=======================================================  =================
Item                                                     Size (um)
=======================================================  =================
Die                                                      288.954 x 473.04
Partition, eight in one column                           269.1 x 48.06
Band, between ``u_partition_3`` and ``u_partition_4``    269.1 x 45.36
West and east channels                                   9.936
Channels between rows and at the ends                    4.32
=======================================================  =================

The partition's outline solves the equation above with the band at its
least height of 20 um, while the band of the sixth freeze needs 45.36 um
for the top's own cells. The die would then be 1.70 times as tall as it is
wide, so the top's floorplan widens the west and east channels toward 1.6,
up to the 10 um that a channel may have, less one M4/M5 pitch (0.048 um),
by which the macro placer may snap a partition toward the east. The die is
136,687 um2 and 1.637 times as tall as it is wide. Solving the
partition's outline with the band's own height would give a partition
about 8 um wider and 1.5 um lower and a die near 1.6 with 4.32 um channels;
that rebuild has not been run. The outline is fixed at RTL freeze.

8.2 Partition placement
-----------------------

The partitions north of the band are placed R0 and those south of it MX, so
every partition's band side faces the band and west stays west. Inside a
partition the data flow from west to east. The input registers and the
estimation lane fill the western third. The SRAM stands at about 40% of the
width, flush with the edge away from the band, and is mirrored (MY) so that
its pins face east, toward the read-data register and the output rotation,
which fill the eastern half. The gradient pins sit on the band side over the
estimation lane, and the matrix, clock and configuration pins near the middle
of that side.

8.3 Top level
-------------

The top places its data port buffers in the west and east channels, the
buffers of ``dsp_clk`` and ``hclk`` just inside the north edge below their
pins, and its own logic in the band. Symbols enter on the west edge in lane order and leave on
the east edge. AHB-Lite, sideband, clocks, resets and scan are on the north
edge. ``sym_in_valid`` and ``sym_in_start`` enter the band at its west end
and fan out along the west channel. The nets of the mirrored partitions
cross over in the west and east channels (about 34 um for each partition).

Partitions route on M2 to M6 and the top on M2 to M7, with M1 left to the
cells' pins and rails. M8 and M9 carry power.
Every fourth M7 track over the block is reserved for the DSP's subcarrier
buses and carries no wire of this block.

9 Timing budgets
================

The top's port budgets are the specification's. The partition budgets are
derived from them and from the band's paths, as listed in the next table.
Every partition port is registered at the pin, so the partition's own share
is one pin-to-register path.

=========================================  ===========  ======================================
Partition ports                            Outside      Derivation
=========================================  ===========  ======================================
``sym_in_data`` in, ``sym_out_data`` out   450 ps       376 ps plus the top's buffer and wire
``sym_in_valid``, ``sym_in_start`` in      500 ps       fan-out along 146 um of the west channel
``gradient_*`` out, ``matrix_*`` in        550 ps       band register and up to 150 um of wire
``config_*``, ``dsp_reset`` in             550 ps       as the matrix
``scan_*`` in mode ``shift``               2,000 ps     20% of the shift period
=========================================  ===========  ======================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps. Every path carries a
5% derate, early and late, and the SRAM, which has a typical view only,
carries 10%. Timing is closed at SS 0.63 V 100 C for setup and hold, and at
FF for hold. Paths between the two clocks, and from the asynchronous reset,
are bounded to one ``dsp_clk`` period (941 ps).

Every data and control input of a level's Liberty view has a 150 ps slew
limit. The view's setup constraints are computed with the input edge at
150 ps and its hold constraints with an ideal edge, so both hold for any
slew up to the limit. The top keeps every partition input within it.

A view's clock-to-output arcs depend on its corner. The fast view, by which
hold is closed at FF, states the early path from the clock pin to each
output, underated, swept over the table's loads with each entry's load, less
the capacitance that the view states on the pin, on the port. The slow and
typical views keep the timing-model writer's arcs: the late path, with the
constraints' 5 fF output load counted into every entry on top of the
table's own, so setup from a partition's outputs is timed with extra delay
(about 33 ps at SS on ``gradient_data[35]``; Integration Notes, section 2).

The port budgets count from the mean clock arrival of a level's
registers. The top's own sign-off and its flow see each partition
through its view and average the band's registers alone; the flat
analysis of the hierarchy averages every register of the die, and its
mean came 3.0 ps earlier at FF in run 042 (336.5 against 339.5 ps), so a
hold path from a top input to a band register has 3 ps less slack flat
than at the top's sign-off. On the same run, the global route's estimate
read the two such paths (``sym_in_valid`` and ``sym_in_start`` into
``band_valid`` and ``band_start``) 17.6 and 10.5 ps slower at FF than the
extracted route did: the router's layer assignment put their nets on M2
and M3, and the estimate read 16.9 fF on the input buffer's output net
where the extracted route reads 13.0 fF. The top's clock-tree and
global-route repairs therefore read every min input delay of a data
input 20 ps smaller (a flow setting, ``PORT_HOLD_MARGIN``), so that they
keep that much more hold slack on the paths from the inputs. Sign-off,
the ECO stage and the hand-off constraints read the budgets as stated.

10 Power and threshold voltages
===============================

At SS 100 C an SLVT inverter leaks about six times an LVT one and forty
times an RVT one, so leakage sets most of the idle power. Synthesis maps the
logic onto LVT, RVT and SLVT cells together, and the flip-flops and clock
buffers are LVT. At most 32% of the cells may be SLVT. After routing, the
top's ECO stage gives the driver of every pin over its slew limit the SLVT
flavour of its cell, which keeps the routed wires, with every output loaded
as in the mode of the larger load (10 fF in ``shift``), as it does for the
clock-tree leaves of section 6.1. It then moves other SLVT
cells whose paths keep setup slack back to LVT until the share is under
30.5%. No cell is moved to RVT in this revision,
and the partition has no such stage.

The idle ratio is the standard-cell power with ``sym_in_valid`` low, AHB-Lite
idle and both clocks running, over the power of the sustained workload, both
at SS. It must not exceed 15%. The root clock gates of section 7 stop every
gated flip-flop and the SRAMs in idle.

The static IR-drop limit of 3% per rail is shared out as 1% in the partition
and 2% at the top, with 3 mW assumed for each SRAM. Partitions carry M1 and
M2 rails, M5 and M6 straps, dense M5 straps over each SRAM's supply stripes,
and supply pins on M6. The band and the channels carry the same lower grid.
Its M5 straps keep a 5.4 um pitch from the die's origin, while the
partitions stand 9.936 um from it, so some straps fall on the track of a
partition's M5 signal pin. After global routing, every top strap within
0.15 um of such a pin's track is cut back to end 0.6 um from the
partition's edge, with the via stacks in the cut part; rails and M6 straps
stay, and each cut strap keeps its other connections
(``flow/grid_pin_access.tcl``).
The top is fed at bump sites on M9 at a 50 um pitch. The sites form one
array centred on the die, with a column every 25 um and a row every 50 um,
and the columns alternate between ``VDD`` and ``VSS``, so each rail has a
16 um bump every 50 um in both directions.

10.1 Top power grid
-------------------

The top's grid on M8 and M9 is sized for the full load at SS. It was
derived from the routed top of the first RTL freeze, which drew 169.1 mW on
the workload, so each rail carried 268.5 mA at 0.63 V: 32.6 mA into each
partition and 7.4 mA into the cells of the band and the channels. The die
of the third freeze has 11 bump columns and 10 rows, so ``VDD`` has 60 bumps
and ``VSS`` 50. The top's share of the static drop
is 2% of 0.63 V, which is 12.6 mV. Resistances are those of the extraction
rules that the static analysis uses, 0.38 ohm/sq on M6, 0.401 ohm/sq on M8
and M9, 8.2 ohm a cut in V6 and V7 and 6.3 ohm a cut in V8.

The static analysis draws each partition's current at one node on each of
its supply pins, at the partition's centre, which is the centre line of the
die. The current therefore crosses M8 from the bump columns to that line.
A ``VSS`` column stands on the centre line, and the nearest ``VDD`` columns
lie 25 um from it on either side, each feeding half of the load. That is
0.35 mA for each micrometre of the partitions' height, and 13.4 mA a bump
for ``VDD`` and 26.9 mA for ``VSS``.

This lateral flow sets M8. The ``VDD`` drop is 0.35 mA/um times 25 um times
the rail's sheet resistance across M8, so the 7 mV given to it allow at most
0.80 ohm/sq, the partitions' M6 pins included. At 0.401 ohm/sq that takes
50% of M8 for each rail, against the 44% drawn. Straps of 0.48 um, the widest whose spacing stays
at 0.04 um, lie 0.04 um apart with the rails alternating and give each rail
44%. Every M6 pin of the partitions, the band and the channels lies under a
strap of its own rail. The grid of the first freeze had one 0.288 um strap a
rail every 5.4 um (5% of M8), whose lateral drop alone came to 25 mV.

M9 takes each bump's current along its column. Straps of 0.98 um at 0.5 um
spacing give each rail a strap every 2.96 um and 33% of M9. They put five or
six straps of the rail under every 16 um bump, which keeps the spreading
from the bump under 1 mV, and a crossing within 1.48 um of every point of a
pin. Every crossing of an M9 strap with an M8 strap of its own rail has two
rows of nine V8 cuts at a 0.114 um pitch. A stack from M6 to M8 stands on
every eighth M7 track (0.512 um apart), two tracks from the reserved ones,
with four V6 and four V7 cuts at a 0.078 um pitch across the 0.288 um pin.
Its M7 pad is 0.032 um by 0.288 um, so M7 carries no strap and no shape on
a reserved track. A stack stands only where its V7 pad lies within the M8
strap above it, which ends with the M9 pattern; at the strap ends a pad
reaching past the strap would leave a sliver of M8 shorter than the kit's
minimum length.

The following table gives the drawn grid and the drop that each part of the
path takes at the worst partition pin.

=====================  ==========================  =====================  =======================  =======  ========
Part                   Drawn                       Resistance             Current                  Budget   Estimate
=====================  ==========================  =====================  =======================  =======  ========
M9, bump to M8         0.98 um, 0.5 um apart       1.21 ohm/sq            26.9 mA a bump           1.0 mV   0.9 mV
M8, column to centre   0.48 um, 0.04 um apart      0.80 ohm/sq with pins  0.35 mA/um over 25 um    7.0 mV   7.0 mV
V8 and M8 to the node  2 x 9 cuts, 0.114 um pitch  0.35 ohm an array      1.8 mA at the nearest    1.3 mV   1.2 mV
Stacks and M6 pin      4 + 4 cuts, every 0.512 um  4.1 ohm a stack        4.1 mA a node            3.3 mV   3.1 mV
Total                                                                                              12.6 mV  12.2 mV
=====================  ==========================  =====================  =======================  =======  ========

The estimate is 1.94% of the supply at the first freeze's load. It draws
every partition's current at one node on the centre line, so it bounds the
drop from above. The later freezes draw more, and their drop is stated in
the README with the run that measured it.

11 Manufacturability rules
==========================

Three rules from the yield review are built in by the flow and reported by a
project script on the routed databases of both levels.

====================================  ============================================
Rule                                  Built in by
====================================  ============================================
Clock trunks on M5 and M6 in          layer limits on the trunk nets, from each
partitions, M6 and M7 at the top      root to the last buffer level
One site of padding on each side of   placement padding on the masters found by a
every cell with six or more signal    query of their LEF signal pins
pins
Every fourth M7 track reserved        routing blockages on those tracks before
                                      any M7 use
====================================  ============================================

A clock trunk is every net from a clock's root to the input of the last
buffer level, that is every tree net that drives no register or clock-gate
clock pin. Its wire is counted on the routed database. A via stack into a
cell pin is not trunk wire. The stack is the column of vias from the pin up
to the trunk layers, with each via's pads on the layers between, the pads
taken lengthened along their layer to that layer's minimum area. Any planar
wire on another layer that these pads do not cover is trunk wire off its
layers and counts at its full length, however short it is and however near
a pin it lies. The rule is met when every trunk net is routed and no trunk
wire lies off M5 and M6 in a partition or off M6 and M7 at the top.

12 Test
=======

Scan is full. Every flip-flop is replaced by the scan flip-flop of the same
drive, which has only an inverted output like the flip-flop it replaces.
Each partition has four chains, and the band has three on ``dsp_clk`` and one
on ``hclk``. No chain crosses a clock domain or a partition boundary, so no
lockup latch is needed. During shift ``scan_enable`` opens every clock gate
through its test enable. No net of the ``scan_enable`` tree drives more
than 24 loads at either level, because nets of 40 to 105 scan flip-flops
arrived at up to 401 ps once routed (runs 037 and 039), over the 320 ps
limit of the cells' Liberty views, although their drivers switched in under
40 ps.

The chains are stitched by location after global placement. The flip-flops
of a domain are split by x into as many strips as the domain has chains, with
equal counts, and each strip is walked in rows of 4.32 um, alternately left
to right and right to left. The two stages of a synchronizer stay adjacent,
first stage then second, so that the first stage drives only the second, and
no chain begins or ends on a synchronizer. The chains are assigned to the
ports as follows.

=================  ==================  ===========  =================================
Level              Ports               Clock        Flip-flops
=================  ==================  ===========  =================================
``xpm_partition``  ``scan_in[3:0]``    ``dsp_clk``  537 or 538 each
``xpm_tracker``    ``scan_in[31:0]``   ``dsp_clk``  the partitions' chains, four each
``xpm_tracker``    ``scan_in[34:32]``  ``dsp_clk``  1,015 or 1,016 each
``xpm_tracker``    ``scan_in[35]``     ``hclk``     254
=================  ==================  ===========  =================================

Because the scan flip-flop has only the inverted output, every stage inverts.
The flip-flop k places down a chain, counting from 1, holds the bit shifted
in from ``scan_in`` inverted k-1 times, and ``scan_out`` gives each bit
inverted as many times as the chain is long. A pattern generator reads the
inversion from the chain lengths that the flow reports.
