.. ============================================================================
.. est-lanes-sizing.rst  Cell counts and the choice of EST_LANES
.. ============================================================================

Cell counts and the choice of EST_LANES
=======================================

The partition was synthesized by the project's flow (``flow/synth.tcl``,
SS libraries, LVT, RVT and SLVT) at both accepted values of ``EST_LANES``.
The RTL is that of commit 14016a0. The ``EST_LANES = 2`` run used a scratch
copy of the RTL with only the package value changed, in
``build/sizing/est2``. The counts are listed in the next table.

==================  ===========  ===========  ======  ===========
Level               EST_LANES    Instances    Flops   Cell area
==================  ===========  ===========  ======  ===========
partition           1            44,207       1,829   5,299 um2
partition           2            62,346       2,389   7,453 um2
top's own logic     n/a          25,849       1,854   3,227 um2
==================  ===========  ===========  ======  ===========

The first synthesis of the partition (before the gradient was rewritten
around the decision levels) gave 50,866 instances and 6,132 um2, and the
first one of the top 25,660 instances.

``EST_LANES`` is set to 1, the value nearest the estimate of 27,000
instances. The design is still far off the estimate. A partition is 44,207
instances, 64% over, and the top's own logic 25,849, 52% over 17,000. The
whole block synthesizes to 8 x 44,207 + 25,849 = 379,505 instances against
about 233,000. Three rotations of 16 products each make up about 78% of the
partition's cell area, and the matrix build (12 multipliers) and the sine
and cosine make up two thirds of the top's. Nothing was padded or cut to
meet the estimate. Both levels stay within the sign-off size bar of 1.5
times the locked planned cells (81,000 and 51,000).
