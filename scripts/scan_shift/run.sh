#!/usr/bin/env bash
# ============================================================================
# run.sh  Scan shift simulation of every chain
# ============================================================================
set -uo pipefail

out=${OUT:-build/checks/scan_shift}
level=${LEVEL:-xpm_tracker}
threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-3600}
mkdir -p "$out"

verdict() {
  echo "SCAN SHIFT $1"
  [ "$1" = PASS ]
  exit $?
}

for tool in python3 yosys verilator; do
  command -v $tool >/dev/null || { echo "FAIL missing tool $tool"; verdict FAIL; }
done
if [ -z "${LIBERTY:-}" ]; then
  echo "FAIL LIBERTY names no Liberty files"
  verdict FAIL
fi
netlists=("${PARTITION_NETLIST:-}")
define=+define+PARTITION_LEVEL
if [ "$level" = xpm_tracker ]; then
  netlists+=("${TRACKER_NETLIST:-}")
  define=""
fi
# The netlists are copied first, since the flow may write a new one while
# this check still reads the old.
copies=()
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || { echo "FAIL missing netlist '$netlist'"; verdict FAIL; }
  copies+=("$out/$(basename "$netlist")")
  cp "$netlist" "${copies[-1]}"
done
echo "scan_shift: $level from ${netlists[*]}"
netlists=("${copies[@]}")

# Chains
if ! python3 scripts/scan_shift/chains.py "$level" "$out/chains.svh" "${netlists[@]}"; then
  echo "FAIL the netlist has no complete set of chains to shift through"
  verdict FAIL
fi

# Cell models
if ! scripts/scan_shift/cell_models.sh "$out/cells.v" $LIBERTY -- "${netlists[@]}"; then
  echo "FAIL no cell models from Liberty:"
  tail -5 "$out/cells.v.log"
  verdict FAIL
fi

# Build
echo "scan_shift: Verilator build on $threads threads"
if ! timeout "$time_limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
       --top-module scan_shift_tb -o scan_shift --Mdir "$out/obj" -I"$out" $define \
       -j "$threads" -O1 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
       "$out/cells.v" rtl/models/fakeregfile_64x64.sv "${netlists[@]}" scripts/scan_shift/scan_shift_tb.sv \
       > "$out/build.log" 2>&1; then
  echo "FAIL Verilator build:"
  grep -m 20 "%Error" "$out/build.log"
  verdict FAIL
fi

# Shift
timeout "$time_limit" "$out/obj/scan_shift" > "$out/sim.log" 2>&1
status=$?
grep -E "^(chain|FIGURE)" "$out/sim.log"
if [ $status -eq 124 ]; then
  echo "FAIL simulation timed out after $time_limit s"
  verdict FAIL
fi
if [ $status -ne 0 ]; then
  echo "FAIL simulation exited with $status"
  tail -5 "$out/sim.log"
  verdict FAIL
fi
grep -qx "SCAN SHIFT SIMULATION PASS" "$out/sim.log" && verdict PASS
grep -qx "SCAN SHIFT SIMULATION FAIL" "$out/sim.log" || echo "FAIL the simulation printed no verdict"
verdict FAIL
