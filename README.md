# Ancenis-PST: XPM polarization-scattering tracker

This repository holds one XPM polarization-scattering tracker of the 800G
coherent receiver DSP, implemented in ASAP7 at 1.0625 GHz. The tracker sits
between the slow MIMO equalizer and carrier-phase recovery of one 17 GBd
subcarrier. It takes 16 dual-polarization symbols per cycle, rotates them by
a unitary Jones matrix estimated from the same symbols in blocks of 4, 8 or
16 cycles, and returns them at 16 symbols per cycle without stalls. Eight
hardened partitions (`xpm_partition`) of two symbol lanes each, with one
64x64 1R1W SRAM each, stand in one column around a band of shared logic that
reduces the gradients, updates three Stokes angles, builds the matrix and
serves an AHB-Lite register slave. The top level is `xpm_tracker`.

<img src="runs/xpm_tracker_placed.png" width="240" alt="xpm_tracker placed: eight partitions in one column around the band">

*The top level after placement (run 004): eight partition abstracts, the band
in the middle.*

## Status

The design is not signed off. Both levels are synthesized at full size and
placed on their designed floorplans at the real clock. The partition is
routed to GDS and its whole sign-off run is OPEN on one item only, the scan
ports that wait for chain stitching (run 021). The top's clock trees, global
routing and detailed routing (0 router violations, run 022) are done on
interim partition views, and its fill, GDS and sign-off run have not been
run. Figures come from commit 0eb6122 and the runs named in
each row; the records are in `runs/`.

The next table compares the targets of the specification with what was
measured. Slack and power rest on the SRAM's typical-only view and are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 16 symbols per cycle | 16.0 | bench `+test=workload` |
| Update loop latency | at most 24 cycles | 21 | bench, matched at the ports |
| Input to output latency, block of 16 | at most 48 cycles | 40 | bench `+test=workload` |
| Partition size | about 27,000 instances | 44,199 synthesized, 49,182 placed | run 021 |
| Top's own logic | about 17,000 instances | 25,849 synthesized | runs/est-lanes-sizing.rst |
| Partition setup and hold, routed, SS/TT/FF | no negative slack | setup +2.9 ps at SS, hold +7.9 ps at FF | run 021 |
| Top setup after global route, SS | no negative slack | -13.2 ps | run 008 |
| Partition static IR drop | at most 1% | 0.58% | run 021 |
| Top static IR drop | at most 2% | not run | |
| SRAM power in sign-off | 3 mW each | 3.16 mW | run 021 |
| Partition starting utilization | 52% | 52.0% | run 002 |
| Channel width | at most 10 um | 4.32 um | run 004 |
| Die aspect ratio | about 1.6 | 1.639 | run 004 |
| SLVT share of cells | at most 32% | 25.7% partition, 28.0% top, placed | run 003 |
| Idle over full-load power | at most 15% | 11.7%, estimate on placed netlists | run 003 |
| Clock trunks on M5-M6 (partition) | all trunk wire | 73.9 um off the layers | run 020 |
| Padding of cells with six or more signal pins | one site each side | met at both levels | run 020 |
| Every fourth M7 track free | no shape | met on the routed top | run 022 |
| Clock trunks on M6-M7 (top) | all trunk wire | 1,309.5 um off the layers | run 022 |
| Coverage | 90% lines and branches | 100% and 100% (partition), 99.5% and 99.0% (top) | run 021, CI |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 14 of 20 (partition) | run 021 |

## What is closed and what is open

Closed:
- Specification, interface, design review, integration notes and the
  bit-exact reference model.
- Full-size RTL of both levels, with `EST_LANES` = 1 chosen from real counts.
- The self-checking testbench passes all eleven runs, with the loop and
  input-to-output latencies met, and mutants and coverage pass at both
  levels.
- Constraints by level and mode, the flow through placement at both levels,
  and the partition's clock tree, routing, GDS and views.
- Every sign-off check of the partition but `structure`.
- CI (`make ci`) passes on a fresh clone (runs/ci-trial.rst).

Open (each listed in `signoff/pending`):
- Scan chains are not stitched, so the partition's `structure` check and
  the scan shift simulation fail.
- The partition's clock trunks leave M5 and M6 for 73.9 um (run 020).
- The top's floorplan on the partition's final views, fill, GDS, whole
  sign-off, IR drop, flat timing and the idle ratio on final netlists.
- The top's clock trunks leave M6 and M7 for 1,309.5 um (run 022).
- The design is 1.6 times the size estimate at both levels (see
  runs/est-lanes-sizing.rst).
- The slicer works before carrier-phase recovery, so a common carrier phase
  makes the decision-directed loop diverge (DR-10 in the design review). The
  workload carries no carrier phase.

## Building and testing

The project needs the installed `signoff` command (the project's
sign-off), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3, and the ASAP7 platform
found through `FLOW_HOME` and `PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks at both levels, model and vectors, the partition flow through global placement, both levels placed with the floorplan and early constraint checks |
| `make place` | synthesis, floorplan, power grid and placement of both levels |
| `make back-end-partition` | clock tree, routing, fill, GDS and views of the partition |
| `make back-end-top` | the same for the top, on the partition's views |
| `make checks` | the project's checks beside sign-off, on the final databases |
| `python3 model/generate_cases.py` | regenerates the vectors in `tests/cases` |
| `signoff run signoff/xpm_tracker.toml` | the whole sign-off of the top level |

`.ci/run` installs what is missing and calls `make ci`. Build products go
to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface definition, design review record, integration notes, note on latencies, idle ratio and clock trunks |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking testbench of `xpm_tracker` |
| `model/` | bit-exact reference model and vector generator |
| `tests/cases/` | generated vectors and the bad inputs of the project's checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | project checks beside sign-off, and the CI steps |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and layout pictures |
