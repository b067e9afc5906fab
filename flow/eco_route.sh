#!/bin/bash
# sbuf ECO routing: the detailed routes after the ECO stage's edits, with the router's pin-access stops handled
set -euo pipefail
build=${BUILD_DIR:-build/sbuf}
base=$build/8_1_eco_grt.odb
unroute=$build/8_1_eco_unroute.txt
: > "$unroute"

# A router started on kept wires stops with DRT-1231 at a pin whose wire runs along the pin's own shape across a
# gcell line (see flow/route_prescan.py); list those pins first, so that their nets are routed again
if [ -s "$build/8_1_eco_nets.txt" ]; then
  openroad -python -no_splash -exit flow/route_prescan.py "$base" "$unroute" > "$build/logs/eco_prescan.log" 2>&1 || {
    echo "eco_route: prescan of $base FAILED, log in $build/logs/eco_prescan.log"
    tail -n 20 "$build/logs/eco_prescan.log"
    exit 1
  }
  grep -E "^route_prescan:" "$build/logs/eco_prescan.log" || true
  sort -u -o "$unroute" "$unroute"
fi

# Route, and where the router still stops at a pin without an access point, start again from the ECO stage's
# database with that pin's net taken off its wires too
for attempt in 1 2 3 4; do
  log=$build/logs/eco_route_$attempt.log
  if ECO_UNROUTE=$unroute openroad -no_init -no_splash -exit flow/eco_route.tcl > "$log" 2>&1; then
    grep -E "^eco_route:" "$log" || true
    exit 0
  fi
  pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | sort -u)
  if [ -z "$pins" ] || [ "$attempt" = 4 ]; then
    echo "eco_route: attempt $attempt FAILED, log in $log"
    tail -n 20 "$log"
    exit 1
  fi
  echo "$pins" >> "$unroute"
  sort -u -o "$unroute" "$unroute"
  echo "eco_route: attempt $attempt stopped at $(echo "$pins" | wc -l) pins without an access point, again with their nets unrouted"
done
