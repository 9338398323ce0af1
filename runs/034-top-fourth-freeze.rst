.. ============================================================================
.. 034-top-fourth-freeze.rst  Top on the fourth RTL freeze, to global route
.. ============================================================================

Run 034: top on the fourth RTL freeze, to global route
======================================================

Run 031 (third freeze) missed setup at SS by 65.1 ps on 39 endpoints. Its
sign-off report and a session on its final database with sign-off's SS
parasitics gave two groups:

* 12 endpoints ``u_sine_cosine/cosine[*]`` to
  ``u_matrix_build/beta_real_copy_*`` (-65.1, -53.0 and -50.8 ps for the
  three copies): one 12 x 12 product with its rounding in one cycle,
  855 ps from the launching clock pin to the capture pin, 110 ps of it in
  three fan-out buffers, and 42 ps lost to the clock paths (launch 95 ps
  late against capture, 53 ps given back by reconvergence);
* 27 endpoints ``u_config_receiver.bundle[9]`` to
  ``u_angle_update/delta[0][*]`` (-63.1 ps; ``delta[3]`` -21.3 ps,
  ``delta[1]`` -0.4 ps, ``delta[2]`` met): the step from the configuration
  copy, which stands on the ungated clock, through 62 ps of fan-out buffers
  into the product of the step and the total gradient with its rounding and
  saturation.

The fourth freeze (commit dcc6538) split the first (the parts
x y[11:6] and x y[5:0] registered at edge 16, their sum and rounding at
edge 17, the turn sums rounded into the broadcast register at edge 19)
and gave the angle update a copy of the steps on the band's clock. The
loop stays 21 cycles; the bench passed 15 of 15 unchanged.

Why the global route's repair did not hold
------------------------------------------

Run 031's global-route stage had ended its repair at +2.2 ps on its own
estimate. Its routed database, before the ECO, read on the same session
with ``scan_enable`` at 0:

=========================================  ===========  ===========
Parasitics                                 Worst, ps    TNS, ps
=========================================  ===========  ===========
placement estimate                         -107.5       -3,467.3
global route stored in the database        -96.9        -3,720.2
extracted (the ECO's start)                -85.4        -2,747.2
=========================================  ===========  ===========

So the estimates are not optimistic on the routed database; the loss came
inside the global-route stage, after its repair: the repaired cells were
legalized (2,843 cells, up to 23.3 um) and their nets routed again, and
nothing timed the result. The stage now repeats the repair on the routes
that the first round left (``GRT_ROUNDS`` = 2 at the top). In this run:

=========================================  ===========
Step of the global-route stage              Worst, ps
=========================================  ===========
first repair, on its estimate              +19.2
after legalizing and routing again         -63.5
second repair, on its estimate             +16.2
after legalizing and routing again         -53.0
=========================================  ===========

Each round loses some 70 ps on its way back to legal cells and routes, and
the second round gained 10.5 ps over the first. The partition keeps one
round; its global route with the changed script, rebuilt in a scratch
folder at 8 threads, gave run 028's database byte for byte.

Scan-enable slew
----------------

Run 031's final database read 332.5 ps at SS on scan-enable pins of
``u_sine_cosine``. The worst net has 61 SE loads in a 12 x 32 um cluster,
13.6 fF of wire and 49 to 64 fF of pins, driven by a BUFx24 whose output
slew is 36.7 ps: the slew is made in the wire. On run 031's routed
database the three worst SE pins read 202 ps on the placement estimate and
272 to 307 ps extracted; with the signal wires' resistance raised by half
the estimate read 282 to 286 ps, by 2.0 times 363 to 370 ps. The ECO's
slew repair now estimates the nets it makes with the resistance raised by
half and keeps 20% of the limit (commit 0ae046c; not yet run).

Stages
------

8 threads at every stage, flow of commit 96b2be2.

=========================  ===============  ====================================
Stage                      Time             Result
=========================  ===============  ====================================
Synthesis                                   52,348 instances, 6,286.9 um2
Floorplan                                   die 288.954 x 474.66 um, band
                                            46.98 um
Placement                                   -19.5 ps at SS (ideal clocks):
                                            ``u_gradient_reduction/``
                                            ``total_gradient`` to
                                            ``u_angle_update/delta`` alone
Clock trees                2,887 s          repair +20.1 ps, 0 endpoints under
                                            the 20 ps margin
Global route               937 s            no overflow; -53.0 ps, TNS
                                            -1,754.8 ps: 53 endpoints
                                            ``u_angle_update/step_local`` to
                                            ``delta``, 4 ``delta`` to
                                            ``angle_sum`` (-4.4 ps); no path
                                            of the matrix build within 30 ps
Detailed route             stopped          after 112 minutes, 223
                                            violations after the 14th
                                            iteration (run 031: 0 violations
                                            in 2,980 s), when the fifth
                                            freeze replaced this one
=========================  ===============  ====================================

The matrix build's split worked: none of its paths is among the misses.
The step copy removed the fan-out buffers and the ungated clock from the
delta paths, but the product of the step and the total gradient with its
rounding and saturation still misses by 53 ps, now from the step copy and
from ``total_gradient`` alike, so the cause is the cycle's logic. The
fifth freeze (run 035) moves the product one edge earlier as two exact
products of the north and south sums.

The detailed route was slower than run 031's; the fifth freeze's clock
trees and global route (run 035, 6 threads) ran beside it for its last 100
minutes, and why it converged slowly was not established.
