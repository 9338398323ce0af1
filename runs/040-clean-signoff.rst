.. ============================================================================
.. 040-clean-signoff.rst  make signoff from a fresh clone, uninterrupted
.. ============================================================================

Run 040: one uninterrupted make signoff from an empty build
===========================================================

Run 040 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit e2d482e with an empty ``build/``, run once from start to end
without a stop or a correction: 4 h 25 min of wall time (02:24 to 06:49),
21.1 GB of peak memory. It rebuilt both levels to GDS, ran the sign-off
command on both with ``--record`` and the project's checks, and its
summary line reads ``MAKE SIGNOFF FAIL: checks xpm_tracker``: the top is
SIGNOFF OPEN (not PASS) and two project checks fail.

What changed since run 039
--------------------------

- Top clock tree (``flow/clock_tree_tracker.tcl``): the band tree's upper
  levels span the band, a BUFx12 there driving two to four buffers over
  77 to 109 um of net. Run 039's extracted layout read 60.6 and 60.1 ps
  at SS at two of the next level's inputs. Every tree buffer whose loads
  include a buffer that itself feeds buffers is now a BUFx24 (17 of
  them); the last level above the leaves keeps its BUFx12. Tried first on
  run 039's extracted layout with the clock-slew check's own case file:
  the worst pin read 58.1 ps at SS this way, and 63.4 ps when every level
  was upsized (the larger inputs of the last level loaded the long nets).
- Power grid (``flow/pdn_tracker.tcl``): no M6-M8 stack stands where its
  V7 pad would reach past the end of its M8 strap (50 stacks at the strap
  ends). Run 039 drew the strap ends out over those pads on the routed
  database; that patch (``flow/grid_edge.tcl``) is gone. On run 039's
  floorplan the new grid stage leaves no strap for the patch to extend.
- ``make signoff`` runs the partition's sign-off beside the top's back
  end and the checks beside the top's sign-off.

Stages and times
----------------

The partition repeated run 039: the same synthesis, the same final
netlist byte for byte, and the same sign-off figures. The top's synthesis
is byte for byte that of run 039; its placement differs from the power
grid on.

==========================  ==========================================
Step                        Wall time
==========================  ==========================================
partition, all stages       02:24 to 03:13 (CTS 552 s, global route
                            633 s, detailed route 1,010 s)
partition sign-off          beside the top, SIGNOFF PASS
top synthesis to placement  03:13 to 03:42
top clock tree              2,672 s
top global route            841 s
top detailed route          2,767 s (12 threads), 0 violations
top ECO                     192 s; swaps alone, 1,839 SLVT cells to
                            LVT, no cell added, no new route
top finish and GDS          227 s, done at 05:34
top sign-off                2,848 s (DRC the longest), beside the checks
==========================  ==========================================

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS xpm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.3669e+05 (at most 1.0933e+05) [open: ...]
   SIGNOFF OPEN xpm_tracker (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

=========================  =====================  =====================
Figure                     xpm_partition          xpm_tracker
=========================  =====================  =====================
Setup at SS, TT, FF        +14.9, +202.1, +242.1  +1.2, +189.6, +256.1
Hold at FF                 +0.8 ps                +4.2 ps
Setup in mode shift, SS                           +115.3 ps
Power                      26.76 mW               223.2 mW
Static IR drop             0.39%                  1.89% VDD (11.9 mV)
Placed instances           61,418                 55,064
Cell area                  7,204.7 um2            6,857.9 um2
Wire                       231,378 um             492,133 um
DRC                        0                      0 (279 of 1,392 windows)
Clock-pin slew, TT         21.3 ps                45.7 ps
=========================  =====================  =====================

The top's worst setup path at SS runs inside the matrix build,
``u_matrix_build/sine1_late[1]`` to ``sine_alpha_imaginary[21]``, at
+1.2 ps (run 039: +10.3 ps on the same kind of path). The ECO's setup
round read the same +1.3 ps before its Vt recovery.

Project checks
--------------

.. code-block:: text

   CLOCK SLEW PASS
   clock_slew: xpm_tracker func ss worst 58.6 ps (at most 60) at clkbuf_3_5_0_band_clk/A
   clock_slew: xpm_partition func ss worst 58.8 ps (at most 60) at clkbuf_leaf_6_dsp_clk_regs/A
   FLAT TIMING func ss PASS
   FAIL hold slack -2.7 ps
   FLAT TIMING func ff FAIL (1)
   FLAT TIMING shift ss PASS
   FLAT TIMING shift ff PASS
   RULE xpm_partition clock trunks on M5-M6: 39 trunk nets, 0 unrouted, 132.5 um off the layers, 14.4 um in via stacks NOT MET
   RULE xpm_tracker clock trunks on M6-M7: 110 trunk nets, 0 unrouted, 423.8 um off the layers, 34.2 um in via stacks NOT MET
   VT SHARE PASS      (SLVT 26.5% partition, 29.8% top)
   FOUR STATE PASS
   SCAN SHIFT PASS
   IDLE RATIO PASS    (12.04%: 24.312 mW idle over 201.892 mW)

The clock-tree slew now passes at every corner and mode at both levels
(top 58.6 ps at SS, 54.7 ps at TT, 53.7 ps at FF; run 039 missed by
0.6 ps at SS). Flat timing passes setup at SS (boundary +70.9 ps) and
mode shift, and misses hold at FF by 2.7 ps.

Flat hold at FF
---------------

The five worst hold paths at FF all start at ``u_partition_4``'s
``gradient_data`` registers and end at ``u_gradient_reduction``'s
``received_data`` registers in the band (-2.7 to -1.8 ps). Each is a
flip-flop and an inverter inside the partition. Read in the flat netlist,
``u_partition_4``'s register is clocked at 333.8 ps and the band's at
383.3 ps. The partition's own tree takes 140.6 ps of that, and the
partition's clock pin to its output takes 182.2 ps in all. The partition's
fast Liberty view states 202.0 ps for the same arc (from ``dsp_clk`` to
``gradient_data[35]``). So the top's sign-off, and the ECO's hold repair
before it, timed the path with the view and read +17.0 ps, where the flat
analysis reads -2.7 ps. Run 039 passed this check at +0.7 ps; its flat
report clocked the same two registers at 334.0 and 376.3 ps at FF, so run
040's band register is clocked 7.0 ps later against the partition's. The
band tree's upper levels changed to BUFx24, and the padding that balances
the band against the partitions is set at SS by the clock-tree stage, so
the balance at FF moved. The view's excess is not yet explained:

- The view writer applies no derate: a fast view written from run 040's
  partition with every derate at 2.0 has the same arcs to the last digit,
  so its 212.8 ps at the pin's 3.1 fF is an underated figure, which the
  top's early derate of 0.95 makes 202.0 ps; the netlist's early path is
  182.2 ps with that derate, 182.2 / 0.95 = 191.8 ps without it.
- In the view-writing session itself (fast corner, the partition's
  extraction, no derate, the SDC's 5 fF on the port), the STA reads
  208.6 ps on the late path (rising output) and 199.2 ps on the early one
  (falling output) from ``dsp_clk`` to ``gradient_data[35]``; the written
  view states about 219 and 217 ps at that load, 10 to 18 ps more.
- The flat check reads both extractions of the boundary net: it
  annotates ``u_partition_4/gradient_data[35]`` with 1.72 fF of wire,
  where the partition's SPEF gives that port net 0.72 fF and the top's
  its outer part 1.23 fF, coupling included.

The views are therefore optimistic for hold on this output by up to
about 20 ps, and the top, timed with them, could not see the miss. The
clock port's slew is not the cause: the arcs are characterized at 0 ps
there (a view written with 0 ps set on every input has the same arcs; with
30 ps on ``dsp_clk`` they grow by 6 ps). Not yet tried: the port's own
capacitance, which the view lists on the pin (1.29 fF) and which may also
sit in the arc, and the SDC's 5 fF load on every output while the arcs
are swept. The fix belongs in the views; the top is
then rebuilt from its clock tree. Neither was done in this run. The item
is listed in ``signoff/pending``.

A first reading after the run, committed in 66e2429, took the flat check
for the cause: it compared the flat net's 1.72 fF with a partition-alone
load that included the SDC's 5 fF port load. The SPEF files show the sum
above, so that reading was wrong and is withdrawn here.

Not done in this run
--------------------

- The die-area goal stays open (``signoff/pending``).
- The clock-trunk rule is not met at either level (``signoff/pending``).
- Flat hold at FF, above.
