#!/usr/bin/env bash
# Timing targets on the routed database
set -u
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
db=${DB:-build/sbuf/sbuf_final.odb}
parasitics=${PARASITICS:-build/signoff/sbuf/parasitics}
out=${OUT:-build/timing}
jobs=${JOBS:-3}
corners="SS TT FF"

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

# List one session per line: log name, mode, corner, parts
# The tree is measured in func at every corner, and the hold cells are split by the shift paths at FF, where
# every chain and port is timed and hold is tightest.
sessions=$out/sessions.txt
for corner in $corners; do
  echo "func.$corner func $corner hold_report clock_tree" >> "$sessions"
  if [ "$corner" = FF ]; then
    echo "shift.$corner shift $corner hold_report cell_mix" >> "$sessions"
  else
    echo "shift.$corner shift $corner hold_report" >> "$sessions"
  fi
done

# Run the sessions, a few at a time
echo "timing targets: $(wc -l < "$sessions") openroad sessions on $db, $jobs at a time"
run_session() {
  local name=$1 mode=$2 corner=$3
  shift 3
  local start=$SECONDS
  env DB="$db" SPEF="$parasitics/$corner.spef" MODE="$mode" CORNER="$corner" PARTS="$*" \
    openroad -no_splash -threads 1 -exit scripts/timing_corner.tcl > "$out/$name.log" 2>&1
  local status=$?
  echo "$name $status" >> "$out/status.txt"
  echo "timing targets: $name finished with exit $status after $((SECONDS - start)) s"
}
export -f run_session
export db out parasitics
xargs -P "$jobs" -L 1 bash -c 'run_session "$@"' _ < "$sessions"

# Pick the lines of one script from the logs, without the script's name
lines() {
  local script=$1 pattern=$2
  shift 2
  grep -h "^$script: $pattern" "$@" 2>/dev/null | sed "s/^$script: //"
}

# Write the hold report
database="$db ($(stat -c '%s bytes, modified %y' "$db" | cut -d. -f1))"
report=$out/hold_report.txt
{
  echo "Hold report"
  echo
  echo "Database: $database"
  echo "Parasitics: $parasitics/{SS,TT,FF}.spef"
  echo
  echo "Hold by mode and corner"
  echo
  for mode in func shift; do
    for corner in $corners; do
      lines hold_report "$mode *$corner hold worst" "$out/$mode.$corner.log"
    done
  done
  echo
  echo "Hold endpoints by class (port: from an input or to an output port; lockup_si: into or out of a lockup"
  echo "latch; sram_input: SRAM input pins; sb_rec: between clk_sb and clk_rec; scan_si: other SI pins;"
  echo "functional: other data pins)"
  echo
  lines hold_report "mode " "$out/func.SS.log"
  for mode in func shift; do
    for corner in $corners; do
      lines hold_report "$mode *$corner \(port\|lockup_si\|sram_input\|sb_rec\|scan_si\|functional\) " "$out/$mode.$corner.log"
    done
  done
  echo
  echo "Registers that the port budgets count from"
  echo
  for mode in func shift; do
    for corner in $corners; do
      lines hold_report "$mode *$corner port budgets" "$out/$mode.$corner.log"
    done
  done
  echo
  echo "Hold cells by the class of the endpoints they feed in shift at FF (a cell that feeds several classes counts"
  echo "once, under that of its endpoint with the least slack; none: it reaches no timed endpoint)"
  echo
  lines cell_mix "\(standard\|LVT\|hold\|class\|none\|port\|lockup_si\|sram_input\|sb_rec\|scan_si\|functional\|[0-9]* hold cells\|PASS \|FAIL \)" "$out/shift.FF.log"
} > "$report"

# Write the clock insertion report
insertion=$out/clock_insertion.txt
{
  echo "Clock insertion delay and skew"
  echo
  echo "Database: $database"
  echo "Parasitics: $parasitics/{SS,TT,FF}.spef, constraints of func"
  echo
  echo "Latency is taken midway between the early and late arrival of each sink's active edge, with the derates"
  echo "of the constraints, as sign-off takes it. The lines without derates give the plain arrival beside it."
  echo "The limits judge the register pins, since the SRAM clock pins lead their input registers by design."
  echo "The rows marked both take the register and SRAM clock pins together."
  echo
  lines clock_tree "corner " "$out/func.SS.log"
  for corner in $corners; do
    lines clock_tree "$corner *clk_[a-z]* *\(register\|sram\|both\) " "$out/func.$corner.log"
  done
  echo
  for corner in $corners; do
    lines clock_tree "$corner \(mean\|widest\|without\)" "$out/func.$corner.log"
  done
  echo
  for corner in $corners; do
    lines clock_tree "\(PASS\|FAIL\)" "$out/func.$corner.log"
  done
} > "$insertion"
cat "$report" "$insertion"

# Check that every section is there
absent=0
expect() {
  local count=$1 pattern=$2 file=$3
  local found
  found=$(grep -c "$pattern" "$file")
  if [ "$found" -lt "$count" ]; then
    echo "timing targets: FAIL, $(basename "$file") has $found of $count lines matching \"$pattern\""
    absent=1
  fi
}
expect 6 "hold worst .* ps, total" "$report"
for class in port lockup_si sram_input sb_rec scan_si functional; do
  expect 6 "^\(func\|shift\) *[STF]* *$class " "$report"
  expect 1 "^$class " "$report"
done
expect 1 "^none " "$report"
expect 1 "^\(PASS\|FAIL\) hold-cell area" "$report"
expect 1 "^\(PASS\|FAIL\) SLVT share" "$report"
for corner in $corners; do
  for clock in clk_sb clk_rec clk_ed clk_ring; do
    expect 1 "^$corner *$clock *register " "$insertion"
    expect 1 "^\(PASS\|FAIL\) skew $clock at $corner " "$insertion"
  done
  expect 1 "^$corner *clk_sb *sram " "$insertion"
  expect 1 "^$corner mean clk_sb less mean clk_rec" "$insertion"
done
for clock in clk_sb clk_rec clk_ed; do
  expect 1 "^\(PASS\|FAIL\) insertion delay $clock at SS " "$insertion"
done
expect 1 "^\(PASS\|FAIL\) mean insertion clk_sb against clk_rec" "$insertion"

# Judge
failed=$(awk '$2 != 0 {print $1}' "$out/status.txt" | sort | tr '\n' ' ')
expected=$(wc -l < "$sessions")
finished=$(wc -l < "$out/status.txt")
if [ "$finished" -ne "$expected" ]; then
  echo "timing targets: FAIL, $finished of $expected sessions finished"
  exit 1
fi
if [ -n "$failed" ]; then
  grep -h "FAIL" "$out"/*.log | grep -v "^timing: FAIL in" | sort -u | sed 's/^/timing targets: /'
  echo "timing targets: FAIL in $failed(logs in $out)"
  exit 1
fi
if [ "$absent" -ne 0 ]; then
  echo "timing targets: FAIL, sections missing from the reports (logs in $out)"
  exit 1
fi
echo "timing targets: PASS"
