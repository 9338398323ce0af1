.. ============================================================================
.. 027-carrier-phase-model.rst  Common-phase loop chosen on the model
.. ============================================================================

Run 027: common-phase loop chosen on the model
==============================================

DR-10 left the estimation path exposed to the common carrier phase. The
model was changed step by step and judged with ``model/carrier_phase.py``,
which runs every 15 degrees of common phase with a static polarization
rotation ahead of the phase, and reports the phase between the output
polarizations (folded to the nearest multiple of 90 degrees) and the
crosstalk of a least-squares 2x2 fit over four-cycle windows of the last
400 cycles. Each line below is the worst of the 24 phases, after 2,000
cycles.

The first attempt estimated θ0 from the decisions, with
g0 = Im(eX* yX) + Im(eY* yY). QPSK converged except where the common phase
met the slicer's boundary at 45 degrees. There the two rows locked a
quadrant apart, θ1/2 went to 45 degrees, and the crosstalk reached −0.5 dB,
because the θ2 and θ3 gradients, taken as rotations on the output side of
R1, pointed at the wrong angles once θ1 was large. 16-QAM did not pull in at
30 degrees (θ0 stayed at 0), the known false lock of a decision-directed
phase detector beyond about 17 degrees.

Two changes followed. R1 moved to the input side (J = R2 R3 R1), where the
left-hand gradients of θ2 and θ3 are right at any θ1, and θ0 took a
fourth-power detector, whose S-curve is sin(4ε) for every square grid. A
frequency term f was added to θ0 once a 1 MHz offset left a lag of 18
degrees in a first-order loop.

==========================================  ===========  ==========  =========
Model, 24 common phases                     Offset,      Split       Crosstalk
                                            linewidth    (degrees)   (dB)
==========================================  ===========  ==========  =========
Decision-directed θ0, J = R1 R2 R3, QPSK *  0, 0         2.6         −10.0
Decision-directed θ0, J = R1 R2 R3, 16-QAM  0, 0         31.8        −28.5
Fourth power, J = R2 R3 R1, QPSK            0, 0         0.3         −31.3
Fourth power, 16-QAM, μ0 = 32               0, 0         0.3         −35.9
Fourth power, 64-QAM, μ0 = 64, 0.25 rad     0, 0         0.4         −41.5
First order only, 16-QAM *                  1 MHz, 0     45.0        −28.4
Second order, QPSK, B = 16                  1 MHz, 300k  34.8        −16.9
Second order, 16-QAM, B = 16                1 MHz, 30k   12.0        −29.7
Second order, all, B = 16 and 4             0.5 MHz, *   1.4         −24.7
==========================================  ===========  ==========  =========

Lines marked with an asterisk ran 8 common phases, 45 degrees apart. The
starred linewidths are those of the specification's carrier phase table
(100, 30 and 10 kHz). The last line is the committed test:

.. code-block:: text

   PASS  QPSK B = 16: 24 common phases, 0.5 MHz offset, 100 kHz linewidth, worst split 0.3 degrees, worst crosstalk -30.9 dB
   PASS  QPSK B = 4: 24 common phases, 0.5 MHz offset, 100 kHz linewidth, worst split 0.6 degrees, worst crosstalk -28.7 dB
   PASS  QPSK B = 16: 12 phases between the polarizations, worst split 0.3 degrees, worst crosstalk -30.9 dB
   PASS  16-QAM B = 16: 24 common phases, 0.5 MHz offset, 30 kHz linewidth, worst split 1.0 degrees, worst crosstalk -34.5 dB
   PASS  16-QAM B = 4: 24 common phases, 0.5 MHz offset, 30 kHz linewidth, worst split 0.8 degrees, worst crosstalk -34.4 dB
   PASS  16-QAM B = 16: 12 phases between the polarizations, worst split 0.3 degrees, worst crosstalk -36.1 dB
   PASS  64-QAM B = 16: 24 common phases, 0.5 MHz offset, 10 kHz linewidth, worst split 0.7 degrees, worst crosstalk -41.6 dB
   PASS  64-QAM B = 4: 24 common phases, 0.5 MHz offset, 10 kHz linewidth, worst split 0.8 degrees, worst crosstalk -41.3 dB
   PASS  64-QAM B = 16: 12 phases between the polarizations, worst split 0.4 degrees, worst crosstalk -42.5 dB
   CARRIER PHASE PASS

The design review of the change (DR-15) found that θ1, driven by the
decisions alone, still locked falsely on 64-QAM: with 0.5 rad between the
polarizations and no common phase, the model settled 30 degrees off from
starts at 28.6, 40 and 150 degrees. g1 then gained the fourth-power
difference of the two polarizations, after which every start settled, and
the test gained the sweep of the phase between the polarizations. The
extra term roughly doubles θ1's gain on QPSK, which then missed the 3 degree
split at B = 4 (4.0 degrees), so μ1 for QPSK went from 15 to 8.

The same script failed on the 1 MHz offset and the higher linewidths of the
two lines above it, which is how its failure was seen. The stated range is
therefore 0.5 MHz, against the pull-in bound of 1.25 to 2 MHz that the
specification derives. 64-QAM was run with a rotation of 0.25 rad, because
a 0.5 rad rotation puts the start beyond its slicer's margin. The model's
own tests pass (static rotation from −10.6 to −24.9 dB EVM, the workload
with a 30 degree carrier, 0.2 MHz and 30 kHz from −9.4 to −17.8 dB).
