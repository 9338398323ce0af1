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

*The routed top level (run 051): eight partitions in one column and the
band of shared logic in the middle, with the band's M7 buses over the
partitions.*

## Status

The figures in this section and the next come from run 051
(runs/051-framing-drop.rst): `make signoff SIGNOFF_FLAGS=--record` on
commit 51b51e1, the RTL, bench, flow and constraints of this revision.
Run 053 (runs/053-clean-signoff.rst) rebuilt both levels with the same
command from an empty `build/` on a fresh clone of commit ccfe50e (the
same sources, with run 051's record), without a stop, and every database
came out byte for byte run 051's, with the same sign-off figures and the
same record.

- Partition: SIGNOFF PASS, 27 checks. Setup +14.9 ps at SS, hold +0.8 ps
  at FF, 26.76 mW, IR 0.39%. Its sources and flow are those of runs 043
  and 045, and its figures equal theirs.
- Top: SIGNOFF OPEN, 28 checks pass; open goals (die area) only. Setup
  +11.5 ps at SS, +180.7 ps at TT, +257.9 ps at FF; hold +7.1 ps at FF;
  mode shift +151.4 ps at SS; slew 0 pins over in both modes; 223.0 mW; IR
  1.89%; DRC and LVS clean.
- Project checks: flat timing, clock-tree slew, Vt share, idle ratio, scan
  shift and four-state PASS; clock trunks NOT MET at both levels (132.5 um
  and 363.1 um off their layers).

The design is **not signed off**: the top's die-area goal is open, and the
project's clock-trunk rule is not met, so `make signoff` ends with MAKE
SIGNOFF FAIL. Both are in `signoff/pending` with their causes.

## Releases

| Release | Commit | Record | Databases | Partition, `--release` | Top, `--release` |
|---|---|---|---|---|---|
| 1.5 | f915132 | runs/052-release-1.5.rst | run 051 | SIGNOFF PASS (28) | SIGNOFF FAIL on the die-area goal alone (29 passed) |
| 1.4 | 66a5d9e | runs/050-release-1.4.rst | run 049 | SIGNOFF PASS (28) | SIGNOFF FAIL on the die-area goal alone (29 passed) |
| 1.3 | 62d7765 | runs/047-release-1.3.rst | run 045 | SIGNOFF PASS (28) | SIGNOFF FAIL on the die-area goal alone (29 passed) |
| 1.2 | 9c0e060 | runs/044-release-1.2.rst | run 043 | SIGNOFF PASS (28) | SIGNOFF FAIL on the die-area goal alone (29 passed) |
| 1.1 | 20e399c | runs/041-release-1.1.rst | run 040 | SIGNOFF PASS (28) | SIGNOFF FAIL on the die-area goal alone (29 passed) |
| 1.0 | 6cfd92c | runs/038-release-1.0.rst | run 037 | SIGNOFF PASS (28) | SIGNOFF FAIL on slew and the die-area goal (28 passed) |

No release is signed off. Each holds the hand-off views of `make
handoff` from the final databases of the run it names, and its pin
orders pass their lane check. Release 1.4 carries the defect that
commit 51b51e1 mends: a block dropped in the two input cycles at a
change of `BLOCK_LENGTH` was not counted. Releases 1.3 and earlier also
carry the configuration hold and framing restart that commit 2c8d7d4
mends.

## Targets

The next table compares the targets of the specification with what was
measured. Where the source is run 051, the figure comes from commit
51b51e1. The partition's sources and flow are those of runs 043 and 045
(commits 19c8335 and 5010106), whose databases run 051 kept, so its
figures name those runs. Run 042's figures come from commit 24dbf2e, run
046's from the commit that adds its record, and run 027's from the model
at its commit (runs/runs.rst). Slack and power rest on the SRAM's
typical-only view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 16 symbols per cycle | 16.0 | bench `+test=workload`, run 051 |
| Update loop latency | at most 24 cycles | 21 | bench, matched at the ports, run 051 |
| Input to output latency, block of 16 | at most 48 cycles | 40 | bench `+test=workload`, run 051 |
| Common carrier phase, offset, phase noise | tracked | every 15 degrees at QPSK, 16-QAM, 64-QAM, 0.5 MHz, 100/30/10 kHz | `model/carrier_phase.py`, run 027 |
| Partition size | about 27,000 instances | 52,261 synthesized, 61,418 placed | runs 043 and 045 |
| Top's own logic | about 17,000 instances | 50,587 synthesized, 55,004 placed | run 051 |
| Partition setup and hold, SS/TT/FF | no negative slack | setup +14.9 ps at SS, +202.1 ps at TT, +242.1 ps at FF; hold +0.8 ps at FF | runs 043, 045 and 051 |
| Top setup and hold, SS/TT/FF | no negative slack | setup +11.5 ps at SS, +180.7 ps at TT, +257.9 ps at FF; hold +7.1 ps at FF; mode shift +151.4 ps at SS | run 051 |
| Flat timing across the hierarchy, both modes | no negative slack | func at SS: worst +11.5 ps, boundary setup +58.7 ps, hold +17.0 ps; func at FF: hold +1.8 ps (inside the partitions), boundary hold +9.0 ps; shift at SS +151.2 ps, hold at FF +9.3 ps | run 051, `make checks` |
| Slew on every pin | Liberty's 320 ps, 150 ps at partition inputs | 0 pins over at both levels; the top's worst 286.2 ps at SS in mode shift (the output buffer of `sym_out_data[510]`) | run 051 |
| Partition static IR drop | at most 1% | 0.39% | runs 043 and 045 |
| Top static IR drop, at the bumps | at most 2% | 1.89% VDD (11.9 mV), 1.24% VSS; 2.28% with the partition's 0.39%, against 3% a rail | run 051 |
| SRAM power in sign-off | 3 mW each | 3.19 mW | run 042 |
| Partition power | | 26.76 mW | runs 043 and 045 |
| Top power, with the partitions | | 223.0 mW | run 051 |
| Partition starting utilization | 52% | 52.0% | run 028 floorplan (the same floorplan since) |
| Channels | at most 10 um | 4.32 um between rows; west and east 9.936 um | run 042 |
| Die aspect ratio | about 1.6 | 1.637 | run 042 |
| Die area | goal at most 109,330 um2 | 136,687 um2 (pending) | run 051 |
| SLVT share of cells | at most 32% | 26.5% partition, 30.1% top | run 051, `make checks` |
| Idle over full-load power | at most 15% | 12.05% | run 051, `make checks` |
| Clock-pin slew at TT | at most 60 ps | 21.3 ps partition (runs 043 and 045), 39.8 ps at the top's register clock pins (sign-off) | run 051 |
| Clock-tree slew, every pin, each corner and mode | at most 60 ps | partition 58.8 ps at SS; top 54.3 ps at SS, 46.2 ps at TT, 43.6 ps at FF | run 051, `make checks` |
| Clock trunks on M5-M6 (partition) | all trunk wire | 132.5 um off the layers, 1,896.0 um on (NOT MET) | run 051, `make checks` |
| Clock trunks on M6-M7 (top) | all trunk wire | 363.1 um off the layers, 2,627.9 um on (NOT MET) | run 051, `make checks` |
| Padding of cells with six or more signal pins | one site each side | met at both levels | run 051, `make checks` |
| Every fourth M7 track free | no shape | met: 1,129 of 4,515 tracks reserved, 0 of 202,896 M7 shapes on them | run 051, `make checks` |
| Scan chains | 4 per partition, 3 + 1 in the band | 36 chains, all shifted with 0 bit errors | run 051, `make checks` |
| Coverage | 90% lines and branches | partition 100% and 100%; top 99.47% and 99.35% | run 051 |
| Mutants | 85% of 30, 70% of 20 control | partition 100% and 100% with its own bench (95.0% of the control mutants by the tracker's bench alone, which binds at a release); top 100% and 100% with the bench of the root clock gates (96.7% and 100% by the tracker's bench alone, which binds at a release) | run 051 |

## What is closed and what is open

Closed:
- Specification, interface definition, design review record (including
  the review of the carrier-phase change, DR-15 to DR-21), integration
  notes, the note on latencies, idle ratio and clock trunks, and the
  bit-exact reference model.
- The carrier-phase loop (DR-10), which `model/carrier_phase.py` passes
  every 15 degrees of common phase and every 30 degrees between the
  polarizations, at each constellation, with 0.5 MHz of offset and phase
  noise (run 027).
- Full-size RTL of both levels. The bench passes at both levels, with
  coverage and mutants (run 051). Its run `+test=config_changes` checks
  the configuration hold and, around a change of `BLOCK_LENGTH`, the
  framing and the dropped count against the specification's sections 3.7
  and 5.
- The partition: GDS and views, whole sign-off PASS, with views that
  state a 150 ps input slew limit and are timed at it, and fast views
  whose clock-to-output arcs are the netlist's early paths.
- The top's sign-off checks, all but the die-area goal (run 051): timing
  positive at SS, TT and FF in both modes, slew, DRC, LVS, IR drop and
  clocks.
- Flat timing across the hierarchy in both modes at SS and FF (run 051).
- Clock-tree slew at both levels, every corner and mode (run 051).
- The top's grid, sized from the full-load current, within the IR limit
  at both levels; the grid stage keeps every stack under its M8 strap.
- The SLVT share at both levels (run 051).
- Hand-off views (`make handoff`) and pin orders (PIN ORDER CHECK PASS)
  from run 051's final databases for release 1.5 (run 052).
- Both levels rebuilt by one uninterrupted `make signoff` from an empty
  `build/` (run 053, 4 h 47 min), byte for byte the databases of run
  051.
- One set of back-end stage scripts for both levels, with each level's
  differences as settings in `flow/back_end.mk`.

Open (in `signoff/pending` where sign-off or a project check reads it):
- The die is 288.954 um by 473.04 um, 136,687 um2, against the goal of
  109,330 um2 set from the first RTL freeze's outline (pending); it
  follows from the synthesized areas at 52% starting utilization
  (specification, floorplan).
- Clock trunks leave their layers in short jogs beside buffer pins at
  both levels, since ASAP7's M3/M5 and M2/M4 tracks do not line up
  (pending).
- The design is 1.9 (partition) and 3.0 (top) times the size estimate
  (pending).
- The top keeps 33.8 ps of slew margin on an output in mode shift
  (286.2 ps at SS) and 5.7 ps on its worst clock-tree pin (54.3 ps at
  SS). The ECO mends a pin over either limit by a flavour swap; a net
  whose slew is made on its wire alone would need a buffer and a new
  route of the top.
- The top's port hold margin puts a hold buffer between each of the
  ports `sym_in_valid` and `sym_in_start` and its input buffer, ahead of
  its fan-out to every partition, so flat boundary setup at SS from these
  ports is +58.7 ps (run 051; +68.4 ps without the margin, run 042). The
  partitions' own input hold checks do not need these buffers: on run 045's clock-tree database at FF,
  with the margin off, `sym_in_valid` and `sym_in_start` reach every
  partition pin with 89 ps or more of hold slack, against 54 and 57 ps
  at `band_start` and `band_valid`. Keeping the repair off the nets from
  the ports to their input buffers should move such buffers after the
  fan-out; this has not been tried.
- The slow and typical views keep the timing-model writer's late arcs,
  with the constraints' 5 fF output load counted in: setup from the
  partitions' outputs is timed with extra delay (about 33 ps at SS on
  `gradient_data[35]`). This is on the safe side, but it costs margin.
- The top's worst setup at SS is +11.5 ps, inside `u_matrix_build`
  (from `sine1_late[10]` to `sine_alpha_imaginary[21]`); the worst path
  of this block moves with the route around it (runs/runs.rst).
- Cells with slack are not moved to RVT after routing, and the partition
  has no Vt recovery (specification, power and threshold voltages).
- Two mutants are caught only by an extra bench, which does not count at
  a release. The top's mutant 16 holds the band's clock-gate enable at 1,
  which changes power and, by argument, no output (sign-off's proof did
  not decide it); the bench of the root clock gates
  (`tb/xpm_tracker_gate_tb.sv`) counts each gate's edges and catches it
  (run 046). The partition's mutant 97, which loads `gradient_data` in
  every cycle, is caught by the partition's own bench
  (`tb/xpm_partition_tb.sv`); at a release the partition's control
  mutants read 95.0%.
- The bench run `+test=crossing` fails its own precondition with
  `+seed=1` (f is -16 after the snapshot reads, too small to show, and
  the check that follows fails with it), on this RTL and on that of
  commit a467fed; it passes without a seed, which is how sign-off runs
  it, and with seeds 2 and 3.
- The dropped-count sweep of `+test=config_changes` changes
  `BLOCK_LENGTH` from 4 to 16 only; the change from 16 to 4 meets the
  same RTL but is not swept.
- CI is at the aim of 20 minutes on an idle machine (runs/ci-trial.rst).
  It gets there by placing the top without its timing-driven passes, so
  CI neither exercises that mode nor judges the top's slack at placement,
  which the build of record does.
- The band's framing repeats the partition's framing module; sharing one
  module would change the partition's RTL.

## Building and testing

The project needs the installed `signoff` command (the project's
sign-off), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3, and the ASAP7 platform
found through `FLOW_HOME` and `PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks at both levels, model, carrier-phase test and vectors, and the top's synthesis, beside the partition's flow through global placement; then the top through global placement (without its timing-driven passes) on interim partition views from that placement, beside the partition's detailed placement, with the floorplan and early constraint checks |
| `make place` | synthesis, floorplan, power grid and placement of both levels |
| `make back-end-partition` | clock tree, routing, fill, GDS and views of the partition |
| `make back-end-top` | the same for the top, on the partition's final views (`TOP_VIEWS=interim` takes the placed partition's) |
| `make checks` | the project's checks beside sign-off, on the final databases |
| `make handoff` | each level's GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes and pin list, into `build/handoff/LEVEL/` |
| `make check-pin-order` | the lane order of both final databases, and its bad case |
| `make signoff` | every level rebuilt to GDS where its inputs changed, both sign-off runs and the project's checks; the partition's sign-off runs beside the top's back end and the checks beside the top's sign-off; `SIGNOFF_FLAGS=--record` records the figures |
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
| `tb/` | self-checking testbenches of `xpm_tracker`, of its root clock gates, and of one `xpm_partition` alone |
| `model/` | bit-exact reference model, carrier-phase test and vector generator |
| `tests/cases/` | generated vectors and the bad inputs of the project's checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | project checks beside sign-off, and the CI steps |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and layout pictures |
