#!/bin/sh
# ============================================================================
# eco_route.sh  Route the top's ECO: every wire removed, the whole top again
# ============================================================================
# Usage: eco_route.sh OPENROAD-COMMAND...
#
# Runs flow/eco_route_tracker.tcl in a fresh session from the ECO's placed
# database with every wire removed (ECO_REROUTE_ALL=1), so that the whole
# top is routed again along the global route's guides.
#
# Why not an incremental route: with the routed wires kept, the router still
# assigns tracks to every guide and its first iteration covers the whole die
# (runs 031 and 036: the same number of track-assignment wires and about the
# same 16 minutes as the first detailed route), so it saves little time; and
# on runs 030, 031 and 036 it stopped in its second or third iteration on a
# pin without an access point (DRT-1231) of a flop the ECO had not touched,
# although pin access had found a point for every pin. Clearing the stopped
# pin's net and trying again met the same stop (run 030) or had not finished
# by the end of the session (run 036). The route of every wire converged to
# 0 violations on run 031. Any stop fails the stage.
set -u
dir=$LEVEL_DIR
rm -f "$dir/5_4_eco.odb"
log=$dir/logs/5_4_eco_route_all.log
echo "eco_route: every wire removed, log $log"
if ECO_REROUTE_ALL=1 ECO_CLEAR_PINS="" "$@" flow/eco_route_tracker.tcl > "$log" 2>&1 \
    && [ -f "$dir/5_4_eco.odb" ]; then
  grep -E '^eco_route:' "$log"
  exit 0
fi
echo "eco_route: the route stopped:"
tail -n 5 "$log"
exit 1
