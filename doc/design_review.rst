.. ============================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ============================================================================

====================
Design Review Record
====================

1 Scope
=======

The plan was reviewed before design work by reading only the requirements
and the plan. Each finding below was worked through a concrete case and holds
against the plan and the kit. The specification carries every fix. The last
column names the testbench run (``+test=NAME``) or the flow run that covers
the case.

2 Findings on the first plan
============================

The findings of the first review are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A partition is idle with its root gate closed. The first valid cycle
       of a burst is captured only after its pin register, so gated pin
       registers miss the first 16 symbols and the block start at every wake.
       A matrix broadcast to an idle partition is lost the same way.
     - high
     - Pin registers for symbols, valid, start, matrix, configuration and
       reset, and the activity counter, stand on the ungated branch. The
       band's capture of valid and start is ungated.
     - ``idle_gaps``
   * - DR-2
     - Reset with ``sym_in_valid`` low opens no gate, so gated flops keep
       their power-up values and J is not I after release.
     - high
     - The synchronized reset, from an ungated pin register, is ORed into
       every root gate enable.
     - ``resets``, ``reset_random``, gate-level runs from random starts
   * - DR-3
     - A ``CLEAR`` that self-clears within one ``hclk`` cycle is missed by
       the ``dsp_clk`` side in a third of phases, and ``ANGLE1`` to
       ``ANGLE3`` read in three transfers can come from two updates.
     - high
     - Four-phase handshakes with shadow registers. ``CLEAR`` crosses as a
       toggle. Configuration writes wait while a transfer is in flight. The
       angles cross as one snapshot.
     - ``crossing``, ``registers``
   * - DR-4
     - A write in the first cycle after ``hresetn`` is lost while the slave
       is still held by its synchronized reset, yet ``hreadyout`` is high.
     - medium
     - The front end is released on the first ``hclk`` edge and holds the
       data phase with ``hreadyout`` low until the register file is out of
       reset.
     - ``resets``
   * - DR-5
     - ``dsp_rst_n`` alone restarts the data path on default configuration,
       and the resent configuration arrives 8 to 11 cycles later depending
       on phase.
     - medium
     - The ``dsp_clk`` copy of the configuration survives ``dsp_rst_n``.
       The data path stays in reset until the resent bundle is loaded.
     - ``resets``
   * - DR-6
     - The band's and channels' M1 and M2 rails have no path to the M8 and
       M9 grid, since M7 carries no power.
     - medium
     - The band and channels carry the partitions' M5 and M6 straps, joined
       to M8 by stacked vias whose M7 pads avoid the reserved tracks.
     - top grid and IR sign-off, placement supply check (run 026: the
       grid is in one piece, but the drop is 4.44% against 2%, so this
       stays open)
   * - DR-7
     - Mirrored partitions reverse the order of their west and east pins,
       so straight wiring puts the south lanes out of order at the top pins.
     - medium
     - The nets cross over in the west and east channels and the top's pins
       stay in lane order.
     - floorplan check, every bit-exact run
   * - DR-8
     - The SRAM Liberty charges 1.345 pJ on every clock edge, so sign-off
       would count 8.7 mW per SRAM against the specified 3 mW.
     - high
     - Sign-off reads a run-time copy of the SRAM Liberty without internal
       power, made by a committed script.
     - power and IR sign-off of the partition (run 024: 3.16 mW per SRAM,
       0.59% drop)
   * - DR-9
     - ``sym_in_valid`` and ``sym_in_start`` fan out along 146 um of the west
       channel and need 105 ps, more than a 0.45 ns partition budget leaves.
     - medium
     - Those two partition inputs get a 0.50 ns budget.
     - partition and top timing, flat timing (run 026: 70.1 ps of setup
       slack from ``sym_in_start`` to the farthest partition at SS)

3 Findings on the revised plan
==============================

A second reading of the plan found the cases in the next table. The
specification settles each one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-10
     - The slicer works before carrier-phase recovery. A common carrier
       phase, which a matrix of determinant 1 cannot remove, makes the
       decision-directed error drive the polarizations apart.
     - high
     - The estimation lanes rotate by E = R0(θ0) J, with θ0 from a
       fourth-power phase detector and a frequency term, and R1 moves next
       to the input (specification, sections 3.1, 3.6, 3.8 and 3.11).
     - ``model/carrier_phase.py`` (every 15 degrees of common phase, each
       constellation, 0.5 MHz and phase noise, B = 16 and 4); the
       ``workload`` case carries a carrier phase; run 027
   * - DR-11
     - A configuration write that meets ``dsp_rst_n`` is cleared from the
       crossing, and the data path then runs on the older configuration.
     - high
     - The register file resends the whole bundle after every reset, and the
       data path stays in reset until it has loaded it.
     - ``resets``, ``reset_random``
   * - DR-12
     - ``sb_clear`` while the band's root gate is closed is lost.
     - medium
     - ``sb_clear`` and ``sb_hold`` are captured ungated, and a captured
       clear opens the gate until the new matrix has been broadcast.
     - ``idle_gaps``
   * - DR-13
     - Every write of ``CTRL`` carries ``BLOCK_LENGTH``, so a write of
       ``ENABLE`` or ``CLEAR`` could restart the delay line and drop symbols.
     - medium
     - Only a changed ``BLOCK_LENGTH`` restarts the delay line.
     - ``crossing``
   * - DR-14
     - An abandoned ``ANGLE1`` to ``ANGLE3`` sequence freezes later reads.
     - medium
     - Every read of ``ANGLE1`` takes the latest snapshot, and ``ANGLE2``
       and ``ANGLE3`` return the copies it made.
     - ``registers``

4 Findings on the carrier-phase change
======================================

The change that settles DR-10 was reviewed by reading only the
requirements, the specification and the change. The findings are listed in
the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - 64-QAM, θ2 = θ3 = 0, no common phase, 0.5 rad between the
       polarizations. The decisions drive θ1 alone and hold it near 30
       degrees (31.0 at 26 dB), and the fourth-power θ0 cannot see a phase
       of opposite sign on the two rows.
     - high
     - g1 gains the fourth-power difference floor((hX − hY) / 256).
     - ``model/carrier_phase.py`` sweeps the phase between the
       polarizations every 30 degrees; without the term the model locked
       at 30 degrees from 28.6, 40 and 150 degrees (run 027)
   * - DR-16
     - K grows with EST_LANES and the fourth power of the amplitude. With
       EST_LANES = 2 or an amplitude 18% high, 16-QAM and 64-QAM at B = 16
       exceed the stability limit.
     - medium
     - The specification states that μ0 halves with EST_LANES = 2 and that
       the programming assumes the amplitude within about 15%.
     - specification, section 3.11; EST_LANES is 1
   * - DR-17
     - ``sb_hold``, ``ENABLE`` low or dropped blocks freeze θ0 while the
       carrier moves 0.17 degrees a cycle at 0.5 MHz, beyond the 64-QAM
       margin after about 47 cycles.
     - medium
     - Kept as the specified meaning of a hold. The specification states
       the pause after which θ0 re-acquires by the fourth-power detector.
     - specification, section 3.11; ``sideband``
   * - DR-18
     - f counts codes per update and survives a change of
       ``BLOCK_LENGTH``. From B = 16 to B = 4 at 0.5 MHz, θ0 then turns as
       for 2.0 MHz and the residual phase peaks at 27 degrees on QPSK.
     - medium
     - A change of ``BLOCK_LENGTH`` that reaches the ``dsp_clk`` side
       clears f.
     - model and bench, ``crossing``
   * - DR-19
     - The change adds about 160 flops and 290 um2 of detector logic per
       partition, about 7.6% of the cell area, against the outline fixed at
       RTL freeze.
     - medium
     - The outline is derived again from the new synthesis at RTL freeze.
     - specification, section 8.1
   * - DR-20
     - The pull-in bound took the detector's peak as K π/8 instead of K/4
       (0.80 MHz, not 1.25, for QPSK). The damping was stated as 0.7, where
       a phase step overshoots 25 to 70%, and the phase-noise figure at
       B = 4 was low.
     - low
     - Figures corrected in the specification.
     - specification, section 3.11
   * - DR-21
     - The snapshot sentence of the interface listed only θ1 to θ3, and
       neither reset table said whether ``dsp_rst_n`` clears f.
     - low
     - Both documents corrected.
     - ``registers``, ``resets``

The review found sound: the build of a, b, p, q, u and v against R2 R3 R1
and e^(−jθ0/2) J within 2.2 LSB over 2,000 angle sets, the Y row of E, the
five sine and cosine evaluations, the widths of m, n, h, g0 and their sums
(g0 within ±201,817), the detector's sign and gain against the stated
formula within 1%, K, D and the stability limits, the register map and
crossing widths, and the unchanged 21-cycle loop. It did not check the
timing of the sums θ1 ± θ0 ahead of the sine table at edge 13, nor the band's
added area.
