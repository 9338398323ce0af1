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

*The routed top level (run 049): eight partitions in one column and the
band of shared logic in the middle, with the band's M7 buses over the
partitions.*

## Release 1.4

Release 1.4 is the commit that adds runs/050-release-1.4.rst: the design
and flow of commit a9f56bf (the band's mended RTL of commit 2c8d7d4, the
bench of commit 2548622, and the ECO stage that reads slew at the shift
output load), which run 049 built (runs/049-eco-slew.rst), with that
run's sign-off record. The design is **not signed off**: the partition
passes its sign-off and its release bars (SIGNOFF PASS), and the top does
not, with the die-area goal open; of the project's checks, flat timing
and clock-tree slew pass, and the clock-trunk rule fails (see Status).
The hand-off views were built from run 049's final databases (`make
handoff`), and the pin orders pass their lane check.

| Configuration | Run | Verdict |
|---|---|---|
| `signoff/xpm_partition.toml` | `--record`, in `make signoff`, run 049 | SIGNOFF PASS, 27 checks (record recorded) |
| `signoff/xpm_partition.toml` | `--release`, run 050 | SIGNOFF PASS, 28 checks; control mutants 95.0% by the main bench alone |
| `signoff/xpm_tracker.toml` | `--record`, in `make signoff`, run 049 | SIGNOFF OPEN, 28 checks pass; open goals (die area) |
| `signoff/xpm_tracker.toml` | `--release`, run 050 | SIGNOFF FAIL, 29 checks pass (record among them); failed goals (die area; the release bars fail every open item); mutants 96.7% by the main bench alone |

## Release 1.3

Release 1.3 is commit 62d7765 (runs/047-release-1.3.rst), which release
1.4 replaces; it carries the two band defects that commit 2c8d7d4 mends.
It holds the design
and flow of commit 19c8335, which run 045 built with one uninterrupted
`make signoff` from an empty `build/` on a fresh clone of commit 5010106
(runs/045-clean-signoff.rst), with that run's sign-off record, and the
bench of the root clock gates (run 046). The design is **not signed
off**: the partition passes its sign-off and its release bars (SIGNOFF
PASS), and the top does not, with the die-area goal open; of the
project's checks, flat timing passes in both modes and the clock-trunk
rule fails (see Status). The hand-off views were built from run 045's
final databases (`make handoff`), and the pin orders pass their lane
check.

| Configuration | Run | Verdict |
|---|---|---|
| `signoff/xpm_partition.toml` | `--record`, in `make signoff`, run 045 | SIGNOFF PASS, 27 checks (record recorded) |
| `signoff/xpm_partition.toml` | `--release`, run 047 | SIGNOFF PASS, 28 checks; control mutants 95.0% by the main bench alone |
| `signoff/xpm_tracker.toml` | `--record`, in `make signoff`, run 045 | SIGNOFF OPEN, 28 checks pass; open goals (die area) |
| `signoff/xpm_tracker.toml` | `--release`, run 047 | SIGNOFF FAIL, 29 checks pass (record among them); failed goals (die area; the release bars fail every open item); mutants 96.7% by the main bench alone |

## Release 1.2

Release 1.2 is commit 9c0e060 (runs/044-release-1.2.rst), which
release 1.3 replaces: the design
and flow of commit 19c8335, which run 043 built from an empty `build/`
with `make signoff` (stopped once at the top's clock tree and continued
in the same build folder; runs/043-clean-signoff.rst), with that run's
sign-off record. The design is **not signed off**: the partition passes
its sign-off and its release bars (SIGNOFF PASS), and the top does not,
with the die-area goal open; of the project's checks, flat timing passes
in both modes and the clock-trunk rule fails (see Status). The hand-off
views were built from run 043's final databases (`make handoff`), and
the pin orders pass their lane check.

| Configuration | Run | Verdict |
|---|---|---|
| `signoff/xpm_partition.toml` | `--record`, in `make signoff`, run 043 | SIGNOFF PASS, 27 checks (record recorded) |
| `signoff/xpm_partition.toml` | `--release`, run 044 | SIGNOFF PASS, 28 checks; control mutants 95.0% by the main bench alone |
| `signoff/xpm_tracker.toml` | `--record`, in `make signoff`, run 043 | SIGNOFF OPEN, 28 checks pass; open goals (die area) |
| `signoff/xpm_tracker.toml` | `--release`, run 044 | SIGNOFF FAIL, 29 checks pass (record among them); failed goals (die area; the release bars fail every open item) |

## Release 1.1

Release 1.1 is commit 20e399c (runs/041-release-1.1.rst), which
release 1.2 replaces: the design
and flow of commit e2d482e, which run 040 built with one uninterrupted
`make signoff` from an empty `build/`, with that run's sign-off record.
The design is **not signed off**: the partition passes its sign-off and
its release bars (SIGNOFF PASS), and the top does not, with the die-area
goal open; the project's flat-timing and clock-trunk checks fail (see
Status). The hand-off views were built from run 040's final databases
(`make handoff`), and the pin orders pass their lane check. The commits
after it change the partition's fast view, the top's fast hand-off view,
the partition's bench and the top's hold margin on its inputs (see
Status); release 1.1's files do not have them.

| Configuration | Run | Verdict |
|---|---|---|
| `signoff/xpm_partition.toml` | `--record`, in `make signoff`, run 040 | SIGNOFF PASS, 27 checks (record recorded) |
| `signoff/xpm_partition.toml` | `--release`, run 041 | SIGNOFF PASS, 28 checks |
| `signoff/xpm_tracker.toml` | `--record`, in `make signoff`, run 040 | SIGNOFF OPEN, 28 checks pass; open goals (die area) |
| `signoff/xpm_tracker.toml` | `--release`, run 041 | SIGNOFF FAIL, 29 checks pass (record among them); failed goals (die area; the release bars fail every open item) |

## Release 1.0

Release 1.0 is commit 6cfd92c (run 037, runs/038-release-1.0.rst). The
design is **not signed off**: the partition passes its sign-off and its
release bars (SIGNOFF PASS), and the top does not, with slew and the
die-area goal open. Its figures come from run 037, `make signoff` from a clean clone,
which was not whole: it was interrupted once and continued on later
flows (partition and the top's stages through placement and clock trees
at commit 47ed0af, global and detailed route at 42a9d2b, ECO route,
finish and GDS at d8af868, hand-off views at 3dd59a5;
runs/037-clean-signoff.rst). The hand-off views were built from its final
databases (`make handoff`). Release 1.1 replaces it.

| Configuration | Run | Verdict |
|---|---|---|
| `signoff/xpm_partition.toml` | `make signoff-partition` | SIGNOFF PASS, 28 checks |
| `signoff/xpm_partition.toml` | `--release` | SIGNOFF PASS, 28 checks |
| `signoff/xpm_tracker.toml` | `make signoff-top` | SIGNOFF FAIL, 26 checks pass; failed slack (a stale pending row, since removed) and record (figures moved since run 031, since recorded); open electrical, goals |
| `signoff/xpm_tracker.toml` | `--record` | SIGNOFF OPEN, 27 checks pass; open electrical, goals |
| `signoff/xpm_tracker.toml` | `--release` | SIGNOFF FAIL, 28 checks pass (record among them); failed electrical, goals (the release bars fail every open item) |

## Status

Run 048 (runs/048-band-mend.rst) laid both levels out again on the band's
mended RTL (commit 2c8d7d4: a configuration write is held while a
transfer is pending, and the band's framing copy restarts over the same
input cycles as the partitions' framing; interface definition, section
2.3, and specification, section 5), in a new checkout with an empty
`build/`, with the bench of commit 2548622. Its top failed one slew limit
in mode shift and the project's clock-tree slew limit by 0.7 ps. Run 049
(runs/049-eco-slew.rst, commit a9f56bf) mended both in the top's ECO
stage and ran `make signoff SIGNOFF_FLAGS=--record` again in run 048's
build folder, which rebuilt the top from its ECO:

- Partition: SIGNOFF PASS (27), figures equal to run 045's (its RTL and
  flow did not change).
- Top: SIGNOFF OPEN, 28 checks pass; open goals (die area) only. Setup
  +11.6 ps at SS, +172.2 ps at TT, +253.6 ps at FF; hold +7.2 ps at FF;
  mode shift +152.8 ps; slew 0 pins over in both modes (worst 306.9 ps at
  SS in mode shift); 223.2 mW; IR 1.89%; DRC and LVS clean.
- Project checks: flat timing PASS in both modes at SS and FF; clock-tree
  slew PASS (top 58.3 ps at SS); Vt share, idle ratio, scan shift and
  four-state PASS; clock trunks NOT MET (132.5 um and 254.2 um off their
  layers).
- The bench run `+test=config_changes` fails on the RTL before the mend
  and passes after it (commit 2c8d7d4's message).

The design is therefore **not signed off** on the die-area goal, and the
project's trunk check fails. The rest of this section describes run 045,
the last build on the RTL before the mend, whose figures stand for the
partition.

Run 045 (runs/045-clean-signoff.rst) is one uninterrupted `make signoff
SIGNOFF_FLAGS=--record` from a fresh clone of commit 5010106 with an
empty `build/` (the flow, constraints and sources of commit 19c8335).
Make time was 3 h 27 min. Every database came out byte for byte as in run
043 (runs/043-clean-signoff.rst), which was stopped once at the top's
clock tree and continued, so the figures below, named after run 043, are
also run 045's. The partition passes its whole sign-off (SIGNOFF PASS).
The top passes every sign-off check but one goal (SIGNOFF OPEN: goals,
the die area): timing at every corner and mode, slew and load, IR drop,
DRC, LVS, clocks and the rest. The project's checks pass but one: flat
timing across the hierarchy passes in both modes at SS and FF, and the
clock-trunk rule is not met.

Fixed since run 042: flat hold at FF missed by 0.5 ps from the port
`sym_in_valid` to `band_valid`, which the top's sign-off read at +2.5 ps.
The flat analysis counts the port budgets from a mean clock arrival 3.0 ps
earlier than the top's own sign-off, and the global route's estimate read
that path 17.6 ps slower than the extracted route, so its hold repair left
it alone. The top's clock-tree and global-route repairs now keep 20 ps
more hold slack on the paths from the data inputs (`PORT_HOLD_MARGIN`;
specification, timing budgets), and flat hold at FF is +1.8 ps (inside the
partitions) with boundary hold +12.3 ps.

Still open, each in `signoff/pending` with its cause:
- the die-area goal: 136,687 um2 against 109,330 um2, the first freeze's
  outline.
- clock trunks: 132.5 um (partition) and 254.2 um (top, run 049; 427.1 um
  in run 045) of trunk wire off their layers, in short jogs beside buffer
  pins.

| Configuration | Run | Verdict |
|---|---|---|
| `signoff/xpm_partition.toml` | `--record`, in `make signoff`, run 045 (commit 5010106) | SIGNOFF PASS, 27 checks (figures recorded, equal to run 043's) |
| `signoff/xpm_tracker.toml` | `--record`, in `make signoff`, run 045 (commit 5010106) | SIGNOFF OPEN, 28 checks pass; open goals (die area) |
| `signoff/xpm_tracker.toml` | `--only lock,design,bench,coverage,mutants`, run 046 | PARTIAL, 5 checks pass; mutants 100% and 100% with the bench of the root clock gates |
| `signoff/xpm_partition.toml` | `--record`, in `make signoff`, run 049 (commit a9f56bf) | SIGNOFF PASS, 27 checks (figures equal to run 045's) |
| `signoff/xpm_tracker.toml` | `--record`, in `make signoff`, run 049 (commit a9f56bf) | SIGNOFF OPEN, 28 checks pass; open goals (die area) |

The design is therefore **not signed off** on the die-area goal, and the
project's trunk check fails on the item above.

The band's RTL changed last at commit 2c8d7d4, which mends the
configuration hold and the framing restart; before it, the RTL was frozen
at commit 7a5066f, the sixth freeze. The second freeze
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
measured. Run 049's figures come from the RTL of commit 2c8d7d4 with the
flow of commit a9f56bf and the bench of commit 2548622. Run 043's figures
come from commit 19c8335, and run 045
(commit 5010106, the same flow) repeated every one of them (the partition's
databases and the top's through placement were made in the run's first
part, at commit 7f06704, and came out byte for byte those of run 042);
run 042's from commit 24dbf2e, on databases that run 043 repeated; run
046's (the top's function checks with the bench of the root clock gates)
from the commit that adds its record; run 027 from the model at its
commit (runs/runs.rst). Slack and
power rest on the SRAM's typical-only view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 16 symbols per cycle | 16.0 | bench `+test=workload`, run 043 at both levels |
| Update loop latency | at most 24 cycles | 21 | bench, matched at the ports, run 043 |
| Input to output latency, block of 16 | at most 48 cycles | 40 | bench `+test=workload`, run 043 |
| Common carrier phase, offset, phase noise | tracked | every 15 degrees at QPSK, 16-QAM, 64-QAM, 0.5 MHz, 100/30/10 kHz | `model/carrier_phase.py`, run 027 |
| Partition size | about 27,000 instances | 52,261 synthesized, 61,418 placed | runs 043 and 045 |
| Top's own logic | about 17,000 instances | 50,513 synthesized, 55,083 placed | run 049 (runs 043 and 045: 50,478 and 55,229) |
| Partition setup and hold, SS/TT/FF | no negative slack | setup +14.9 ps at SS, +202.1 ps at TT, +242.1 ps at FF; hold +0.8 ps at FF | runs 043 and 045 |
| Top setup and hold, SS/TT/FF | no negative slack | setup +11.6 ps at SS, +172.2 ps at TT, +253.6 ps at FF; hold +7.2 ps at FF; mode shift +152.8 ps at SS | run 049 (runs 043 and 045: +5.3 ps at SS, hold +6.7 ps) |
| Flat timing across the hierarchy, both modes | no negative slack | func at SS: worst +11.6 ps, boundary setup +36.4 ps, hold +17.0 ps; func at FF: hold +1.8 ps (inside the partitions), boundary hold +8.3 ps; shift at SS +148.3 ps, hold at FF +8.9 ps | run 049, `make checks` |
| Slew on every pin | Liberty's 320 ps, 150 ps at partition inputs | 0 pins over at both levels; top's worst 306.9 ps at SS in mode shift (`scan_out` output buffer) | run 049 (run 048: 350.5 ps, 1 pin over) |
| Partition static IR drop | at most 1% | 0.39% | runs 043 and 045 |
| Top static IR drop, at the bumps | at most 2% | 1.89% VDD (11.9 mV), 1.24% VSS; 2.28% with the partition's 0.39%, against 3% a rail | run 049 |
| SRAM power in sign-off | 3 mW each | 3.19 mW | run 042 |
| Partition power | | 26.76 mW | runs 043 and 045 |
| Top power, with the partitions | | 223.2 mW | run 049 |
| Partition starting utilization | 52% | 52.0% | run 028 floorplan (the same floorplan since) |
| Channels | at most 10 um | 4.32 um between rows; west and east 9.936 um | run 042 |
| Die aspect ratio | about 1.6 | 1.637 | run 042 |
| Die area | goal at most 109,330 um2 | 136,687 um2 (pending) | runs 043 and 045 |
| SLVT share of cells | at most 32% | 26.5% partition, 30.0% top | run 049, `make checks` |
| Idle over full-load power | at most 15% | 12.05% | run 049, `make checks` (12.04% in runs 043 and 045) |
| Clock-pin slew at TT | at most 60 ps | 21.3 ps partition (runs 043 and 045), 55.0 ps at the top's register clock pins (sign-off) | run 049 |
| Clock-tree slew, every pin, each corner and mode | at most 60 ps | partition 58.8 ps at SS; top 58.3 ps at SS, 55.0 ps at TT, 54.4 ps at FF | run 049, `make checks` (run 048: top 60.7 ps at SS) |
| Clock trunks on M5-M6 (partition) | all trunk wire | 132.5 um off the layers, 1,896.0 um on (NOT MET) | runs 043 and 045, `make checks` |
| Clock trunks on M6-M7 (top) | all trunk wire | 254.2 um off the layers (NOT MET) | run 049, `make checks` (427.1 um in runs 043 and 045) |
| Padding of cells with six or more signal pins | one site each side | met at both levels | runs 043 and 045 |
| Every fourth M7 track free | no shape | met: 1,129 of 4,515 tracks reserved, 0 of 200,661 M7 shapes on them | runs 043 and 045 |
| Scan chains | 4 per partition, 3 + 1 in the band | 36 chains, all shifted with 0 bit errors | runs 043 and 045, `make checks` |
| Coverage | 90% lines and branches | partition 100% and 100%; top 99.46% and 99.35% | runs 043 and 045 |
| Mutants | 85% of 30, 70% of 20 control | partition 100% and 100% with its own bench (95.0% by the tracker's bench alone, which binds at a release); top 100% and 100% with the bench of the root clock gates (96.7% and 100% by the tracker's bench alone, which binds at a release) | partition runs 043 and 045; top run 046 |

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
- The partition: GDS and views, whole sign-off PASS (runs 039, 040, 042
  and 043), with views that state a 150 ps input slew limit and are timed at
  it, and fast views whose clock-to-output arcs are the netlist's early
  paths (run 042).
- The band's configuration hold and framing restart (commit 2c8d7d4),
  with bench runs that fail before the mend and pass after it; the
  interface definition and specification state the edges and bounds of
  the ports (commit 6ae713a).
- The top's sign-off checks, all but the die-area goal (run 049, on the
  mended RTL): timing positive at SS, TT and FF in both modes (setup
  +11.6 ps at SS, hold +7.2 ps at FF), slew (0 pins over in both modes,
  since the ECO reads slew at the shift load), DRC, LVS, IR, clocks.
- Flat timing across the hierarchy in both modes at SS and FF (runs 043
  and 049):
  the gradient paths that missed hold by 2.7 ps in run 040 pass since the
  fast views' early arcs (run 042; boundary hold at FF +12.3 ps in run
  043), and the port path into `band_valid` that missed by 0.5 ps in run
  042 passes with the top's port hold margin (run 043).
- Both levels rebuilt by one uninterrupted `make signoff` from an empty
  `build/` on the final flow (run 045, commit 5010106, 3 h 27 min), byte
  for byte the databases of run 043.
- Clock-tree slew at both levels, every corner and mode (top 58.3 ps at
  SS in run 049, with the band tree's upper levels at BUFx24 and the ECO's
  SLVT swap of one leaf that read 60.7 ps in run 048; partition 58.8 ps).
- The top's grid sized from the full-load current, within the IR limit
  at both levels; the grid stage itself keeps every stack under its M8
  strap (runs 040, 042 and 043).
- The SLVT share at both levels, the top's by the ECO's recovery of 1,784
  SLVT cells with slack to LVT (run 043).
- Hand-off views (`make handoff`) and pin orders (PIN ORDER CHECK
  PASS), built from run 049's final databases in 11 minutes 21 s for
  release 1.4 (run 050).
- One set of back-end stage scripts for both levels, with the level's
  differences as settings in `flow/back_end.mk` (run 032).

Open (in `signoff/pending` where sign-off or a project check reads it):
- Run 049's top has 13.1 ps of slew margin on a `scan_out` output in mode
  shift (306.9 ps at SS), and its worst clock-tree pin 1.7 ps (58.3 ps at
  SS). Both are mended by flavour swaps in the ECO; a net whose slew is
  made on its wire alone would need a buffer and a new route of the top.
- The bench's `set_hclk_phase` set no phase in any run before commit
  2c8d7d4's (the simulator read `$realtime` inside an expression as whole
  nanoseconds), so the earlier runs that claim a spread of clock phases
  ran at phases that were not chosen; every run passes with the phases
  as given.
- The die is 136,687 um2 against the goal of 109,330 um2 set from the
  first freeze.
- The top's port hold margin put two hold buffers between the port
  `sym_in_valid` and its input buffer (one in the clock-tree stage, one
  in the global-route stage), ahead of its fan-out to every partition:
  flat boundary setup at SS is +37.2 ps (runs 043 and 045; +68.4 ps in
  run 042). The partitions' own input hold checks did not need them: on
  run 045's clock-tree database at FF (after its repair, so with the
  stem buffer's 14 ps in), with placement parasitics and the margin off,
  `sym_in_valid` and `sym_in_start` reach every partition pin with 89 ps
  or more of hold slack, against 54 and 57 ps at `band_start` and
  `band_valid`. The hold repair buffered the port's net,
  which has one load, where one buffer on the band's own branch would
  have served. Keeping the repair off the nets from the ports to their
  input buffers should move such buffers after the fan-out; this has not
  been tried.
- The slow and typical views keep the timing-model writer's late arcs,
  with the constraints' 5 fF output load counted in: setup from the
  partitions' outputs is timed with extra delay (about 33 ps at SS on
  `gradient_data[35]`). This is on the safe side, but it costs margin.
- Clock trunks leave their layers in short jogs beside buffer pins at
  both levels, since ASAP7's M3/M5 and M2/M4 tracks do not line up.
- The top's worst setup at SS is +5.3 ps (runs 043 and 045; +10.9 ps in run
  042, +1.2 ps in run 040), always on the same path inside
  `u_matrix_build`, which moves with the route around it.
- CI is at the aim of 20 minutes on an idle machine: a fresh clone of
  commit 62d7765 passed its twelve steps in 740 s here, and one of commit
  893dedb in 23 min 11 s beside the top's release sign-off
  (runs/ci-trial.rst). It gets there by placing the top
  in CI without its timing-driven passes (140 s in place of 20.6
  minutes), so CI neither exercises that mode nor judges the top's slack
  at placement, which the build of record does. Placing the top on views
  of the unplaced partition, to start it earlier, stopped its global
  placement (RSZ-2008) and was withdrawn (runs/ci-trial.rst).
- Cells with slack are not moved to RVT after routing, and the partition
  has no Vt recovery (specification, power and threshold voltages).
- Two mutants are caught only by an extra bench, which does not count at
  a release. The top's mutant 16 holds the band's clock-gate enable at 1,
  which changes power and, by argument, no output (sign-off's proof did
  not decide it); the bench of the root clock gates
  (`tb/xpm_tracker_gate_tb.sv`) counts each gate's edges and catches it
  (run 046), and at a release the top's first draw reads 96.7%. The
  partition's mutant 97, which loads `gradient_data` in every cycle, is
  caught by the partition's own bench (`tb/xpm_partition_tb.sv`); at a
  release the partition's control mutants read 95.0%.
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
