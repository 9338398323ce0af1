#!/usr/bin/env bash
# ============================================================================
# run.sh  Four-state Icarus run of the tracker's RTL
# ============================================================================
set -uo pipefail

out=${OUT:-build/checks/four_state}
icg_model=${ICG_MODEL:-scripts/four_state/icg_model.v}
rtl_files=${RTL_FILES:-$(ls rtl/xpm_pkg.sv; ls rtl/*.sv | grep -v _pkg.sv)}
time_limit=${TIME_LIMIT:-600}
mkdir -p "$out"

verdict() {
  echo "FOUR STATE $1"
  [ "$1" = PASS ]
  exit $?
}

# Compile
for tool in iverilog vvp; do
  command -v $tool >/dev/null || { echo "FAIL missing tool $tool"; verdict FAIL; }
done
echo "four_state: RTL $(echo $rtl_files | wc -w) files, clock gate model $icg_model"
if ! iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb $rtl_files \
       rtl/models/fakeregfile_64x64.sv "$icg_model" scripts/four_state/four_state_tb.sv \
       > "$out/compile.log" 2>&1; then
  echo "FAIL Icarus rejects the RTL:"
  grep -v "^\s*$" "$out/compile.log" | head -40
  verdict FAIL
fi
if grep -qi "sorry\|error" "$out/compile.log"; then
  echo "FAIL Icarus compiled with complaints:"
  grep -i "sorry\|error" "$out/compile.log" | head -40
  verdict FAIL
fi

# Simulate
timeout "$time_limit" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E "^(four_state|unknown|FIGURE)" "$out/sim.log"
if [ $status -eq 124 ]; then
  echo "FAIL simulation timed out after $time_limit s"
  verdict FAIL
fi
if [ $status -ne 0 ]; then
  echo "FAIL simulation exited with $status"
  tail -5 "$out/sim.log"
  verdict FAIL
fi
grep -qx "FOUR STATE PASS" "$out/sim.log" && verdict PASS
grep -qx "FOUR STATE FAIL" "$out/sim.log" || echo "FAIL the simulation printed no verdict"
verdict FAIL
