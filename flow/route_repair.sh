#!/bin/bash
# sbuf detailed routing, repair passes in hops
set -euo pipefail
build=${BUILD_DIR:-build/sbuf}
limit=${REPAIR_PASSES:-60}
hop_passes=${REPAIR_HOP_PASSES:-4}
base=$build/7_2_droute.odb
work=$build/7_3_repair_hop.odb

# Go on from the last hop's routes when they grew from the same first passes and scripts, else start again.
# The hop size and the pass limit may change between calls.
key=$( { sha256sum "$base" flow/route_repair.tcl flow/route_repair.sh flow/route_prescan.py flow/config.tcl; } | sha256sum | cut -d' ' -f1)
if [ -f "$work" ] && [ -f "$work.count" ] && [ "$(cat "$work.key" 2>/dev/null)" = "$key" ]; then
  read -r violations done < "$work.count"
  echo "route_repair: going on from $work, $violations violations after $done repair passes"
else
  rm -f "$work" "$work.count" "$work.key" "$work.unroute"
  cp "$base" "$work"
  echo "-1 0" > "$work.count"
  echo "$key" > "$work.key"
  violations=-1
  done=0

  # Keep the first passes' routes when they left no violation
  if [ "$(cat "$base.count" 2>/dev/null)" = 0 ]; then
    violations=0
    echo "0 0" > "$work.count"
  fi
fi

# Run hops until no violation is left or the pass limit is reached
hop=0
while [ "$violations" != 0 ] && [ "$done" -lt "$limit" ]; do
  start=$(date +%s)
  log=$build/logs/repair_hop_$done.log

  # Route again the nets of pins whose saved wire runs along the pin across a gcell line, where a worker edge
  # can fall in the check pass and stop it with DRT-1231 (see flow/route_prescan.py)
  openroad -python -no_splash -exit flow/route_prescan.py "$work" "$work.unroute" > "$build/logs/repair_prescan_$done.log" 2>&1 || {
    echo "route_repair: prescan of $work FAILED, log in $build/logs/repair_prescan_$done.log"
    tail -n 20 "$build/logs/repair_prescan_$done.log"
    exit 1
  }
  grep -E "^route_prescan:" "$build/logs/repair_prescan_$done.log"
  sort -u -o "$work.unroute" "$work.unroute"
  for attempt in 1 2 3; do
    if REPAIR_IN=$work REPAIR_OUT=$work.next REPAIR_DONE=$done REPAIR_HOP_PASSES=$hop_passes REPAIR_UNROUTE=$work.unroute \
      openroad -no_init -no_splash -exit flow/route_repair.tcl > "$log" 2>&1; then
      break
    fi

    # Route again the nets of pins that the router found without an access point on the saved wires, as a
    # router started on a routed database can stop with DRT-1231 on nets that it did not touch
    pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | sort -u)
    if [ -z "$pins" ] || [ "$attempt" = 3 ]; then
      echo "route_repair: hop from pass $done FAILED, log in $log"
      tail -n 20 "$log"
      exit 1
    fi
    echo "$pins" >> "$work.unroute"
    sort -u -o "$work.unroute" "$work.unroute"
    echo "route_repair: hop from pass $done stopped at $(echo "$pins" | wc -l) pins without an access point, again with their nets unrouted"
  done
  grep -E "^route_repair:" "$build/logs/repair_hop_$done.log" || true
  read -r violations next < "$work.next.count"
  if [ "$next" -le "$done" ] && [ "$violations" != 0 ]; then
    echo "route_repair: hop from pass $done made no pass"
    exit 1
  fi
  mv "$work.next" "$work"
  mv "$work.next.count" "$work.count"
  echo "route_repair: hop $hop, repair passes $done to $((next - 1)), $violations violations, $(( $(date +%s) - start )) s"
  done=$next
  hop=$((hop + 1))
done
cp "$work" "$build/7_3_repair.odb"
echo "route_repair: $violations violations after $done repair passes"
