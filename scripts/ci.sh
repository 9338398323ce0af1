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

# The function checks start in the background, because the flow needs no
# result of theirs and they use other cores.
signoff_function() {
  local level=$1
  local checks=$2
  signoff run "signoff/$level.toml" --only "$checks" --out "$out/function-$level"
}
( signoff_function xpm_tracker lock,design,bench,coverage,mutants > "$out/function-xpm_tracker.log" 2>&1
  echo $? > "$out/function-xpm_tracker.rc" ) &
tracker_job=$!
( signoff_function xpm_partition lock,design,bench,mutants > "$out/function-xpm_partition.log" 2>&1
  echo $? > "$out/function-xpm_partition.rc" ) &
partition_job=$!

# Run-time views that sign-off reads
step signoff-views make signoff-views

# Model and committed vectors
step model-selftest python3 model/xpm_model.py --selftest
step carrier-phase python3 model/carrier_phase.py
vectors_current() {
  python3 model/generate_cases.py --output "$out/cases" || return 1
  local case
  for case in "$out"/cases/*/; do
    diff -r "$case" "tests/cases/$(basename "$case")" || return 1
  done
}
step vectors-current vectors_current

# The top's synthesis needs nothing of the partition: it runs beside the
# partition's flow.
( make synth-top > "$out/synth-top.log" 2>&1
  echo $? > "$out/synth-top.rc" ) &
synth_job=$!

# Flow of the partition through global placement, with its checks
step flow-partition make ci-flow THREADS=8
step early-partition signoff run signoff/xpm_partition.toml --early build/xpm_partition/4_1_global_place.odb \
  --out "$out/early-xpm_partition"

wait "$synth_job"
synth_top() {
  cat "$out/synth-top.log"
  [ "$(cat "$out/synth-top.rc" 2>/dev/null)" = "0" ]
}
step synth-top synth_top

# The partition placed and its interim views written; the top on those
# views through global placement (which stitches its scan chains), at eight
# threads here; then the floorplan and scan targets and the top's constraints
# on that global placement. The release flow places the top at four threads
# and checks its detailed placement.
step place make views-partition global-place-top THREADS=8 PLACE_THREADS_xpm_tracker=8 TOP_VIEWS=interim
step floorplan make check-floorplan TOP_VIEWS=interim TRACKER_PLACED=4_1_global_place
step early-tracker signoff run signoff/xpm_tracker.toml --early build/xpm_tracker/4_1_global_place.odb \
  --out "$out/early-xpm_tracker"

# Function checks
wait "$tracker_job" "$partition_job"
for level in xpm_tracker xpm_partition; do
  if [ "$(cat "$out/function-$level.rc" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "pass function-$level"
  else
    failed=$((failed + 1))
    failed_steps+=("function-$level")
    echo "FAIL function-$level, last lines of $out/function-$level.log:"
    tail -n 25 "$out/function-$level.log" | sed 's/^/  /'
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
