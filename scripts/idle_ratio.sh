#!/usr/bin/env bash
# ============================================================================
# idle_ratio.sh  Idle over workload standard-cell power at SS
# ============================================================================
# LEVEL=xpm_tracker simulates the top's and the partition's netlists and
# takes the power of the whole top. LEVEL=xpm_partition keeps the band in
# RTL, simulates the partitions from their netlist and adds up the power of
# the eight partition instances.
set -uo pipefail

out=${OUT:-build/checks/idle_ratio}
level=${LEVEL:-xpm_tracker}
threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-3600}
mkdir -p "$out"

verdict() {
  echo "IDLE RATIO $1"
  [ "$1" = PASS ]
  exit $?
}

for tool in yosys verilator sta; do
  command -v $tool >/dev/null || { echo "FAIL missing tool $tool"; verdict FAIL; }
done
[ -n "${LIBERTY:-}" ] || { echo "FAIL LIBERTY names no Liberty files"; verdict FAIL; }
for input in "${PARTITION_NETLIST:-}" tb/xpm_tracker_tb.sv tb/xpm_tb_pkg.sv; do
  [ -f "$input" ] || { echo "FAIL missing file '$input'"; verdict FAIL; }
done

# Sources
rtl_files=${RTL_FILES:-$(ls rtl/xpm_pkg.sv; ls rtl/*.sv | grep -v _pkg.sv)}
netlists=("$PARTITION_NETLIST")
scopes=""
if [ "$level" = xpm_tracker ]; then
  [ -f "${TRACKER_NETLIST:-}" ] || { echo "FAIL missing file '${TRACKER_NETLIST:-}'"; verdict FAIL; }
  netlists+=("$TRACKER_NETLIST")
  design=(rtl/xpm_pkg.sv "${netlists[@]}")
  scopes="idle_ratio_top/tb/dut"
else
  design=($(echo $rtl_files | tr ' ' '\n' | grep -v "/xpm_partition.sv$") "$PARTITION_NETLIST")
  for index in 0 1 2 3 4 5 6 7; do scopes="$scopes idle_ratio_top/tb/dut/u_partition_$index"; done
fi
echo "idle_ratio: $level from ${netlists[*]}"

if ! scripts/scan_shift/cell_models.sh "$out/cells.v" $LIBERTY -- "${netlists[@]}"; then
  echo "FAIL no cell models from Liberty:"
  tail -5 "$out/cells.v.log"
  verdict FAIL
fi

# Build
echo "idle_ratio: Verilator build on $threads threads"
if ! timeout "$time_limit" verilator --binary --timing --trace-saif --trace-underscore \
       -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINNOTFOUND \
       --timescale 1ns/1ps --top-module idle_ratio_top -o bench --Mdir "$out/obj" \
       -j "$threads" -O1 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
       "$out/cells.v" rtl/models/fakeregfile_64x64.sv "${design[@]}" \
       tb/xpm_tb_pkg.sv tb/xpm_tracker_tb.sv scripts/idle_ratio.sv \
       > "$out/build.log" 2>&1; then
  echo "FAIL Verilator build:"
  grep -m 20 "%Error" "$out/build.log"
  verdict FAIL
fi

# Simulate, one run for each window
for test in workload idle; do
  rm -f "$out/$test.saif"
  timeout "$time_limit" "$out/obj/bench" +test=$test +activity="$out/$test.saif" > "$out/$test.log" 2>&1
  status=$?
  grep -E "^FIGURE" "$out/$test.log"
  if [ $status -ne 0 ] || ! grep -qx "IDLE RATIO WINDOW DONE" "$out/$test.log"; then
    echo "FAIL the $test run ended without its window (exit $status):"
    grep -E "ERROR|FAIL|Error" "$out/$test.log" | head -5
    verdict FAIL
  fi
  if ! grep -q "^FIGURE ${test}_bench_errors 0$" "$out/$test.log"; then
    echo "FAIL the bench reported errors in the $test run"
    verdict FAIL
  fi
  [ -s "$out/$test.saif" ] || { echo "FAIL no activity written for $test"; verdict FAIL; }
done
valid=$(sed -n 's/^FIGURE workload_window_valid_cycles //p' "$out/workload.log")
idle_valid=$(sed -n 's/^FIGURE idle_window_valid_cycles //p' "$out/idle.log")
if [ "${valid:-0}" -ne 1024 ] || [ "${idle_valid:-1}" -ne 0 ]; then
  echo "FAIL the workload window has ${valid:-no} valid cycles of 1024, the idle window ${idle_valid:-no} of 0"
  verdict FAIL
fi

# Power
LEVEL=$level LIBERTY="$LIBERTY" SDC=constraints/$level.func.sdc NETLISTS="${netlists[*]}" \
  SCOPES="$scopes" WORKLOAD_ACTIVITY=$out/workload.saif IDLE_ACTIVITY=$out/idle.saif \
  PARTITION_SPEF=${PARTITION_SPEF:-} TRACKER_SPEF=${TRACKER_SPEF:-} timeout "$time_limit" sta -no_init -no_splash -exit scripts/idle_ratio.tcl > "$out/power.log" 2>&1
status=$?
grep -E "^(power|FIGURE|FAIL|note)" "$out/power.log"
[ $status -eq 0 ] && grep -qx "IDLE RATIO PASS" "$out/power.log" && verdict PASS
grep -qx "IDLE RATIO FAIL.*" "$out/power.log" || { echo "FAIL the power run ended without a verdict:"; tail -3 "$out/power.log"; }
verdict FAIL
