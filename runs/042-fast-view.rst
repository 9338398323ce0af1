.. ============================================================================
.. 042-fast-view.rst  Fast views from the early paths; the top from its tree
.. ============================================================================

Run 042: fast views from the early paths, the top rebuilt from its tree
=======================================================================

Run 040 missed flat hold at FF by 2.7 ps on five paths from
``u_partition_4``'s gradient registers into the band, where the top,
timed with the partition's fast view, read +17.0 ps
(runs/040-clean-signoff.rst). Run 042 finds the cause in the view writer,
fixes the fast views (commit 24dbf2e) and rebuilds the top on them from
its clock tree.

Diagnosis
---------

In the session that writes the partition's fast view (run 040's routed
partition, fast corner, its extraction, every derate at 1.0), the STA was
asked for the early and late arrival at ``gradient_data[35]`` with the
port's load set before the parasitics were read again:

.. code-block:: text

   load 0:     min/fall 186.54 (driver INVx1 sees 1.08 fF)
   load 2.88:  min/fall 193.84 (3.96 fF)
   load 5:     min/fall 198.64 (6.08 fF), max/rise 208.58
   load 11.52: min/fall 213.20 (12.60 fF)

- OpenSTA keeps its reduction of an extracted net when a port's load
  changes. Without reading the parasitics again, loads of 0 to 5 fF all
  gave the delays of the SDC's 5 fF (the driver's pi model stayed at
  C1 = 5.88 fF). The earlier reading of 199.2 ps "at 5 fF" was that.
- OpenSTA counts an output pin's own capacitance into the net's load (a
  two-cell test: the driver saw 51 fF, its 50 fF output capacitance and
  the 1 fF load).
- The view that ``write_timing_model`` wrote states one arc an output, from
  the late path, with the SDC's 5 fF counted into every entry on top of
  the table's own load: 213.9 ps (rise) and 212.8 ps (fall) at the 3.1 fF
  that the top puts on the pin, 1.29 fF of it the view's pin capacitance.
  The netlist's early path with the top's 1.8 fF outside the pin reads
  about 191.1 ps; the flat analysis of run 040 read 182.2 ps with the
  early derate of 0.95, 191.8 ps underated.

So the fast view was about 21 ps optimistic for hold on this output, and
the top's hold repair, which times the partitions by their views, left
the paths at +17.0 ps by its reading and -2.7 ps in truth.

Fix
---

``flow/view_outputs.tcl`` (commit 24dbf2e), called by ``flow/abstract.tcl``
for the fast view and by ``flow/handoff_abstract.tcl`` for the top's fast
hand-off view, replaces each clock-to-output table of the fast view: for
each index of the table it sets, on every output port, the index less the
pin's stated capacitance, reads the parasitics again, and takes the early
(min) arrival from the clock's edge, underated (the top derates the view's
arcs as any cell's). Entries whose index lies below the pin capacitance are
extrapolated along the line through the entries at no load and at the next
index. It stops on an arc of another type or clock, an output with no
early path from a register of its clock, or a table it cannot read; a view
with a ``falling_edge`` arc made it stop. The slow and typical views are
unchanged (byte for byte those of run 040): their late arcs, with the
5 fF counted in, are pessimistic for setup (about 374 ps at SS on
``gradient_data[35]`` at 3.0 fF, where the partition's late path reads
341.3 ps). The partition's fast view now states 191.15 ps (rise) and
191.56 ps (fall) at 3.1 fF. Writing it takes 3 min 9 s (eight readings of
the parasitics).

The top's floorplan stamp now hashes only the views that the floorplan
reads (the partition's LEF and slow view), so a change of the fast view
redoes the top from its clock tree, the first stage that reads it.

Stages and times
----------------

``make signoff SIGNOFF_FLAGS=--record`` on a clone of commit 24dbf2e, with
a copy of run 040's build folder, from 08:12 to 11:27 (3 h 15 min). By
their stamps, the partition's stages through GDS were kept (run 040's,
which repeated run 039's byte for byte), its views were written again
(LEF, slow and typical byte for byte run 040's, fast new), and the top
was redone from its floorplan, whose database came out byte for byte run
040's, so its grid and placement stages were kept and the top was built
again from its clock tree.

==========================  ==========================================
Step                        Wall time
==========================  ==========================================
partition views             08:13 to 08:18 (the fast view 3 min)
partition sign-off          beside the top, SIGNOFF PASS
top clock tree              2,932 s; hold repair at 579 endpoints with
                            794 buffers (run 040: 489 and 704)
top global route            997 s
top detailed route          2,781 s (12 threads), 0 violations
top ECO                     161 s; swaps alone: 5 cells to SLVT for
                            setup, 1,783 SLVT cells to LVT, no cell
                            added, no new route
top finish and GDS          212 s, done at 10:17
top sign-off                2,671 s (10:17 to 11:02), beside the
                            checks, which ended at 11:26
==========================  ==========================================

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS xpm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN xpm_tracker (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

=========================  =====================  =====================
Figure                     xpm_partition          xpm_tracker
=========================  =====================  =====================
Setup at SS, TT, FF        +14.9, +202.1, +242.1  +10.9, +188.3, +255.4
Hold at FF                 +0.8 ps                +2.5 ps
Setup in mode shift, SS                           +114.9 ps
Power                      26.76 mW               223.2 mW
Static IR drop             0.39%                  1.89% VDD, 1.24% VSS
Placed instances           61,418                 55,225
Cell area                  7,204.7 um2            6,869.5 um2
Wire                       231,378 um             492,001 um
DRC                        0                      0
Clock skew                                        62.5 ps
=========================  =====================  =====================

The partition's figures are run 040's. The top's worst setup path at SS
is the same as run 040's, ``u_matrix_build/sine1_late[1]`` to
``sine_alpha_imaginary[21]``, now at +10.9 ps (run 040: +1.2 ps). Its
worst hold path at FF runs from the port ``sym_in_valid`` to
``band_valid`` at +2.5 ps (run 040: +4.2 ps).

Project checks
--------------

.. code-block:: text

   CLOCK SLEW PASS    (top 58.6 ps at SS at clkbuf_3_5_0_band_clk/A; partition 58.8 ps)
   FLAT TIMING func ss PASS    (setup +10.9 ps, hold +17.0 ps, boundary setup +68.4 ps)
   FAIL hold slack -0.5 ps
   FLAT TIMING func ff FAIL (1)    (boundary hold +13.9 ps)
   FLAT TIMING shift ss PASS
   FLAT TIMING shift ff PASS
   RULE xpm_partition clock trunks on M5-M6: 39 trunk nets, 0 unrouted, 132.5 um off the layers, 14.4 um in via stacks NOT MET
   RULE xpm_tracker clock trunks on M6-M7: 110 trunk nets, 0 unrouted, 427.8 um off the layers, 33.1 um in via stacks NOT MET
   VT SHARE PASS      (SLVT 26.5% partition, 29.9% top)
   FOUR STATE PASS
   SCAN SHIFT PASS
   IDLE RATIO PASS    (12.04%: 24.317 mW idle over 201.899 mW)

The gradient paths of run 040 pass: the worst boundary hold at FF is now
+13.9 ps, on ``u_partition_3``'s ``gradient_data[58]`` into
``u_gradient_reduction.received_data[250]`` (run 040: -2.7 ps on
``u_partition_4``'s).

Flat hold at FF: one path, -0.5 ps
----------------------------------

Flat timing misses hold at FF in mode func on one path, which lies in the
top alone: the port ``sym_in_valid`` through its port buffer
(``input604``) and a hold buffer (``hold14606``) to ``band_valid``. The
top's own sign-off reads it at +2.5 ps, its worst hold path; the next,
``sym_in_start`` to ``band_start``, is +4.0 ps there and +1.0 ps flat. The
cells and wires are the same in both analyses. What differs is the
port's budget, which the constraints state from the mean clock arrival of
the level's registers: the top's sign-off, which sees each partition
through its view, puts it at 339.5 ps at FF, and the flat analysis, which
sees the partitions' registers through their netlists, at 336.5 ps. The
3.0 ps that the reference moves is more than the path's 2.5 ps of margin.
The ECO repairs hold only when the worst is below zero, and it read
+2.9 ps here. Not fixed in this run: any cell added at the ECO routes the
whole top again (about 50 minutes), and a margin of a few picoseconds on
a route redone in full is not a sure fix; the next run needs a hold
margin on the port inputs that covers the 3 ps, from the clock-tree
stage on. The item stays in ``signoff/pending``.

Other checks after the run
--------------------------

- ``make handoff`` and ``make check-pin-order`` on run 042's databases:
  done in 985 s, ``PIN ORDER PASS``. The top's fast hand-off view took its
  clock-to-output arcs from the early paths: 1,168 tables of 584 outputs.
- The partition's sign-off was run again (``make signoff-partition
  SIGNOFF_FLAGS=--record``, 947 s) on run 042's databases at commit
  1003844, which adds the partition's own bench (``tb/xpm_partition_tb.sv``,
  an extra bench). Its figures are unchanged, and control mutant 97
  (``block_complete`` stuck at 1 as the condition that loads
  ``gradient_data``) is now caught by that bench:

  .. code-block:: text

     PASS  mutants      2 of 2 items passed, 462 s
             note: control: 95.0% by the design's own bench alone, which is what binds at a release
     SIGNOFF PASS xpm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
