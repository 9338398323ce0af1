# Ancenis-PST: XPM polarization-scattering tracker

This repository holds one XPM polarization-scattering tracker of the 800G
coherent receiver DSP, implemented in ASAP7 at 1.0625 GHz. The tracker sits
between the slow MIMO equalizer and carrier-phase recovery of one 17 GBd
subcarrier. It takes 16 dual-polarization symbols per cycle, rotates them by
a unitary Jones matrix estimated from the same symbols in blocks of 4, 8 or
16 cycles, and returns them at 16 symbols per cycle without stalls. The
estimation removes the common carrier phase, frequency offset and phase
noise ahead of its slicer by a fourth parameter, so that it tracks on real
input, while the output carries the unitary matrix alone. Eight hardened
partitions (`xpm_partition`) of two symbol lanes each, with one 64x64 1R1W
SRAM each, stand in one column around a band of shared logic that reduces
the gradients, updates three Stokes angles and the common phase, builds the
matrices and serves an AHB-Lite register slave. The top level is
`xpm_tracker`.

<img src="runs/xpm_tracker_routed.png" width="240" alt="xpm_tracker routed: eight partitions in one column around the band">

*The routed top level (run 029): eight partitions in one column and the
band of shared logic in the middle.*

## Status

The design is not signed off. The RTL changed for the carrier phase (DR-10),
so both levels were rebuilt. The partition passes its whole sign-off run on
the rebuilt database (SIGNOFF PASS, 27 checks, run 028). The top was rebuilt
to GDS on the partition's final views (run 029), and its whole sign-off run
reads SIGNOFF FAIL: 25 checks pass, setup at SS (-74.7 ps on the band's
matrix build) and the die-area goal are open, and slew (over 320 ps on 30 to
64 pins) and the levels check fail; both are listed in `signoff/pending`
now. Figures come from commit 89bd461 (partition, run 028) and commit
270ba64 (top, run 029); the records are in `runs/`.

The RTL is frozen again at commit 3d51400, the last commit that changed
`rtl/`. The first freeze (commit 14016a0) had a decision-directed loop that
diverged on any input with a common carrier phase (DR-10 in the design
review), so the estimation path was changed (specification, carrier phase).
At the 52% starting utilization of the partition, the routed top of run
029 is 277.722 um by 473.31 um, 131,448 um2, 1.70 times as tall as it is
wide. The floorplan now widens the west and east channels to 9.99 um, which
gives 289.062 um by 473.31 um, 136,816 um2 and an aspect of 1.637
(specification, floorplan); that floorplan passes the floorplan check in CI
and has not been routed. Both are larger than the goal on `die_area_um2`
(109,330 um2, the first freeze's outline), which is listed in
`signoff/pending`.

The next table compares the targets of the specification with what was
measured. Slack and power rest on the SRAM's typical-only view and are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 16 symbols per cycle | 16.0 | bench `+test=workload`, runs 028, 029 |
| Update loop latency | at most 24 cycles | 21 | bench, matched at the ports |
| Input to output latency, block of 16 | at most 48 cycles | 40 | bench `+test=workload` |
| Common carrier phase, offset, phase noise | tracked | every 15 degrees at QPSK, 16-QAM, 64-QAM, 0.5 MHz, 100/30/10 kHz | `model/carrier_phase.py`, run 027 |
| Partition size | about 27,000 instances | 52,261 synthesized, 60,840 placed | run 028 |
| Top's own logic | about 17,000 instances | 46,763 synthesized, 61,000 placed | run 029 |
| Partition setup and hold, SS/TT/FF | no negative slack | setup +11.2 ps at SS, hold +6.4 ps at FF | run 028 |
| Top setup and hold, SS/TT/FF | no negative slack | setup -74.7 ps at SS on 85 endpoints (pending), hold +3.9 ps at FF | run 029 |
| Flat timing across the hierarchy, both modes | no negative slack | setup -74.7 ps at SS in func (the top's own miss; boundary paths +15.9 ps), hold +7.4 ps at FF; shift passes | run 029 |
| Partition static IR drop | at most 1% | 0.53% | run 028 |
| Top static IR drop, at the bumps | at most 2% | 0.69% VDD and 0.69% VSS; 1.22% with the partition's 0.53%, against 3% a rail | run 029 |
| SRAM power in sign-off | 3 mW each | 3.19 mW | run 028 |
| Partition power | | 26.67 mW | run 028 |
| Partition starting utilization | 52% | 52.0% | run 028 floorplan |
| Channel width | at most 10 um | 4.32 um | run 029 |
| Die aspect ratio | about 1.6 | 1.704 (run 029); 1.637 with the widened west and east channels of the current flow, not yet routed | run 029, CI |
| Die area | goal at most 109,330 um2 | 131,448 um2 | run 029 (pending) |
| SLVT share of cells | at most 32% | 27.1% partition, 35.5% top (pending), 27.9% in all | run 029 |
| Idle over full-load power | at most 15% | 12.40% (24.86 over 200.45 mW, SS) | run 029 |
| Clock-pin slew at TT | at most 60 ps | 23.6 ps partition, 46.5 ps at the top | runs 028, 029 |
| Clock-tree slew, every pin, each corner and mode | at most 60 ps | partition 65.4 ps at SS on 12 of 2,687 pins; top 87.5 ps at SS on 2 of 3,988 pins (pending) | `make checks`, run 029 |
| Clock trunks on M5-M6 (partition) | all trunk wire | 77.5 um off the layers (NOT MET) | run 029 |
| Clock trunks on M6-M7 (top) | all trunk wire | 432.1 um off the layers (NOT MET) | run 029 |
| Padding of cells with six or more signal pins | one site each side | met at both levels | run 029 |
| Every fourth M7 track free | no shape | met on the routed top (9,546 M7 shapes; the script does not read the grid's generated via arrays) | run 029 |
| Scan chains | 4 per partition, 3 + 1 in the band | 36 chains, 20,412 flops, all shifted | run 029 |
| Coverage | 90% lines and branches | partition 100% and 100%; top passed (above 99% lines and branches in the bench record) | runs 028, 029 |
| Mutants | 85% of 30, 70% of 20 control | partition 100% and 95.0%; top 29 of 30 and 20 of 20 | runs 028, 029 |


## What is closed and what is open

Closed:
- Specification, interface, design review (including the review of the
  carrier-phase change, DR-15 to DR-21), integration notes and the
  bit-exact reference model.
- The carrier-phase loop (DR-10): the estimation lanes remove the common
  phase by a fourth parameter driven by a fourth-power detector and a
  frequency term, and J is built as R2 R3 R1. `model/carrier_phase.py`
  passes every 15 degrees of common phase and every 30 degrees of phase
  between the polarizations, at each constellation, with 0.5 MHz of offset
  and phase noise (run 027).
- Full-size RTL of both levels, frozen again at commit 3d51400.
- The self-checking testbench passes at both levels, with the workload and
  most cases carrying a carrier phase; coverage and mutants pass (partition
  100% and 95.0% control, top 29 of 30 and 20 of 20).
- The partition: rebuilt to GDS and views, whole sign-off PASS (run 028).
- The RTL comparison of the top: synthesis keeps each register array's
  element names, and the trial top's registers prove equal to the RTL
  (3,212 of 3,212).
- The top's grid is sized from the full-load current (specification, power);
  on a copy of the first freeze's routed top it read 1.42% and 1.31%
  against the top's 2%.
- Clock trees: leaf clusters of 12 within 12 um, trunks repeated in every
  channel; a project check (`make checks`) reads the slew at every clock-tree
  pin at each corner and mode and fails over 60 ps.
- CI (`make ci`): each of its steps passed on a fresh clone of the second
  freeze, the floorplan check after its fix; a whole run of the final
  commit was not seen to its end (runs/ci-trial.rst).

Open (the misses of sign-off and of the project's checks stand in
`signoff/pending`):
- The top of the second freeze misses setup at SS by 74.7 ps (85
  endpoints in `u_matrix_build`, where α and β now feed six turns through
  a chain of fan-out buffers), its SLVT share is 35.5% against 32%, and
  30 to 64 pins exceed Liberty's 320 ps slew (run 029). Flat timing fails
  with it at SS; the other three sessions pass.
- The project's clock-tree slew check finds 12 pins of the partition at
  65.4 ps and 2 of the top at 87.5 ps at SS (the register clock pins meet
  the limit).
- The partition's run 028 wrote outside `build/signoff`, so the top's
  levels check did not find it.
- The clock trunks leave their layers in short jogs beside buffer pins at
  both levels, since ASAP7's M3/M5 and M2/M4 tracks do not line up.
- The die is 131,448 um2 against the goal of 109,330 um2 set from the
  first freeze, and 1.70 times as tall as it is wide in run 029; the flow
  now widens the west and east channels to reach 1.64, which has not been
  routed.
- `make signoff` has not been run end to end from a clean checkout.
- Cells with slack are not moved to RVT after routing (specification,
  power and threshold voltages).
- One mutant survives at each level, argued equivalent at the ports (run
  028 and the top's bench record).
- The design is 1.9 (partition) and 2.8 (top) times the size estimate.
- The manufacturability script's reserved-track test reads single-cut vias
  only, so it does not see the M7 pads of the grid's generated via arrays;
  the grid's own geometry check (run on the trial grid) found none on a
  reserved track.
- The partition and top back-end scripts repeat each other in places, and
  the band's framing repeats the partition's.

## Building and testing

The project needs the installed `signoff` command (the project's
sign-off), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3, and the ASAP7 platform
found through `FLOW_HOME` and `PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks at both levels, model, carrier-phase test and vectors, the partition flow through global placement, both levels placed with the floorplan and early constraint checks |
| `make place` | synthesis, floorplan, power grid and placement of both levels |
| `make back-end-partition` | clock tree, routing, fill, GDS and views of the partition |
| `make back-end-top` | the same for the top, on the partition's final views (`TOP_VIEWS=interim` takes the placed partition's) |
| `make checks` | the project's checks beside sign-off, on the final databases |
| `make signoff` | every level rebuilt to GDS where its inputs changed, both sign-off runs and the project's checks |
| `python3 model/carrier_phase.py` | the loop through common phase, frequency offset and phase noise, every constellation |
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
| `model/` | bit-exact reference model, carrier-phase test and vector generator |
| `tests/cases/` | generated vectors and the bad inputs of the project's checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | project checks beside sign-off, and the CI steps |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and layout pictures |
