#!/bin/bash
# Content-hashed flow stage
set -euo pipefail

# Split the arguments: name, output, then the command and the inputs, each after --
name=$1
output=$2
shift 3
command=()
while [ "$1" != "--" ]; do
  command+=("$1")
  shift
done
shift
build=${BUILD_DIR:-build/sbuf}
mkdir -p "$build/logs"

# Hash every input file and the settings that reach the tools
settings="NUM_ENGINES=${NUM_ENGINES:-4} RTL_LIST=${RTL_LIST:-} FLOW_SDC=${FLOW_SDC:-}"
case "$name" in
  place) settings="$settings PLACE_TIMING_DRIVEN=${PLACE_TIMING_DRIVEN:-1}" ;;
  grt) settings="$settings ROUTE_TRIAL=${ROUTE_TRIAL:-0}" ;;
  droute) settings="$settings ROUTE_FIRST_PASSES=${ROUTE_FIRST_PASSES:-64}" ;;
  repair) settings="$settings REPAIR_PASSES=${REPAIR_PASSES:-60} REPAIR_HOP_PASSES=${REPAIR_HOP_PASSES:-4}" ;;
  eco_route|fix_route) settings="$settings ECO_PASSES=${ECO_PASSES:-64} ECO_REROUTE=${ECO_REROUTE:-touched}" ;;
esac
# A missing input fails the stage, since its hash would otherwise leave it out without a word
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "== $name: FAILED, no input $input"
    exit 1
  fi
done
hash=$( { sha256sum "$@"; echo "$settings"; } | sha256sum | cut -d' ' -f1)
stamp=$build/$name.sha
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "== $name: inputs unchanged, $output kept"
  exit 0
fi

# Run the stage, keeping its log
rm -f "$stamp"
log=$build/logs/$name.log
echo "== $name: running, log in $log"
start=$(date +%s)
if ! "${command[@]}" > "$log" 2>&1; then
  echo "== $name: FAILED after $(( $(date +%s) - start )) s"
  grep -E "^(\[ERROR|Error|ERROR)" "$log" | head -20 || true
  tail -n 20 "$log"
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "== $name: FAILED, no $output"
  exit 1
fi
echo "$hash" > "$stamp"
echo "== $name: done in $(( $(date +%s) - start )) s"
grep -E "^(synth|floorplan|scan|place|pdn|cts|droute|route_repair|route|eco|eco_route|extract_vias|fix|route_touched|finish):" "$log" || true
