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

*The routed top level (run 037): eight partitions in one column and the
band of shared logic in the middle, with the band's M7 buses over the
partitions.*

## Release 1.0

Release 1.0 is commit 6cfd92c (run 037, runs/038-release-1.0.rst). The
design is **not signed off**: the partition passes its sign-off and its
release bars (SIGNOFF PASS), and the top does not, with the items below
open. Its figures come from run 037, `make signoff` from a clean clone,
which was not whole: it was interrupted once and continued on later
flows (partition and the top's stages through placement and clock trees
at commit 47ed0af, global and detailed route at 42a9d2b, ECO route,
finish and GDS at d8af868, hand-off views at 3dd59a5;
runs/037-clean-signoff.rst). The hand-off views were built from its final
databases (`make handoff`).

| Configuration | Run | Verdict |
|---|---|---|
| `signoff/xpm_partition.toml` | `make signoff-partition` | SIGNOFF PASS, 28 checks |
| `signoff/xpm_partition.toml` | `--release` | SIGNOFF PASS, 28 checks |
| `signoff/xpm_tracker.toml` | `make signoff-top` | SIGNOFF FAIL, 26 checks pass; failed slack (a stale pending row, since removed) and record (figures moved since run 031, since recorded); open electrical, goals |
| `signoff/xpm_tracker.toml` | `--record` | SIGNOFF OPEN, 27 checks pass; open electrical, goals |
| `signoff/xpm_tracker.toml` | `--release` | SIGNOFF FAIL, 28 checks pass (record among them); failed electrical, goals (the release bars fail every open item) |

## Status

The partition (run 028, rebuilt byte for byte in run 037) passes its
whole sign-off. The sixth freeze's top (run 037) meets setup and hold at
every corner and mode in sign-off (+0.4 ps at SS, hold +4.1 ps at FF),
IR drop, DRC, LVS, clocks, levels, coverage and mutants, and stays open
on three items, each in `signoff/pending` with its cause:
- electrical: 19 to 33 pins over Liberty's 320 ps of slew. The ECO stage
  repairs the first detailed route and then routes the whole top again,
  so the route signed off is not the one repaired; one repeater input
  reads 532 ps where the new global route sent its net 330 um round the
  east channel on M2 and M3.
- the die-area goal: 136,687 um2 against 109,330 um2, the first freeze's
  outline.
- the project's checks: flat timing misses by 50.9 ps at SS on the
  `sym_in_valid` boundary path into `u_partition_0`, which the top's
  sign-off passes because the partition's Liberty view has a scalar setup
  constraint and no slew limit on that pin, where 510 ps of slew arrives; the clock-tree
  slew check finds 12 partition pins at 65.4 ps and 2 top pins at 72.3 ps
  at SS (the band's root clock gate); the clock trunks leave their layers
  for 77.5 um (partition) and 336.8 um (top).

The RTL is frozen at commit 7a5066f, the sixth freeze. The second freeze
(commit 3d51400) changed the estimation path for the carrier phase (DR-10
in the design review). The third (commit 847ae49) registers α and β of the
matrix build once for each pair of turns, because the routed top of the
second freeze spent 220 ps of its worst path in fan-out buffers. The
fourth (commit dcc6538) spreads the products of α and β over two edges,
rounds the turn sums straight into the broadcast register and copies the
angle update's steps beside their multipliers (run 031 missed setup at SS
by 65.1 ps). The fifth (commit 43547f8) and the sixth take the product of
each step and its total gradient out of the cycle of its rounding and
saturation (specification, sections 3.8 and 3.10). Every change keeps
each value and the loop latency of 21 cycles, the partition's RTL did not
change, and the bench passes unchanged. The die is 288.954 um by
473.04 um, 136,687 um2, 1.64 times as tall as it is wide, derived from
the sixth freeze's synthesis at 52% starting utilization (specification,
floorplan).

The next table compares the targets of the specification with what was
measured. Run 028 comes from commit 89bd461; run 037 from the commits
named above; run 027 from the model at its commit (runs/runs.rst). Slack
and power rest on the SRAM's typical-only view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 16 symbols per cycle | 16.0 | bench `+test=workload`, run 037 at both levels |
| Update loop latency | at most 24 cycles | 21 | bench, matched at the ports, run 037 |
| Input to output latency, block of 16 | at most 48 cycles | 40 | bench `+test=workload`, run 037 |
| Common carrier phase, offset, phase noise | tracked | every 15 degrees at QPSK, 16-QAM, 64-QAM, 0.5 MHz, 100/30/10 kHz | `model/carrier_phase.py`, run 027 |
| Partition size | about 27,000 instances | 52,261 synthesized, 60,840 placed | runs 028, 037 |
| Top's own logic | about 17,000 instances | 50,478 synthesized, 53,561 placed | run 037 |
| Partition setup and hold, SS/TT/FF | no negative slack | setup +11.2 ps at SS, hold +6.4 ps at FF | runs 028, 037 |
| Top setup and hold, SS/TT/FF | no negative slack | setup +0.4 ps at SS, +163.5 ps at TT, +218.8 ps at FF; hold +4.1 ps at FF; mode shift +159.0 ps at SS | run 037 |
| Flat timing across the hierarchy, both modes | no negative slack | func at SS: setup -50.9 ps on the `sym_in_valid` boundary path (pending), hold +24.1 ps; func at FF +137.7 ps, hold +4.1 ps; shift passes | run 037, `make checks` |
| Slew on every pin | Liberty's 320 ps | 19 pins over at SS, worst 532.0 ps (pending) | run 037 |
| Partition static IR drop | at most 1% | 0.53% | run 028 |
| Top static IR drop, at the bumps | at most 2% | 1.88% VDD (11.9 mV), 1.23% VSS; 2.41% with the partition's 0.53%, against 3% a rail | run 037 |
| SRAM power in sign-off | 3 mW each | 3.19 mW | run 028 |
| Partition power | | 26.67 mW | runs 028, 037 |
| Top power, with the partitions | | 222.2 mW | run 037 |
| Partition starting utilization | 52% | 52.0% | run 028 floorplan |
| Channels | at most 10 um | 4.32 um between rows; west and east 9.936 um | run 037 |
| Die aspect ratio | about 1.6 | 1.637 | run 037 |
| Die area | goal at most 109,330 um2 | 136,687 um2 (pending) | run 037 |
| SLVT share of cells | at most 32% | 27.1% partition, 29.7% top | run 037, `make checks` |
| Idle over full-load power | at most 15% | 12.15% (24.343 over 200.386 mW, SS) | run 037, `make checks` |
| Clock-pin slew at TT | at most 60 ps | 23.6 ps partition (final stage report), 41.0 ps at the top's registers (sign-off) | runs 028, 037 |
| Clock-tree slew, every pin, each corner and mode | at most 60 ps | partition 65.4 ps at SS on 12 of 2,687 pins; top 72.3 ps at SS on 2 of 4,200 (pending); TT and FF pass | run 037, `make checks` |
| Clock trunks on M5-M6 (partition) | all trunk wire | 77.5 um off the layers, 1,986.0 um on (NOT MET) | run 037, `make checks` |
| Clock trunks on M6-M7 (top) | all trunk wire | 336.8 um off the layers, 2,816.7 um on (NOT MET) | run 037, `make checks` |
| Padding of cells with six or more signal pins | one site each side | met at both levels | run 037 |
| Every fourth M7 track free | no shape | met: 1,129 of 4,515 tracks reserved, 0 of 208,138 M7 shapes on them | run 037 |
| Scan chains | 4 per partition, 3 + 1 in the band | 36 chains, all shifted with 0 bit errors | run 037, `make checks` |
| Coverage | 90% lines and branches | partition 100% and 100%; top 99.46% and 99.35% | run 037 |
| Mutants | 85% of 30, 70% of 20 control | partition 100% and 95.0%; top 96.7% and 100%, one survivor (the band's clock-gate enable held at 1) | runs 028, 037 |

## What is closed and what is open

Closed:
- Specification, interface, design review (including the review of the
  carrier-phase change, DR-15 to DR-21), integration notes, the note on
  latencies, idle ratio and clock trunks, and the bit-exact reference
  model.
- The carrier-phase loop (DR-10), which `model/carrier_phase.py` passes
  every 15 degrees of common phase and every 30 degrees between the
  polarizations, at each constellation, with 0.5 MHz of offset and phase
  noise (run 027).
- Full-size RTL of both levels, frozen at commit 7a5066f (sixth freeze).
  The bench passes at both levels, coverage and mutants pass.
- The partition: GDS and views, whole sign-off PASS (run 028), rebuilt
  from a clean clone byte for byte with sign-off PASS and release PASS
  (run 037).
- The top's timing in sign-off: setup and hold positive at SS, TT and FF
  in both modes (run 037), after the fourth to sixth freezes and the
  flow's repair at global route.
- The top's grid sized from the full-load current, within the IR limit
  at both levels; the top's supply straps cut back from the partitions'
  M5 pins, which let the top route with 0 violations.
- Clock trees: register clock pins within 60 ps at both levels; the clock
  port buffers stand at their pins.
- The SLVT share at both levels, the top's by the ECO's recovery of 2,011
  SLVT cells with slack to LVT.
- Hand-off views (`make handoff`) of run 037 and pin orders, with the
  lane order checked (`make check-pin-order`, PIN ORDER CHECK PASS).
- One set of back-end stage scripts for both levels, with the level's
  differences as settings in `flow/back_end.mk` (run 032).

Open (in `signoff/pending` where sign-off or a project check reads it):
- Slew (sign-off electrical): the route that is signed off is not the
  one the ECO repaired (runs/037-clean-signoff.rst). The next step is a
  repair on the final route whose route keeps the other wires, or a
  global route that keeps channel-to-channel hops over the partitions on
  M7.
- Flat timing: the `sym_in_valid` and `sym_in_start` boundary paths into
  the partitions miss by up to 50.9 ps at SS flat, while the top's
  sign-off with the partition's Liberty view passes them. The view gives
  these pins a scalar setup constraint, written at one input slew, and no
  slew limit, while the top's net of five loads into the partitions'
  pins arrives with 510 ps of slew at `u_partition_0/sym_in_valid` at TT (sign-off's
  report); neither the top's timing nor its slew check sees that. The
  fix is a slew limit on the partitions' input pins at the top (or views
  with slew-indexed constraints) and a repeater for each partition.
- Clock-tree slew: 12 partition pins at 65.4 ps and 2 top pins at
  72.3 ps at SS (the band's root clock gate, an RVT ICGx2, and the buffer
  it drives). Trunk nets at twice the width broke M5's rule of rectangles
  only (run 033).
- Clock trunks leave their layers in short jogs beside buffer pins at
  both levels, since ASAP7's M3/M5 and M2/M4 tracks do not line up.
- The die is 136,687 um2 against the goal of 109,330 um2 set from the
  first freeze.
- `make signoff` has not run whole from a clean clone on one commit: the
  top's flow takes about 5.5 hours (two detailed routes of about 2.3
  hours each, the second after the ECO), and run 037 was continued over
  three flow commits.
- Until commit 8482344 (release 1.0 included), the placement stages did
  not hash the macros' Liberty views (only the floorplan stage did), so a
  change of the partition's views alone, with the same abstract, did not
  place the top again; the next commit hashes them, which makes an
  existing build folder place both levels again. Run 037 built the top
  on the final views from its floorplan on, so its figures stand.
- CI: a fresh clone of commit 7032bda passed its twelve steps in 21
  minutes on an idle machine (runs/ci-trial.rst), against an aim of 20;
  the partition's flow and the top's placement take 20 of them.
- Cells with slack are not moved to RVT after routing, and the partition
  has no Vt recovery (specification, power and threshold voltages).
- One mutant survives at each level and is argued equivalent at the
  ports: at the top it holds the band's clock-gate enable at 1, which
  changes power and no output.
- The design is 1.9 (partition) and 3.0 (top) times the size estimate.
- The band's framing repeats the partition's framing module; sharing one
  module would change the RTL, and the freezes of this revision changed
  it for timing alone.

## Building and testing

The project needs the installed `signoff` command (the project's
sign-off), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3, and the ASAP7 platform
found through `FLOW_HOME` and `PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks at both levels, model, carrier-phase test and vectors, and the top's synthesis, beside the partition's flow through global placement; then the top through global placement on interim partition views from that placement, beside the partition's detailed placement, with the floorplan and early constraint checks |
| `make place` | synthesis, floorplan, power grid and placement of both levels |
| `make back-end-partition` | clock tree, routing, fill, GDS and views of the partition |
| `make back-end-top` | the same for the top, on the partition's final views (`TOP_VIEWS=interim` takes the placed partition's) |
| `make checks` | the project's checks beside sign-off, on the final databases |
| `make handoff` | each level's GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes and pin list, into `build/handoff/LEVEL/` |
| `make check-pin-order` | the lane order of both final databases, and its bad case |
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
