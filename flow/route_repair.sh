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
key=$( { sha256sum "$base" flow/route_repair.tcl flow/route_repair.sh flow/config.tcl; } | sha256sum | cut -d' ' -f1)
if [ -f "$work" ] && [ -f "$work.count" ] && [ "$(cat "$work.key" 2>/dev/null)" = "$key" ]; then
  read -r violations done < "$work.count"
  echo "route_repair: going on from $work, $violations violations after $done repair passes"
else
  rm -f "$work" "$work.count" "$work.key"
  cp "$base" "$work"
  echo "-1 0" > "$work.count"
  echo "$key" > "$work.key"
  violations=-1
  done=0
fi

# Run hops until no violation is left or the pass limit is reached
hop=0
while [ "$violations" != 0 ] && [ "$done" -lt "$limit" ]; do
  start=$(date +%s)
  REPAIR_IN=$work REPAIR_OUT=$work.next REPAIR_DONE=$done REPAIR_HOP_PASSES=$hop_passes \
    openroad -no_init -no_splash -exit flow/route_repair.tcl > "$build/logs/repair_hop_$done.log" 2>&1 || {
      echo "route_repair: hop from pass $done FAILED, log in $build/logs/repair_hop_$done.log"
      tail -n 20 "$build/logs/repair_hop_$done.log"
      exit 1
    }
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
