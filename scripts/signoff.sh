#!/usr/bin/env bash
# Whole rebuild and sign-off
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
threads=${THREADS:-4}
mkdir -p build
log=build/signoff.log
: > "$log"
results=()

# Record one step's outcome
record() {
  results+=("$1 $2")
  echo "signoff: $1 $2" | tee -a "$log"
}

# Build the layout to GDS
echo "signoff: flow to GDS, $threads threads"
if make finish THREADS="$threads" >> "$log" 2>&1; then
  record flow PASS
else
  record flow FAIL
fi

# Run the sign-off command
echo "signoff: signoff run signoff/sbuf.toml"
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv (--record), for a run that renews them
record_flag=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record_flag=(--record)
fi
signoff run signoff/sbuf.toml -j 6 "${record_flag[@]}" > build/signoff.sbuf.log 2>&1
verdict=$(grep -E "^SIGNOFF " build/signoff.sbuf.log | tail -n 1)
echo "$verdict" | tee -a "$log"
case "$verdict" in
  "SIGNOFF PASS"*) record signoff PASS ;;
  *) record signoff FAIL ;;
esac

# Measure the targets that the command leaves out
echo "signoff: timing targets on the routed database"
if bash scripts/timing_targets.sh > build/timing_targets.log 2>&1; then
  record timing_targets PASS
else
  record timing_targets FAIL
fi
grep -E "^(clock_tree|cell_mix): (PASS|FAIL) " build/timing/*.log 2>/dev/null | sed 's/^[^:]*://' | sort -u | tee -a "$log"

# Build the hand-off views from the final database and the sign-off parasitics
echo "signoff: hand-off views"
if make views > build/views.log 2>&1; then
  record views PASS
else
  record views FAIL
fi
grep -E "^views: (error|PASS|FAIL)" build/views.log | tee -a "$log"

# Shift every chain of the final database and run the four-state check
echo "signoff: scan shift and four-state simulation"
if make scan-shift DB=build/sbuf/sbuf_final.odb >> "$log" 2>&1; then
  record scan_shift PASS
else
  record scan_shift FAIL
fi
if make four-state >> "$log" 2>&1; then
  record four_state PASS
else
  record four_state FAIL
fi

# Sum up
failed=0
for result in "${results[@]}"; do
  case "$result" in
    *FAIL) failed=$((failed + 1)) ;;
  esac
done
if [ "$failed" -gt 0 ]; then
  echo "signoff: NOT SIGNED OFF, $failed of ${#results[@]} steps failed (signoff/pending lists the known misses)" | tee -a "$log"
  exit 1
fi
echo "signoff: SIGNED OFF" | tee -a "$log"
