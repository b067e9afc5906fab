#!/bin/bash
# Protocol model check

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
out_dir=$(dirname "$model_dir")/build/model
time_limit=300
threads=4
passed=0
failed=0

# Check the tools
for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found (rumur comes from the Debian package rumur)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$out_dir"

# Run one configuration: name, model file, then constant overrides NAME=VALUE
check() {
  local name=$1
  local source=$model_dir/$2
  shift 2
  local copy=$out_dir/$name.m
  local log=$out_dir/$name.log

  echo "model: $name ($(basename "$source")${*:+, $*})"
  cp "$source" "$copy"
  local setting
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    if ! grep -q "^  $constant: [0-9]*;" "$copy"; then
      echo "model: $name FAILED, constant $constant not found"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$copy"
  done

  # Generate and compile the verifier
  if ! rumur --threads "$threads" --deadlock-detection stuttering --output "$out_dir/$name.c" "$copy" > "$log" 2>&1; then
    echo "model: $name FAILED, rumur could not translate the model (see $log)"
    failed=$((failed + 1))
    return
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$out_dir/$name" "$out_dir/$name.c" -lpthread >> "$log" 2>&1; then
    echo "model: $name FAILED, the verifier did not compile (see $log)"
    failed=$((failed + 1))
    return
  fi

  # Run it under the time limit
  local start=$SECONDS
  timeout "$time_limit" "$out_dir/$name" > "$log" 2>&1
  local status=$?
  local elapsed=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
  if [ "$status" -eq 124 ]; then
    echo "model: $name FAILED, time-out after $time_limit s"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "model: $name FAILED after $elapsed s: $(grep -m1 -E 'failed|deadlock|error:|undefined|out-of-range' "$log")"
    echo "model: trace in $log"
    failed=$((failed + 1))
  else
    echo "model: $name passed in $elapsed s ($states)"
    passed=$((passed + 1))
  fi
}

check msg_two_lanes msg.m
check msg_one_lane msg.m LANES=1
check msg_long_rows msg.m MAXSEG=4 WORDS=1
check index_pipe index_pipe.m

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
