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
placed on their designed floorplans at the real clock. The partition's clock
tree and routing are in progress, and the top's back end, GDS and the whole
sign-off runs have not been done yet. The figures below come from commit
2e67ba7 unless a row names another run.

The next table compares the targets of the specification with what was
measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 16 symbols per cycle | 16.0 | bench `+test=workload` |
| Update loop latency | at most 24 cycles | 21 | bench, matched at the ports |
| Input to output latency, block of 16 | at most 48 cycles | 40 | bench `+test=workload` |
| Partition size | about 27,000 instances | 44,207 synthesized | runs/est-lanes-sizing.rst |
| Top's own logic | about 17,000 instances | 25,849 synthesized | runs/est-lanes-sizing.rst |
| Setup slack after placement, SS | within 47 ps of closure | partition +0.3 ps, top -12.7 ps | runs 002 and 004 |
| Partition starting utilization | 52% | 52.0% | run 002 |
| Channel width | at most 10 um | 4.32 um | run 004 |
| Die aspect ratio | about 1.6 | 1.639 | run 004 |
| SLVT share of cells | at most 32% | partition 25.7% after placement | run 002 |
| Setup and hold at SS and FF, routed | no negative slack | not run | |
| Static IR drop | 1% partition, 2% top | not run | |
| Idle over full-load power | at most 15% | not run | |
| Manufacturability rules | all three met | not run on routed databases | |
| Coverage | 90% lines and branches | 99.5% lines, 99.0% branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | signoff mutants |

## What is closed and what is open

Closed:
- Specification, interface, design review and the bit-exact reference model.
- Full-size RTL of both levels, with `EST_LANES` = 1 chosen from real counts.
- The self-checking testbench passes all eleven runs, with loop and
  input-to-output latencies met. `signoff run --only lock,design,bench`
  gives SIGNOFF PARTIAL with no failure at both levels, and the mutants and
  coverage checks pass at the top.
- Constraints by level and mode, and the flow through placement at both
  levels, with the early constraint checks passing.

Open:
- The design is 1.6 times the size estimate at both levels (see
  runs/est-lanes-sizing.rst).
- The slicer works before carrier-phase recovery, so a common carrier phase
  makes the decision-directed loop diverge (DR-10 in the design review). The
  workload carries no carrier phase.
- Scan chains are not stitched, so the scan shift simulation fails.
- Clock trees, routing, GDS, views and whole sign-off runs of both levels,
  the idle ratio, IR drop, flat timing and the manufacturability report on
  routed databases.

## Building and testing

The project needs the installed `signoff` command (the project's
sign-off), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3, and the ASAP7 platform
found through `FLOW_HOME` and `PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks at both levels, model and vectors, the partition flow through global placement, both levels placed with the floorplan and early constraint checks |
| `make place` | synthesis, floorplan, power grid and placement of both levels |
| `python3 model/generate_cases.py` | regenerates the vectors in `tests/cases` |
| `signoff run signoff/xpm_tracker.toml` | the whole sign-off of the top level |

`.ci/run` installs what is missing and calls `make ci`. Build products go
to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface definition, design review record |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking testbench of `xpm_tracker` |
| `model/` | bit-exact reference model and vector generator |
| `tests/cases/` | generated vectors and the bad inputs of the project's checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | project checks beside sign-off, and the CI steps |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and layout pictures |
