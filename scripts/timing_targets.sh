#!/usr/bin/env bash
# Timing targets on the routed database
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
db=${DB:-build/sbuf/sbuf_final.odb}
parasitics=${PARASITICS:-build/signoff/sbuf/parasitics}
out=${OUT:-build/timing}
jobs=${JOBS:-3}
corners="SS TT FF"
modes="func shift"

# Check the inputs
missing=0
if [ ! -f "$db" ]; then
  echo "timing targets: FAIL, no routed database $db"
  missing=1
fi
for corner in $corners; do
  if [ ! -f "$parasitics/$corner.spef" ]; then
    echo "timing targets: FAIL, no parasitics $parasitics/$corner.spef (run signoff first)"
    missing=1
  fi
done
[ "$missing" -eq 0 ] || exit 1
rm -rf "$out"
mkdir -p "$out"

# List one session per line: log name, environment, script
sessions=$out/sessions.txt
for corner in $corners; do
  echo "clock_tree.$corner CORNER=$corner SPEF=$parasitics/$corner.spef clock_tree" >> "$sessions"
  for mode in $modes; do
    echo "hold_report.$mode.$corner MODE=$mode CORNER=$corner SPEF=$parasitics/$corner.spef hold_report" >> "$sessions"
  done
done
echo "cell_mix cell_mix" >> "$sessions"

# Run the sessions, a few at a time
echo "timing targets: $(wc -l < "$sessions") openroad sessions on $db, $jobs at a time"
run_session() {
  local name=$1
  shift
  local script=${*: -1}
  local settings=("${@:1:$#-1}")
  env DB="$db" "${settings[@]}" openroad -no_splash -threads 1 -exit "scripts/$script.tcl" > "$out/$name.log" 2>&1
  local status=$?
  echo "$name $status" >> "$out/status.txt"
  echo "timing targets: $name finished with exit $status"
}
export -f run_session
export db out
xargs -P "$jobs" -L 1 bash -c 'run_session "$@"' _ < "$sessions"

# Collect the hold report
report=$out/hold_report.txt
{
  echo "Hold by mode and corner"
  echo
  grep -h "^hold_report: .* hold worst" "$out"/hold_report.*.log | sed 's/^hold_report: //'
  echo
  echo "Hold cells"
  echo
  grep -h "^cell_mix: \(standard\|hold\|PASS hold\|FAIL hold\)" "$out/cell_mix.log" | sed 's/^cell_mix: //'
  echo
  echo "Clock latency at SS"
  echo
  grep -h "^clock_tree: " "$out/clock_tree.SS.log" | grep -v "reading\|PASS at\|FAIL," | sed 's/^clock_tree: //'
} > "$report"
cat "$report"

# Judge
failed=$(awk '$2 != 0 {print $1}' "$out/status.txt" | sort | tr '\n' ' ')
expected=$(wc -l < "$sessions")
finished=$(wc -l < "$out/status.txt")
if [ "$finished" -ne "$expected" ]; then
  echo "timing targets: FAIL, $finished of $expected sessions finished"
  exit 1
fi
if [ -n "$failed" ]; then
  echo "timing targets: FAIL in $failed(logs in $out)"
  exit 1
fi
echo "timing targets: PASS"
