#!/bin/sh
# ============================================================================
# eco_route.sh  Route the top's ECO, again from its start on DRT-1231
# ============================================================================
# Usage: eco_route.sh OPENROAD-COMMAND...
#
# Runs flow/eco_route_tracker.tcl in a fresh session from the ECO's placed
# database. The incremental route stopped on a pin without an access point
# (DRT-1231) on runs 030 and 031, on scan flops' SI and SE pins whose nets
# the ECO had not touched, although pin access had found a point for every
# pin; the cause was not established, and a retry in the same session met
# the same pin. The second attempt removes the wires of the nets on every
# pin that stopped a route, as well as those of the changed nets, and routes
# incrementally again, so that the other nets keep the wires that were
# extracted. The third removes every wire and routes the whole top again
# along the global route's guides (ECO_REROUTE_ALL=1), as run 031 had to.
# Any other stop, or a third one, fails the stage.
set -u
dir=$LEVEL_DIR
rm -f "$dir/5_4_eco.odb"
pins=""
for attempt in 1 2 3; do
  log=$dir/logs/5_4_eco_route_$attempt.log
  all=0
  [ "$attempt" -eq 3 ] && all=1
  echo "eco_route: attempt $attempt (every wire removed: $all, nets of stopped pins: ${pins:-none}), log $log"
  if ECO_REROUTE_ALL=$all ECO_CLEAR_PINS="$pins" "$@" flow/eco_route_tracker.tcl > "$log" 2>&1 \
      && [ -f "$dir/5_4_eco.odb" ]; then
    grep -E '^eco_route:' "$log"
    exit 0
  fi
  pin=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | tail -n 1)
  if [ -z "$pin" ]; then
    echo "eco_route: attempt $attempt stopped without DRT-1231:"
    tail -n 5 "$log"
    exit 1
  fi
  echo "eco_route: attempt $attempt stopped on $pin without an access point"
  pins="$pins $pin"
done
echo "eco_route: the route of every wire stopped on DRT-1231 too"
exit 1
