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

for tool in python3 yosys verilator sta; do
  command -v $tool >/dev/null || { echo "FAIL missing tool $tool"; verdict FAIL; }
done
[ -n "${LIBERTY:-}" ] || { echo "FAIL LIBERTY names no Liberty files"; verdict FAIL; }
for input in "${PARTITION_NETLIST:-}" tb/xpm_tracker_tb.sv tb/xpm_tb_pkg.sv; do
  [ -f "$input" ] || { echo "FAIL missing file '$input'"; verdict FAIL; }
done

# Sources
# The netlists are copied first, since the flow may write a new one while
# this check still reads the old.
rtl_files=${RTL_FILES:-$(ls rtl/xpm_pkg.sv; ls rtl/*.sv | grep -v _pkg.sv)}
echo "idle_ratio: $level from $PARTITION_NETLIST ${TRACKER_NETLIST:-}"
cp "$PARTITION_NETLIST" "$out/xpm_partition.v"
PARTITION_NETLIST=$out/xpm_partition.v
netlists=("$PARTITION_NETLIST")
scopes=""
if [ "$level" = xpm_tracker ]; then
  [ -f "${TRACKER_NETLIST:-}" ] || { echo "FAIL missing file '${TRACKER_NETLIST:-}'"; verdict FAIL; }
  cp "$TRACKER_NETLIST" "$out/xpm_tracker.v"
  netlists+=("$out/xpm_tracker.v")
  design=(rtl/xpm_pkg.sv "${netlists[@]}")
  scopes="idle_ratio_top/tb/dut"
  for index in 0 1 2 3 4 5 6 7; do scopes="$scopes idle_ratio_top/tb/dut/u_partition_$index"; done
else
  design=($(echo $rtl_files | tr ' ' '\n' | grep -v "/xpm_partition.sv$") "$PARTITION_NETLIST")
  for index in 0 1 2 3 4 5 6 7; do scopes="$scopes idle_ratio_top/tb/dut/u_partition_$index"; done
fi

if ! scripts/scan_shift/cell_models.sh "$out/cells.v" $LIBERTY -- "${netlists[@]}"; then
  echo "FAIL no cell models from Liberty:"
  tail -5 "$out/cells.v.log"
  verdict FAIL
fi

# Build, skipped when the sources and models are those of the last build
build=(verilator --binary --timing --trace-saif --trace-underscore
       -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINNOTFOUND
       --timescale 1ns/1ps --top-module idle_ratio_top -o bench --Mdir "$out/obj"
       -j "$threads" -O1 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
       "$out/cells.v" rtl/models/fakeregfile_64x64.sv "${design[@]}"
       tb/xpm_tb_pkg.sv tb/xpm_tracker_tb.sv scripts/idle_ratio.sv)
stamp=$( (echo "${build[*]}"; cat "$out/cells.v" rtl/models/fakeregfile_64x64.sv "${design[@]}" \
          tb/xpm_tb_pkg.sv tb/xpm_tracker_tb.sv scripts/idle_ratio.sv) | md5sum | cut -d" " -f1)
if [ -x "$out/obj/bench" ] && [ "$(cat "$out/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "idle_ratio: simulation unchanged since the last build"
else
  echo "idle_ratio: Verilator build on $threads threads"
  rm -f "$out/obj/stamp"
  if ! timeout "$time_limit" "${build[@]}" > "$out/build.log" 2>&1; then
    echo "FAIL Verilator build:"
    grep -m 20 "%Error" "$out/build.log"
    verdict FAIL
  fi
  echo "$stamp" > "$out/obj/stamp"
fi

# Simulate, two runs for each window
for test in workload idle; do
  for stop in start end; do
    rm -f "$out/$test.$stop.saif"
    timeout "$time_limit" "$out/obj/bench" +test=$test +stop=$stop +activity="$out/$test.$stop.saif" \
      > "$out/$test.$stop.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -qx "IDLE RATIO WINDOW DONE" "$out/$test.$stop.log"; then
      echo "FAIL the $test run ended before its window (exit $status):"
      grep -E "ERROR|FAIL|Error" "$out/$test.$stop.log" | head -5
      verdict FAIL
    fi
    if ! grep -q "^FIGURE ${test}_bench_errors 0$" "$out/$test.$stop.log"; then
      echo "FAIL the bench reported errors in the $test run"
      verdict FAIL
    fi
  done
  grep -E "^FIGURE ${test}_window" "$out/$test.end.log"
done
valid=$(sed -n 's/^FIGURE workload_window_valid_cycles //p' "$out/workload.end.log")
idle_valid=$(sed -n 's/^FIGURE idle_window_valid_cycles //p' "$out/idle.end.log")
if [ "${valid:-0}" -ne 1024 ] || [ "${idle_valid:-1}" -ne 0 ]; then
  echo "FAIL the workload window has ${valid:-no} valid cycles of 1024, the idle window ${idle_valid:-no} of 0"
  verdict FAIL
fi

# Pin activity, one set of files for each power report
declare -A sets
for test in workload idle; do
  sets[$test]=""
  for scope in $scopes; do
    module=xpm_partition
    path=-
    [ "$level" = xpm_tracker ] && path=${scope##*/}
    [ "$scope" = idle_ratio_top/tb/dut ] && module=xpm_tracker && path=-
    file="$out/$test.$(basename "$scope").saif"
    python3 scripts/idle_ratio.py window "$out/$test.start.saif" "$out/$test.end.saif" \
      "$scope" $module $path "$file" "${netlists[@]}" || verdict FAIL
    if [ "$level" = xpm_tracker ]; then
      sets[$test]="${sets[$test]} $file"
    else
      sets[$test]="${sets[$test]} {$file}"
    fi
  done
  [ "$level" = xpm_tracker ] && sets[$test]="{${sets[$test]}}"
done

# Power
renamed=()
for netlist in "${netlists[@]}"; do
  renamed+=("$out/$(basename "$netlist" .v).renamed.v")
  python3 scripts/idle_ratio.py netlist "$netlist" "${renamed[-1]}" || verdict FAIL
done
for name in PARTITION_SPEF TRACKER_SPEF; do
  declare "RENAMED_$name="
  if [ -f "${!name:-}" ]; then
    declare "RENAMED_$name=$out/$(basename "${!name}" .spef).renamed.spef"
    python3 scripts/idle_ratio.py spef "${!name}" "$out/$(basename "${!name}" .spef).renamed.spef" || verdict FAIL
  fi
done
LEVEL=$level LIBERTY="$LIBERTY" SDC=constraints/$level.func.sdc NETLISTS="${renamed[*]}" \
  WORKLOAD_SETS="${sets[workload]}" IDLE_SETS="${sets[idle]}" \
  PARTITION_SPEF=$RENAMED_PARTITION_SPEF TRACKER_SPEF=$RENAMED_TRACKER_SPEF \
  timeout "$time_limit" sta -no_init -no_splash -exit scripts/idle_ratio.tcl > "$out/power.log" 2>&1
status=$?
grep -E "^(power|FIGURE|FAIL|note)" "$out/power.log"
[ $status -eq 0 ] && grep -qx "IDLE RATIO PASS" "$out/power.log" && verdict PASS
grep -qx "IDLE RATIO FAIL.*" "$out/power.log" || { echo "FAIL the power run ended without a verdict:"; tail -3 "$out/power.log"; }
verdict FAIL
