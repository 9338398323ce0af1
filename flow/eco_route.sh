#!/bin/sh
# ============================================================================
# eco_route.sh  Route the top's ECO, again from its start on DRT-1231
# ============================================================================
# Usage: eco_route.sh OPENROAD-COMMAND...
#
# Runs flow/eco_route_tracker.tcl, each attempt in a fresh session from the
# ECO's placed database. When an attempt stops on a pin without an access
# point (DRT-1231), the pin joins 5_4_eco_reroute.txt, whose nets lose their
# wires in the next attempt. Any other stop, a pin met twice, or a sixth
# attempt fails the stage.
set -u
dir=$LEVEL_DIR
list=$dir/5_4_eco_reroute.txt
rm -f "$dir/5_4_eco.odb"
: > "$list"
attempt=1
while [ $attempt -le 6 ]; do
  log=$dir/logs/5_4_eco_route_$attempt.log
  echo "eco_route: attempt $attempt, log $log"
  if "$@" flow/eco_route_tracker.tcl > "$log" 2>&1 && [ -f "$dir/5_4_eco.odb" ]; then
    grep -E '^eco_route:' "$log"
    exit 0
  fi
  pin=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | tail -n 1)
  if [ -z "$pin" ]; then
    echo "eco_route: attempt $attempt stopped without DRT-1231:"
    tail -n 5 "$log"
    exit 1
  fi
  if grep -qxF "$pin" "$list"; then
    echo "eco_route: attempt $attempt stopped on $pin again"
    exit 1
  fi
  echo "eco_route: attempt $attempt stopped on $pin; its net is routed again"
  printf '%s\n' "$pin" >> "$list"
  attempt=$((attempt + 1))
done
echo "eco_route: six attempts stopped on DRT-1231"
exit 1
