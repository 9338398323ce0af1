#!/usr/bin/env bash
# ============================================================================
# ci.sh  Continuous-integration steps with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/  /'
  fi
}

# A step in the background: its log and exit code go to build/ci, and
# collect counts it once it has ended.
background() {
  local name=$1
  shift
  ( local start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    local rc=$?
    echo $((SECONDS - start)) > "$out/$name.seconds"
    echo $rc > "$out/$name.rc" ) &
}
collect() {
  local name=$1
  if [ "$(cat "$out/$name.rc" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "pass $name ($(cat "$out/$name.seconds") s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL $name, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/  /'
  fi
}

# Run-time views that sign-off reads (the function checks read the SRAM's
# sign-off Liberty view)
step signoff-views make signoff-views

# The function checks, the model's tests and the top's synthesis need no
# result of the partition's flow: they run beside it, on other cores.
signoff_function() {
  local level=$1
  local checks=$2
  signoff run "signoff/$level.toml" --only "$checks" --out "$out/function-$level"
}
background function-xpm_tracker signoff_function xpm_tracker lock,design,bench,coverage,mutants
background function-xpm_partition signoff_function xpm_partition lock,design,bench,mutants

# Model and committed vectors
vectors_current() {
  python3 model/generate_cases.py --output "$out/cases" || return 1
  local case
  for case in "$out"/cases/*/; do
    diff -r "$case" "tests/cases/$(basename "$case")" || return 1
  done
}
background model-selftest python3 model/xpm_model.py --selftest
background carrier-phase python3 model/carrier_phase.py
background vectors-current vectors_current
background synth-top make synth-top

# Flow of the partition through global placement, with its checks
step flow-partition make ci-flow THREADS=8
background early-partition signoff run signoff/xpm_partition.toml --early build/xpm_partition/4_1_global_place.odb \
  --out "$out/early-xpm_partition"

# The top's synthesis has to have ended before the top is placed.
while [ ! -f "$out/synth-top.rc" ]; do sleep 5; done
collect synth-top

# The partition's interim views written from its global placement, and the
# top on those views through global placement (which stitches its scan
# chains), at eight threads, while the partition's detailed placement runs
# beside it; then the floorplan and scan targets of both placements and the
# top's constraints on its global placement. The top's global placement
# here leaves out its timing-driven passes (GPL_TIMING_DRIVEN=0: about 2
# minutes in place of 21), so its slack is not judged. The release flow
# builds the top on the routed partition's views, places it timing-driven
# at four threads and checks its detailed placement.
place_args="THREADS=8 PLACE_THREADS_xpm_tracker=8 TOP_VIEWS=interim INTERIM_FROM=4_1_global_place GPL_TIMING_DRIVEN=0"
step place make -j2 build/xpm_partition/4_place.odb global-place-top $place_args
step floorplan make check-floorplan $place_args TRACKER_PLACED=4_1_global_place
step early-tracker signoff run signoff/xpm_tracker.toml --early build/xpm_tracker/4_1_global_place.odb \
  --out "$out/early-xpm_tracker"

# Steps in the background
wait
for name in early-partition model-selftest carrier-phase vectors-current function-xpm_tracker function-xpm_partition; do
  collect "$name"
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
