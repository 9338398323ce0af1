.. ============================================================================
.. 046-gate-bench.rst  Bench of the root clock gates
.. ============================================================================

Run 046: bench of the root clock gates
======================================

The top's mutant 16 (``rtl/xpm_clock_gate.sv:12``, the band's root gate
enable held at 1 at pin ENA of ``u_band_activity.u_clock_gate.u_icg``)
survived in runs 040, 042 and 043: sign-off's equivalence proof did not
decide it within its time, and no run of the tracker's bench failed on it.

Cause
-----

The band's gated registers (gradient reduction, angle update, sine and
cosine, matrix build, framing copy and valid delay) reach a settled state
within the loop latency of the last activity, and the gate closes 64
cycles after it (specification, section 7). Clocking a settled register
again loads the value that it holds, so the mutant changes no port in any
cycle and changes power alone. This is an argument from the RTL, not a
proof; no run of the tracker's bench catches it.

Test
----

``tb/xpm_tracker_gate_tb.sv``, an extra bench of the top
(``signoff/xpm_tracker.toml``), binds a monitor to the gate cell
``ICGx2_ASAP7_75t_R``, which the RTL instantiates only through
``xpm_clock_gate``, counts the rising edges of each gated clock, and checks
the rules of section 7 for the band's gate and each partition's: edges
during ``dsp_rst_n``, in every cycle of traffic from the third valid
cycle, in each of the 60 cycles after the last valid symbol, after
``sb_clear`` and after a configuration write in idle; none in any of five
idle windows of 200 cycles that start 120 cycles after the last activity.
It also checks that the monitor sits on exactly the nine root gates. The
gates are found by their place in the hierarchy, which reads the same in
the RTL and in the flattened netlist that the mutant runs use. The bench
runs about 2,000 cycles.

Before the sign-off run, the bench was built by hand with sign-off's
Verilator flags on the RTL and on run 043's mutated netlist: it passes on
the RTL and with no mutant on, and fails with mutant 16 on (five idle
windows, 200 edges in each: ``idle after reset: the band gate passed 200
edges in 200 idle cycles``). An early version with a ``fork`` did not
compile under sign-off's ``--output-split-cfuncs`` (Verilator's
``__Vfork_1__sync`` undeclared); the bench now has no fork.

Sign-off's function checks
--------------------------

``signoff run signoff/xpm_tracker.toml --only
lock,design,bench,coverage,mutants`` with its own ``--out``, on the
working tree of the commit that adds this record (3 min 28 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        15 of 15 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 142 s
           note: lines: 99.5% by the design's own bench alone, which is what binds at a release
           note: branches: 99.4% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 206 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

``mutants/mutants.csv``: 50 of 50 caught; mutant 16 by
``xpm_tracker_gate_tb.seed=1``. The top's mutants read 100% of 30 and
100% of 20 in control logic with the extra bench. At a release an extra
bench does not count, and the top's first draw reads 96.7% (29 of 30,
mutant 16 surviving) against the bar of 85%.

No database, constraint or flow script changed: the layout runs are not
affected.
