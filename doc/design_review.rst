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
     - Open. The estimation lane needs a common-phase estimate removed
       before slicing and restored on the decision. The workload carries no
       carrier phase, so the bench does not show the fault.
     - ``model/carrier_phase.py`` fails as expected: with 45 degrees of
       common phase the phase between the polarizations runs from 80.6 to
       178.7 degrees, and without it from 1.0 to -0.1 degrees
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
