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

*The routed top level (run 031): eight partitions in one column and the
band of shared logic in the middle, with the band's M7 buses over the
partitions.*

## Status

The design is not signed off. The partition passes its whole sign-off run
(SIGNOFF PASS, 28 checks), in run 028 at commit 89bd461 and again in run
037, which rebuilt it from a clean clone and gave the same final DEF and
views byte for byte. The top's last sign-off is that of run 031 (third RTL
freeze, flow of commit a535ab4): SIGNOFF FAIL, 24 checks pass; setup at SS
(-65.1 ps), 31 to 48 scan-enable pins over Liberty's slew limit and the
die-area goal are open, and its levels check found no sign-off run of the
partition. Those misses were traced to two band stages with a product and
its rounding in one cycle, to a global-route stage whose repair was lost
when its cells were legalized, and to scan-enable nets whose routed slew
is half again their estimate (runs/034-top-fourth-freeze.rst).

The sixth freeze's top (run 036, flow of commit 42a9d2b) has been routed
but not signed off. Its global route meets setup at SS on its estimate
(+3.9 ps). Its first detailed route kept 13 violations where the band's
M5 supply straps end on partition pins' tracks 0.177 um outside
`u_partition_1`; after global route the flow now cuts such straps back
from the partitions' M5 pins (152 straps), and the detailed route then
ended with 0 violations. On the routed and extracted top, the ECO stage
read setup +7.9 ps at SS with `scan_enable` at 0 and hold +4.3 ps at FF
(its own timing, not sign-off's), repaired 18 slew violations with 15
buffers and 3 resized cells, and moved 2,011 SLVT cells with slack to LVT
(SLVT share 33.50% to 29.75%) without changing its worst setup. The ECO's
detailed route of the 276 changed nets had not ended at this revision, so
no final database, sign-off verdict or project check of the sixth freeze
exists. Run 037, `make signoff` from a clean clone, repeated run 028's
partition and run 036's top byte for byte through the clock trees and the
same router violations to 0 through the detailed route; it was continued
with the remaining targets of `make signoff` after the strap cut was added
(runs/037-clean-signoff.rst), and had reached the ECO stage at this
revision. The misses stand in `signoff/pending`, and the table below gives
the figures of runs 028 and 031 unless it says otherwise.

The RTL is frozen at commit 7a5066f, the sixth freeze. The second freeze
(commit 3d51400) changed the estimation path for the carrier phase (DR-10
in the design review). The third (commit 847ae49) registers α and β of the
matrix build once for each pair of turns, so that each copy drives two
multipliers rather than six, because the routed top of the second freeze
spent 220 ps of its worst path in fan-out buffers. The fourth (commit
dcc6538) spreads the products of α and β over two edges as exact parts,
rounds the turn sums straight into the broadcast register, and copies the
angle update's steps beside their multipliers, because the routed top of
the third freeze missed setup at SS by 65.1 ps on a 12 x 12 product with
its rounding in one cycle and by 63.1 ps on a step that crossed the band
from the ungated clock (run 031). The fifth (commit 43547f8) and the sixth
take the product of each step and its total gradient out of the cycle of
its rounding and saturation, because the fourth freeze's global route
still missed by 53.0 ps there (run 034): the fifth by two products of the
north and south sums at edge 10, which brought the global route to
-22.0 ps (run 035) but a die aspect of 1.651, the sixth by adding all
eight partial gradients at edge 9 and registering one product at edge 10
(specification, sections 3.8 and 3.10). Every change keeps each value and
the loop latency of 21 cycles, the partition's RTL did not change, and the
bench passes unchanged. The die is 288.954 um by 473.04 um, 136,687 um2,
1.64 times as tall as it is wide, derived from the sixth freeze's
synthesis at 52% starting utilization (specification, floorplan). That is
larger than the goal on `die_area_um2` (109,330 um2, the first freeze's
outline), which is listed in `signoff/pending`.

The next table compares the targets of the specification with what was
measured. Its runs come from these commits: run 028 from 89bd461, run 031
from a535ab4, run 035 from 43547f8, run 036 from 7a5066f (through
placement) and 42a9d2b (from global route on), run 037 from 47ed0af
(the partition) (runs/runs.rst). Slack and power rest on the SRAM's typical-only view and are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 16 symbols per cycle | 16.0 | bench `+test=workload`, runs 028, 031 |
| Update loop latency | at most 24 cycles | 21 | bench, matched at the ports |
| Input to output latency, block of 16 | at most 48 cycles | 40 | bench `+test=workload` |
| Common carrier phase, offset, phase noise | tracked | every 15 degrees at QPSK, 16-QAM, 64-QAM, 0.5 MHz, 100/30/10 kHz | `model/carrier_phase.py`, run 027 |
| Partition size | about 27,000 instances | 52,261 synthesized, 60,840 placed | run 028 |
| Top's own logic | about 17,000 instances | 50,481 synthesized (sixth freeze); 54,919 placed in run 031 (third freeze) | synthesis beside run 035; run 031 |
| Partition setup and hold, SS/TT/FF | no negative slack | setup +11.2 ps at SS, hold +6.4 ps at FF | run 028 |
| Top setup and hold, SS/TT/FF | no negative slack | sign-off: setup -65.1 ps at SS on 39 endpoints of the band (pending), hold +4.5 ps (third freeze); sixth freeze routed and extracted, the ECO stage's own timing before its route: setup +7.9 ps at SS, hold +4.3 ps at FF (not signed off) | runs 031, 036 |
| Flat timing across the hierarchy, both modes | no negative slack | setup -65.1 ps at SS in func (the top's own miss; boundary paths +2.9 ps), hold +6.1 ps at FF; shift passes | run 031 |
| Partition static IR drop | at most 1% | 0.53% | run 028 |
| Top static IR drop, at the bumps | at most 2% | 1.88% VDD and 1.23% VSS; 2.41% with the partition's 0.53%, against 3% a rail | run 031 (`--only power,ir`, 222.3 mW) |
| SRAM power in sign-off | 3 mW each | 3.19 mW | run 028 |
| Partition power | | 26.67 mW | run 028 |
| Partition starting utilization | 52% | 52.0% | run 028 floorplan |
| Channels | at most 10 um | 4.32 um between rows; west and east 9.936 um | run 031 |
| Die aspect ratio | about 1.6 | 1.637 | sixth freeze's floorplan |
| Die area | goal at most 109,330 um2 | 136,687 um2 | sixth freeze's floorplan (pending) |
| SLVT share of cells | at most 32% | 27.1% partition, 28.8% top, 27.3% in all; sixth freeze's top 29.75% after the ECO's recovery (its own count) | runs 031, 036 |
| Idle over full-load power | at most 15% | 12.22% (24.49 over 200.41 mW, SS) | run 031 |
| Clock-pin slew at TT | at most 60 ps | 23.6 ps partition, 43.2 ps at the top (final stage report) | runs 028, 031 |
| Clock-tree slew, every pin, each corner and mode | at most 60 ps | partition 65.4 ps at SS on 12 of 2,687 pins (pending); top 57.0 ps at SS, within the limit at every corner and mode | `make checks`, run 031 |
| Clock trunks on M5-M6 (partition) | all trunk wire | 77.5 um off the layers (NOT MET) | run 031 |
| Clock trunks on M6-M7 (top) | all trunk wire | 841.8 um off the layers (NOT MET) | run 031 |
| Padding of cells with six or more signal pins | one site each side | met at both levels | run 031 |
| Every fourth M7 track free | no shape | met: 1,129 of 4,515 tracks reserved, 0 of 201,420 M7 shapes on them, generated vias included | run 031 |
| Scan chains | 4 per partition, 3 + 1 in the band | 36 chains, the longest 1,016 flops, all shifted | run 031 |
| Coverage | 90% lines and branches | partition 100% and 100%; top 99.46% and 99.35% | run 028; sixth freeze, `signoff run --only lock,coverage,mutants` |
| Mutants | 85% of 30, 70% of 20 control | partition 100% and 95.0%; top 96.7% and 100%, one survivor (the band's clock-gate enable held at 1) | run 028; sixth freeze, as above |

## What is closed and what is open

Closed:
- Specification, interface, design review (including the review of the
  carrier-phase change, DR-15 to DR-21), integration notes and the
  bit-exact reference model.
- The carrier-phase loop (DR-10), which `model/carrier_phase.py` passes
  every 15 degrees of common phase and every 30 degrees between the
  polarizations, at each constellation, with 0.5 MHz of offset and phase
  noise (run 027).
- Full-size RTL of both levels, frozen at commit 7a5066f (sixth freeze).
  The bench passes at both levels, coverage and mutants pass. A control
  mutant that the fourth freeze's draw brought (the configuration
  request's synchronizer reset to 1) survived until the bench checked
  that the symbols of the first four cycles after a release of
  `dsp_rst_n` alone are discarded (interface, after release).
- The partition: rebuilt to GDS and views, whole sign-off PASS (run 028),
  and rebuilt from a clean clone byte for byte, sign-off PASS again (run
  037).
- The top's grid sized from the full-load current, within the IR limit at
  both levels.
- Clock trees: register clock pins within 60 ps at both levels; the clock
  port buffers stand at their pins.
- The SLVT share at both levels, the top's by the ECO's recovery of SLVT
  cells with slack to LVT (37.4% to 28.8%, run 031), and the channels
  within 10 um (9.936 um west and east, run 031).
- Hand-off views (`make handoff`) and pin orders, with the lane order
  checked (`make check-pin-order`); the views of run 030 were built from
  its final databases, and those of run 031 were not built.
- One set of back-end stage scripts for both levels, with the level's
  differences as settings in `flow/back_end.mk` (run 032: the partition
  rebuilt with them from run 028's placement gives the same DEF, netlist,
  GDS and views byte for byte; the top's tree and global-route stages give
  run 031's figures).

Open (the misses of sign-off and of the project's checks stand in
`signoff/pending`):
- The top misses setup at SS by 65.1 ps in its last sign-off (run 031,
  third freeze). The causes found since (runs/034-top-fourth-freeze.rst):
  two band stages with a product and its rounding in one cycle, pipelined
  by the fourth to sixth freezes; the global-route stage's repair, lost
  when its cells were legalized and routed again (-96.9 ps on run 031's
  routed database against +2.2 ps at the repair's end), now repeated on
  the routes that the first round leaves; the ECO's incremental route,
  which stopped on DRT-1231, now tried again with the stopped pins' nets
  cleared before the whole top is routed again. The fifth freeze's global
  route reads -22.0 ps on 10 endpoints of the matrix build's turn
  products (run 035, stopped in detailed route); the sixth freeze's reads
  +3.9 ps (run 036), and its routed and extracted top +7.9 ps on the ECO
  stage's own timing. Its ECO route and sign-off had not ended at this
  revision.
- 31 to 48 scan-enable pins in `u_sine_cosine` exceed Liberty's 320 ps of
  slew at every corner (run 031): a cluster of 61 SE pins whose routed
  slew was half again its estimate. The ECO now estimates the nets it
  makes with the wires' resistance raised by half and keeps 20% of the
  limit. On run 036's routed top it found 18 slew violations and mended
  them with 15 buffers and 3 resized cells; the routed result is not yet
  extracted.
- Flat timing fails with the top's own miss.
- The clock trunks leave their layers in short jogs beside buffer pins at
  both levels, since ASAP7's M3/M5 and M2/M4 tracks do not line up.
- The die is 136,687 um2 against the goal of 109,330 um2 set from the
  first freeze.
- The project's clock-tree slew check finds 12 pins of the partition at
  65.4 ps at SS (run 028); the register clock pins meet the limit. Trunk
  nets at twice the width broke M5's rule of rectangles only (run 033).
- `make signoff` from a clean clone (run 037) had rebuilt the partition
  (sign-off PASS) and routed the top when this revision was written; it
  was interrupted once after the top's clock trees to take the strap cut,
  and continued with the remaining targets of `make signoff`. It has not
  yet given the top's verdict. CI now stops the top at global placement
  and synthesizes it beside the partition's flow; a trial of commit
  e30c8e3 passed its 12 steps in 54 minutes on a crowded machine (niced
  beside two flow runs), which does not measure the aim of 20 minutes.
- Release 1.0 has not been made.
- Cells with slack are not moved to RVT after routing, and the partition
  has no Vt recovery (specification, power and threshold voltages).
- One mutant survives at each level and is argued equivalent at the ports:
  at the top it holds the band's clock-gate enable at 1, which changes
  power and no output.
- The design is 1.9 (partition) and 2.8 (top) times the size estimate.
- The band's framing repeats the partition's framing module; sharing one
  module would change the RTL, and the freezes of this revision changed it
  for timing alone.

## Building and testing

The project needs the installed `signoff` command (the project's
sign-off), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3, and the ASAP7 platform
found through `FLOW_HOME` and `PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks at both levels, model, carrier-phase test and vectors, the partition flow through global placement with the top's synthesis beside it, the partition placed and the top through global placement, with the floorplan and early constraint checks |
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
