#!/usr/bin/env bash
# Hand-off views
set -u
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
build=${BUILD_DIR:-build/sbuf}
parasitics=${PARASITICS:-$(dirname "$build")/signoff/sbuf/parasitics}
views=${VIEWS_DIR:-build/views}
corners="SS TT FF"
modes="func shift"
limit=${VIEW_TIMEOUT:-1800}

# Check the inputs
missing=0
inputs="$build/sbuf_final.odb $build/sbuf_final.v $build/sbuf.gds"
for corner in $corners; do
  inputs="$inputs $parasitics/$corner.spef"
done
for mode in $modes; do
  inputs="$inputs constraints/sbuf_$mode.sdc"
done
for input in $inputs; do
  if [ ! -s "$input" ]; then
    echo "views: no $input"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "views: FAIL, inputs missing (make finish, then the sign-off run for the parasitics)"
  exit 1
fi
rm -rf "$views"
mkdir -p "$views/logs" "$views/work"
echo "views: building in $views from $build and $parasitics"

# Copy the layout, netlist, parasitics and constraints
cp "$build/sbuf.gds" "$views/sbuf.gds"
cp "$build/sbuf_final.v" "$views/sbuf.v"
for corner in $corners; do
  cp "$parasitics/$corner.spef" "$views/sbuf_$corner.spef"
done
for mode in $modes; do
  cp "constraints/sbuf_$mode.sdc" "$views/sbuf_$mode.sdc"
done
echo "views: copied the GDS, the netlist, three SPEF and two SDC files"

# Write the abstract
echo "views: writing sbuf.lef"
if ! LEF=$views/sbuf.lef timeout "$limit" openroad -no_init -no_splash -threads 1 -exit flow/views_lef.tcl \
  > "$views/logs/lef.log" 2>&1; then
  grep -E "^views_lef:|ERROR" "$views/logs/lef.log" | tail -n 5
  echo "views: FAIL, the abstract was not written, see $views/logs/lef.log"
  exit 1
fi
grep -E "^views_lef: (VDD|VSS|M4|M5)" "$views/logs/lef.log"

# Write each timing model in a session with one corner
# The model counts the clock port's driving cell into every arc, so the sessions read a copy of each mode's
# constraints without set_driving_cell.
for mode in $modes; do
  sdc=$views/work/sbuf_${mode}_model.sdc
  grep -v -E "^[[:space:]]*set_driving_cell" "$views/sbuf_$mode.sdc" > "$sdc"
  if grep -q "set_driving_cell" "$sdc" || grep -E "^[[:space:]]*set_driving_cell" "$views/sbuf_$mode.sdc" | grep -q '\\$'; then
    echo "views: FAIL, set_driving_cell in sbuf_$mode.sdc is not on one line of its own"
    exit 1
  fi
  for corner in $corners; do
    lib=sbuf_${mode}_$corner.lib
    echo "views: writing $lib"
    start=$(date +%s)
    if ! MODE=$mode CORNER=$corner SPEF=$views/sbuf_$corner.spef SDC=$sdc LIB=$views/$lib \
      timeout "$limit" openroad -no_splash -threads 1 -exit flow/views_liberty.tcl > "$views/logs/$lib.log" 2>&1; then
      grep -E "^views_liberty:|ERROR|Error" "$views/logs/$lib.log" | tail -n 5
      echo "views: FAIL, $lib was not written, see $views/logs/$lib.log"
      exit 1
    fi
    grep -E "^views_liberty: .*(worst|insertion)" "$views/logs/$lib.log"
    echo "views: $lib written in $(( $(date +%s) - start )) s"
  done
done

# Read every view back
VIEWS_DIR=$views bash scripts/views_check.sh
