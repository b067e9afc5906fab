#!/bin/bash
# sbuf routing of the last ECO round: detailed routes for the nets that flow/fix.tcl touched, on the ECO route's
# wires, with the router's pin-access stops handled as flow/eco_route.sh handles them
set -euo pipefail
build=${BUILD_DIR:-build/sbuf}
export ROUTE_BASE=$build/9_1_fix_grt.odb
export ROUTE_NETS=$build/9_1_fix_nets.txt
export ROUTE_OUT=$build/9_fix.odb
export ROUTE_TAG=fix
unroute=$build/9_1_fix_unroute.txt
: > "$unroute"

if [ -s "$ROUTE_NETS" ]; then
  openroad -python -no_splash -exit flow/route_prescan.py "$ROUTE_BASE" "$unroute" > "$build/logs/fix_prescan.log" 2>&1 || {
    echo "fix_route: prescan of $ROUTE_BASE FAILED, log in $build/logs/fix_prescan.log"
    tail -n 20 "$build/logs/fix_prescan.log"
    exit 1
  }
  grep -E "^route_prescan:" "$build/logs/fix_prescan.log" || true
  sort -u -o "$unroute" "$unroute"
fi

for attempt in 1 2 3 4; do
  log=$build/logs/fix_route_$attempt.log
  if ECO_UNROUTE=$unroute openroad -no_init -no_splash -exit flow/route_touched.tcl > "$log" 2>&1; then
    grep -E "^route_touched:" "$log" || true
    exit 0
  fi
  pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | sort -u)
  if [ -z "$pins" ] || [ "$attempt" = 4 ]; then
    echo "fix_route: attempt $attempt FAILED, log in $log"
    tail -n 20 "$log"
    exit 1
  fi
  echo "$pins" >> "$unroute"
  sort -u -o "$unroute" "$unroute"
  echo "fix_route: attempt $attempt stopped at $(echo "$pins" | wc -l) pins without an access point, again with their nets unrouted"
done
