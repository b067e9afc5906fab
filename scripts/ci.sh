#!/bin/bash
# Checks for every landing: function, flow to global placement, early sign-off, floorplan
set -u
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Record one check's result
record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1 (exit $2, log $3)"
    tail -n 40 "$3"
  fi
}

# Start bench and mutants beside the flow. The mutants check runs on its own at -j 1: at -j 6 the sign-off
# command's runner once failed to execute one of its own bench scripts ("Text file busy", a write and a start
# of its parallel runs overlapping), which no setting of the project reaches.
echo "== function checks (lock, design, bench, coverage; mutants at -j 1) in the background"
signoff run signoff/sbuf.toml -j 6 --only lock,design,bench,coverage --out "$out/function" > "$out/function.log" 2>&1 &
function_pid=$!
signoff run signoff/sbuf.toml -j 1 --only mutants --out "$out/mutants" > "$out/mutants.log" 2>&1 &
mutants_pid=$!

# Run the flow through global placement
echo "== flow through placement, $threads threads"
make flow-to-place THREADS="$threads" PLACE_TIMING_DRIVEN=0 > "$out/flow.log" 2>&1
flow_status=$?
record "flow to placement" $flow_status "$out/flow.log"

# Hold the placed design to its constraints and taps
if [ $flow_status -eq 0 ]; then
  echo "== early sign-off on the placed database"
  signoff run signoff/sbuf.toml --early build/sbuf/5_scan.odb --out "$out/early" > "$out/early.log" 2>&1
  record "early sign-off" $? "$out/early.log"
  echo "== floorplan and scan targets"
  make check-floorplan > "$out/floorplan.log" 2>&1
  record "floorplan check" $? "$out/floorplan.log"
else
  record "early sign-off (no placed database)" 1 "$out/flow.log"
  record "floorplan check (no placed database)" 1 "$out/flow.log"
fi

# Assert each reset alone at swept phases with metastable first samplers
echo "== reset phase simulation"
RESET_PHASE_DIR="$out/reset_phase" RESET_PHASE_JOBS=3 bash tests/reset_phase/run.sh > "$out/reset_phase.log" 2>&1
record "reset phase simulation" $? "$out/reset_phase.log"

# Run reset_sb from the starts whose rst_sb_n request lands just before a clk_ed edge
echo "== reset order sweep"
RESET_ORDER_DIR="$out/reset_order" bash tests/reset_order/run.sh > "$out/reset_order.log" 2>&1
record "reset order sweep" $? "$out/reset_order.log"

# Prove the two packer mutants that no bench run can catch unobservable
echo "== packer mutant proof"
PACKER_MUTANTS_DIR="$out/packer_mutants" bash tests/formal/packer_mutants/run.sh > "$out/packer_mutants.log" 2>&1
record "packer mutant proof" $? "$out/packer_mutants.log"

# Collect the function checks
wait $function_pid
record "function checks" $? "$out/function.log"
grep -E "^(SIGNOFF|PASS|FAIL|ERROR|N/A) " "$out/function.log" || true
wait $mutants_pid
record "mutants" $? "$out/mutants.log"
grep -E "^(SIGNOFF|PASS|FAIL|ERROR|N/A) " "$out/mutants.log" || true

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
