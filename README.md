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

<img src="runs/xpm_tracker_routed.png" width="240" alt="xpm_tracker routed: eight partitions in one column around the band, M7 buses crossing them">

*The routed top level (run 026): eight partitions in one column, the band
in the middle, and the M7 buses between the band and the partitions.*

## Status

The design is not signed off. The partition passes its whole sign-off run
(SIGNOFF PASS, run 024). The top is routed to GDS on the partition's final
views, and its whole sign-off run is SIGNOFF OPEN: 27 checks pass, and
static IR drop, clock-pin slew and the RTL comparison fail as listed below
(run 026). Figures come from commit 4d6f9e4 (top, run 026) and commit 1388b48
(partition, runs 023 and 024) and the runs named in each row;
the records are in `runs/`.

The RTL is frozen at commit 14016a0, the last commit that changed `rtl/`.
At the 52% starting utilization of the partition and the top's aspect ratio
of 1.6, the floorplan gives a die of 258.228 um by 423.36 um, 109,323 um2
(specification, floorplan), which can become the goal on `die_area_um2`.

The next table compares the targets of the specification with what was
measured. Slack and power rest on the SRAM's typical-only view and are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 16 symbols per cycle | 16.0 | bench `+test=workload` |
| Update loop latency | at most 24 cycles | 21 | bench, matched at the ports |
| Input to output latency, block of 16 | at most 48 cycles | 40 | bench `+test=workload` |
| Partition size | about 27,000 instances | 44,199 synthesized, 49,544 placed | run 024 |
| Top's own logic | about 17,000 instances | 25,849 synthesized, 29,093 placed | runs/est-lanes-sizing.rst, run 026 |
| Partition setup and hold, SS/TT/FF | no negative slack | setup +10.9 ps at SS, hold +5.5 ps at FF | run 024 |
| Top setup and hold, SS/TT/FF | no negative slack | setup +1.0 ps at SS, hold +5.6 ps at FF | run 026 |
| Flat timing across the hierarchy, both modes | no negative slack | setup +1.0 ps at SS, hold +6.2 ps at FF (func), +9.7 ps (shift) | run 026 |
| Partition static IR drop | at most 1% | 0.59% | run 024 |
| Top static IR drop, at the bumps | at most 2% | 4.44% VDD, 4.09% VSS at the partitions' pins; 2.60% and 2.72% at the top's own cells | run 026 |
| SRAM power in sign-off | 3 mW each | 3.16 mW | run 024 |
| Partition power | | 20.56 mW | run 024 |
| Partition starting utilization | 52% | 52.0% | run 002 |
| Channel width | at most 10 um | 4.32 um | run 004 |
| Die aspect ratio | about 1.6 | 1.639 | run 004 |
| SLVT share of cells | at most 32% | 27.3% partition, 29.3% top, 27.4% in all | run 026 |
| Idle over full-load power | at most 15% | 11.79% (18.21 over 154.36 mW, SS) | run 026 |
| Clock-pin slew at TT | at most 60 ps | 32.5 ps partition, 64.0 ps on 4 of 1,854 pins at the top | runs 024, 026 |
| Clock trunks on M5-M6 (partition) | all trunk wire | 1.6 um off the layers | run 023 |
| Clock trunks on M6-M7 (top) | all trunk wire | 64.6 um off the layers | run 026 |
| Padding of cells with six or more signal pins | one site each side | met at both levels | run 026 |
| Every fourth M7 track free | no shape | met on the routed top | run 026 |
| Scan chains | 4 per partition, 3 + 1 in the band | 36 chains, 16,486 flops, all shifted | run 026 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | runs 024, 026; CI |
| Mutants | 85% of 30, 70% of 20 control | 93.3% and 70.0% (partition), 96.7% and 80.0% (top) | runs 024, 026 |

## What is closed and what is open

Closed:
- Specification, interface, design review, integration notes and the
  bit-exact reference model.
- Full-size RTL of both levels, frozen at commit 14016a0.
- The self-checking testbench passes all eleven runs, with the loop and
  input-to-output latencies met, and mutants and coverage pass at both
  levels.
- Scan: four chains in each partition and three on `dsp_clk` and one on
  `hclk` in the band, stitched by location, with synchronizer stages kept
  together; the scan shift simulation passes through all 36 chains.
- The partition: clock tree, routing, GDS, views, and its whole sign-off
  (SIGNOFF PASS, run 024).
- The top: clock trees balanced to the partitions' registers, routing with
  no overflow and no router violation, a threshold-voltage ECO stage, fill,
  GDS with the partitions merged.
- The project's checks: four-state simulation, scan shift, idle ratio, Vt
  shares and flat timing pass; the manufacturability report meets the
  padding and reserved-track rules.
- CI (`make ci`) passes on a fresh clone (runs/ci-trial.rst).

Open (the misses of sign-off and of the project's checks stand in
`signoff/pending`):
- The top's whole sign-off run (run 026) is open on three checks:
  static IR drop (4.44% against the top's 2%, at the partitions' supply
  pins), clock-pin slew (64.0 ps at TT on four pins of one leaf, against
  60 ps), and the RTL comparison, which finds 51 registers of
  `u_sine_cosine` different or unmatched. Synthesis named each of that
  module's register arrays after its first element, the likely cause,
  which was not proved; equivalence and the gate-level bench pass.
- `make signoff` is written but has not been run end to end from a clean
  checkout; the stages it chains were run one by one for runs 023 to 026.
- The clock trunks leave their layers for 1.6 um in the partition and
  64.6 um at the top, in short jogs of the router near buffers.
- Cells with slack are not moved to RVT after routing (specification,
  power and threshold voltages); the top's ECO stage only moves failing
  cells to SLVT.
- Mutants survive that have no better test yet: two of 30 and six of 20 in
  control logic at the partition (run 024), one and four at the top (run
  026).
- The design is 1.6 times the size estimate at both levels (see
  runs/est-lanes-sizing.rst).
- The slicer works before carrier-phase recovery, so a common carrier phase
  makes the decision-directed loop diverge (DR-10 in the design review). The
  workload carries no carrier phase.
- The partition and top back-end scripts repeat each other in places
  (finish, detailed route, stage reports), and the band's framing repeats
  the partition's.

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
| `make back-end-top` | the same for the top, on the partition's final views (`TOP_VIEWS=interim` takes the placed partition's) |
| `make checks` | the project's checks beside sign-off, on the final databases |
| `make signoff` | every level rebuilt to GDS where its inputs changed, both sign-off runs and the project's checks |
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
