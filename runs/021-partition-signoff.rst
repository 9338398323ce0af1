.. ============================================================================
.. 021-partition-signoff.rst  First whole sign-off run of the partition
.. ============================================================================

Run 021: whole sign-off of the partition
========================================

``signoff run signoff/xpm_partition.toml`` was run on the routed partition
of run 007 (RTL of commit 14016a0, flow of commit b956db9). It was run
twice.

The first run, with the kit's SRAM Liberty, failed two checks:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 44 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL xpm_partition (not signed off): 26 passed; failed: structure, record

``structure`` finds the four ``scan_out`` pins tied low and the four
``scan_in`` pins unread, because the chains are not stitched yet. ``record``
had no ``runs/signoff.csv`` to compare with. Power read 25.68 mW, of which
8.41 mW came from the SRAM: the kit's placeholder internal power of
1.345 pJ on every edge on top of the specified 3 mW (DR-8).

For the second run, sign-off read the run-time SRAM Liberty that
``scripts/sram_liberty.py`` writes without internal power, the structure
miss stood in ``signoff/pending``, and ``--record`` wrote
``runs/signoff.csv``:

.. code-block:: text

   OPEN  structure    4 of 6 items passed, 44 s
   PASS  power        3 of 3 items passed, 781 s
   PASS  ir           2 of 2 items passed, 843 s
   SIGNOFF OPEN xpm_partition (not signed off): 26 passed; open: structure

The figures of the two runs are compared in the next table.

=========================  ==========  ==========
Figure                     First run   Second run
=========================  ==========  ==========
Power (mW)                 25.68       20.43
SRAM power (mW)            8.41        3.16
Static IR drop             0.58%       0.58%
Setup slack, SS (ps)       +2.9        +2.9
Hold slack, FF (ps)        +7.9        +7.9
Clock skew (ps)            25.8        25.8
Clock-pin slew, TT (ps)    29.9        29.9
DRC and router markers     0           0
=========================  ==========  ==========

Every other check passed in both runs, among them slack at SS, TT and FF
in both modes, mutants (28 of 30, and 14 of 20 in control logic, in the
second run), DRC, LVS, equivalence, RTL match, gate-level simulation and
crossings. The slack and power figures rest on the SRAM's typical-only view
and are estimates. The IR drop was read at the default feed over every M6
supply pin, against the partition's share of 1%.
