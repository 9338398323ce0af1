.. ============================================================================
.. 006-partition-global-route.rst  Partition global route and layer assignment
.. ============================================================================

Run 006: partition global route, layer assignment by resistance
===============================================================

The second build of run 005 was routed globally on M2 to M6, with the clock
trunks held to M5 and M6, and repaired on global-route parasitics. The
route had no overflow, but it left 93% of the wire on M2 to M4:

.. code-block:: text

   Layer    Wire length  Percentage
   M2      85984.50um    41%
   M3      69377.55um    33%
   M4      39000.54um    19%
   M5       3481.56um     1%
   M6       7114.17um     3%

The coefficient broadcast into the rotations' products runs on M2 over
most of its length. After repair the worst paths ran from the coefficient
registers through a 35-load buffer into a NAND2 whose input arrived 101 ps
after its driver switched:

.. code-block:: text

   Startpoint: u_output_coefficients.matrix_out[32]$_SDFFE_PP0P_
   Endpoint: g_output[1].u_rotation/br_yr[18]$_DFF_P_
    35   46.7   59.0   43.1  508.3 v g_output[1].u_rotation/place11356/Y (BUFx8_ASAP7_75t_L)
     2    1.7   59.2  101.6  609.9 ^ g_output[1].u_rotation/_16730_/Y (NAND2x2_ASAP7_75t_SL)
                                -19.0   slack (VIOLATED)

The same clock-tree database was routed twice more without repair, once as
before and once with ``global_route -resistance_aware``, which assigns
timing-critical nets to the lower-resistance upper layers. Paths from
``scan_enable`` were left out of both figures, since its tree from
placement dominates an unrepaired route.

==========================  ===========  ================
Figure before repair (SS)   As before    Resistance-aware
==========================  ===========  ================
WNS (ps)                    -137.9       -35.2
TNS (ps)                    -18,822.6    -2,682.1
Wire on M5 and M6           4%           18%
==========================  ===========  ================

``flow/global_route.tcl`` now routes resistance-aware, in the first route
and in both incremental routes after repair. On a later placement of the
same RTL (49,549 instances, +0.3 ps with ideal clocks) the clock tree
stage ended at -9.5 ps, and the global route stage as follows, at SS on
global-route parasitics:

.. code-block:: text

   M5              271719         19867            7.31%             0 /  0 /  0
   M6              179196         43899           24.50%             0 /  0 /  0
   Total          1389635        352186           25.34%             0 /  0 /  0
   wns_slow_ps                        -9.3
   tns_slow_ps                       -40.4
   hold_slow_ps                       36.9
   hold_fast_ps                       11.4

The following table compares the two repaired routes.

==========================  ===========  ================
Figure after repair         Run 005      Resistance-aware
==========================  ===========  ================
WNS at SS (ps)              -19.0        -9.3
TNS at SS (ps)              -198.1       -40.4
Hold at SS / FF (ps)        +30.2/+10.1  +36.9/+11.4
Overflow                    0            0
Stage time (min)            20.3         9.0
==========================  ===========  ================

The two repaired routes start from different placements, so only the
unrepaired pair above compares the router setting alone.
