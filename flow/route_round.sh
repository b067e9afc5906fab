#!/bin/bash
# sbuf routing of an ECO round's edits: detailed routes for the nets that the round touched, on the routed wires,
# with the router's pin-access stops handled as flow/eco_route.sh handles them. ROUTE_BASE is the round's
# database, ROUTE_NETS its list of touched nets, ROUTE_OUT the routed result and ROUTE_TAG names the logs and
# reports. flow/fix_route.sh is the same for the first round with its names written out.
set -euo pipefail
build=${BUILD_DIR:-build/sbuf}
for name in ROUTE_BASE ROUTE_NETS ROUTE_OUT ROUTE_TAG; do
  if [ -z "${!name:-}" ]; then
    echo "route_round: $name is not set"
    exit 1
  fi
done
export ROUTE_BASE=$build/$ROUTE_BASE ROUTE_NETS=$build/$ROUTE_NETS ROUTE_OUT=$build/$ROUTE_OUT ROUTE_TAG
unroute=$build/${ROUTE_TAG}_unroute.txt
: > "$unroute"

if [ -s "$ROUTE_NETS" ]; then
  openroad -python -no_splash -exit flow/route_prescan.py "$ROUTE_BASE" "$unroute" > "$build/logs/${ROUTE_TAG}_prescan.log" 2>&1 || {
    echo "route_round: prescan of $ROUTE_BASE FAILED, log in $build/logs/${ROUTE_TAG}_prescan.log"
    tail -n 20 "$build/logs/${ROUTE_TAG}_prescan.log"
    exit 1
  }
  grep -E "^route_prescan:" "$build/logs/${ROUTE_TAG}_prescan.log" || true
  sort -u -o "$unroute" "$unroute"
fi

for attempt in 1 2 3 4; do
  log=$build/logs/${ROUTE_TAG}_route_$attempt.log
  if ECO_UNROUTE=$unroute openroad -no_init -no_splash -exit flow/route_touched.tcl > "$log" 2>&1; then
    grep -E "^route_touched:" "$log" || true
    exit 0
  fi
  pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | sort -u)
  if [ -z "$pins" ] || [ "$attempt" = 4 ]; then
    echo "route_round: attempt $attempt FAILED, log in $log"
    tail -n 20 "$log"
    exit 1
  fi
  echo "$pins" >> "$unroute"
  sort -u -o "$unroute" "$unroute"
  echo "route_round: attempt $attempt stopped at $(echo "$pins" | wc -l) pins without an access point, again with their nets unrouted"
done
