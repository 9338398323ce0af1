.. ============================================================================
.. 048-band-mend.rst  The top laid out again on the band's mended RTL
.. ============================================================================

Run 048: the top laid out again on the band's mended RTL
========================================================

Commit 2c8d7d4 mends two defects of the band's RTL: a configuration write
whose data phase met the start of a transfer was not held, and the band's
framing copy restarted on other input cycles than the partitions' after a
change of ``BLOCK_LENGTH``. The partition's RTL did not change. The run
was ``make signoff SIGNOFF_FLAGS=--record`` in a new checkout with an
empty ``build/`` (this machine had no build of earlier runs), in three
parts:

- the partition's stages through its final views, as make targets
  (``make signoff-views back-end-partition TOP_VIEWS=final``, 06:14 to
  07:22), while the RTL was being mended;
- ``make signoff SIGNOFF_FLAGS=--record`` on the working tree of commit
  2c8d7d4's RTL, 07:23 to 11:00 for the top, which reused the partition's
  stages by their stamps;
- the partition's sign-off again (``make signoff-partition
  SIGNOFF_FLAGS=--record``, 08:01 to 08:26) after a bench correction
  (commit 5e1e418), since the first one inside ``make signoff`` had failed
  on the bench's own precondition in ``+test=crossing``. The top's
  sign-off read the bench of commit 2548622 (the two new runs as one).

The flow, constraints and partition sources are those of run 045, so the
partition came out with run 045's figures (``runs/signoff.csv`` unchanged
for it).

Result
------

.. code-block:: text

   SIGNOFF PASS xpm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   FAIL  electrical   12 of 13 items passed, 753 s
           fail slew/shift/SS: 1 pins over; worst output640/Y 0.3505 ns (at most 0.32)
   SIGNOFF FAIL xpm_tracker (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

=========================  =====================  =======================
Figure                     xpm_partition          xpm_tracker
=========================  =====================  =======================
Setup at SS, TT, FF        +14.9, +202.1, +242.1  +11.6, +172.2, +253.6
Hold at FF                 +0.8 ps                +7.2 ps
Setup in mode shift, SS                           +152.4 ps
Power                      26.76 mW               223.2 mW
Static IR drop             0.39%                  1.89% VDD (11.9 mV)
Placed instances           61,418                 55,083
Cell area                  7,204.7 um2            6,854.9 um2
Wire                       231,378 um             494,544 um
Mutants, all and control   100%, 100%             96.7%, 100% (bench alone)
=========================  =====================  =======================

The top misses one slew limit: ``output640`` (BUFx2, RVT) drives the port
``scan_out[10]`` with 350.5 ps at SS in mode shift, where the constraints
load every output with 10 fF; in mode func, with 5 fF, it has 309.2 ps.
The ECO stage (``flow/eco_tracker.tcl``) repairs slew in a session that
reads the func constraints alone, so it never saw the larger load. The
mend, not run: time the ECO's slew step with each output at the larger of
the two modes' loads.

Project checks (``make checks`` inside ``make signoff``):

.. code-block:: text

   RULE xpm_partition clock trunks on M5-M6: 39 trunk nets, 0 unrouted, 132.5 um off the layers, 14.4 um in via stacks NOT MET
   RULE xpm_tracker clock trunks on M6-M7: 110 trunk nets, 0 unrouted, 254.2 um off the layers, 34.9 um in via stacks NOT MET
   VT SHARE PASS
   FOUR STATE PASS
   SCAN SHIFT PASS
   IDLE RATIO PASS
   FLAT TIMING PASS   (func SS boundary setup +36.6 ps; func FF boundary hold +8.3 ps)
   clock_slew: xpm_tracker func ss worst 60.7 ps (at most 60) at u_matrix_build/cosine2_cosine3_high[7]$_DFF_P_/CLK
   CLOCK SLEW FAIL (10 of 12 sessions passed)

The top's clock-tree slew misses by 0.7 ps at SS (one pin, in both
modes; 56.2 ps at TT, 55.1 ps at FF). Its cause was not read.

Stage times of the top
----------------------

=====================  ==========
Stage                  Wall time
=====================  ==========
clock tree             3,049 s
global route           927 s
detailed route         3,360 s
ECO                    236 s
finish and GDS         267 s
sign-off               to 11:00
=====================  ==========

The detailed route and the sign-off ran beside CI trials and bench
builds, so these times are longer than run 045's.
