#!/usr/bin/env bash
# Timing script cases
set -u
cd "$(dirname "$0")/.."
out=build/sdc/cases
mkdir -p "$out"
export TMPDIR=/tmp
missed=0

# Expect a script to fail and to print each given line
expect_fail() {
  local label=$1 log=$2
  shift 2
  if [ "${status}" -eq 0 ]; then
    echo "timing cases: MISS $label passed, see $log"
    missed=$((missed + 1))
    return
  fi
  for line in "$@"; do
    if ! grep -q -- "$line" "$log"; then
      echo "timing cases: MISS $label did not print '$line', see $log"
      missed=$((missed + 1))
      return
    fi
  done
  echo "timing cases: ok, $label failed as it must"
}

# Build the case database
echo "timing cases: linking tests/cases/timing_case.v"
DB=$out/timing_case.odb openroad -no_splash -exit tests/cases/timing_case_db.tcl > "$out/db.log" 2>&1
if [ ! -f "$out/timing_case.odb" ]; then
  echo "timing cases: FAIL, no case database, see $out/db.log"
  exit 1
fi

# Run every script without its database
for script in clock_tree cell_mix hold_report; do
  log=$out/$script.missing.log
  DB=$out/absent.odb SPEF=tests/cases/timing_case.spef CORNER=SS MODE=func \
    openroad -no_splash -exit scripts/$script.tcl > "$log" 2>&1
  status=$?
  expect_fail "$script without a database" "$log" "$script: FAIL, missing input DB"
done

# Run each script on its bad input
log=$out/clock_tree.bad.log
DB=$out/timing_case.odb SPEF=tests/cases/timing_case.spef SDC=tests/cases/timing_case.sdc CORNER=SS \
  openroad -no_splash -exit scripts/clock_tree.tcl > "$log" 2>&1
status=$?
expect_fail "clock_tree on a chained clk_sb" "$log" \
  "clock_tree: FAIL insertion delay clk_sb" "clock_tree: FAIL mean insertion clk_sb against clk_rec" \
  "clock_tree: FAIL skew clk_sb" "clock_tree: PASS skew clk_ed"

log=$out/cell_mix.bad.log
DB=$out/timing_case.odb openroad -no_splash -exit scripts/cell_mix.tcl > "$log" 2>&1
status=$?
expect_fail "cell_mix on excess hold and SLVT cells" "$log" \
  "cell_mix: FAIL hold-cell area" "cell_mix: FAIL SLVT share"

log=$out/hold_report.bad.log
DB=$out/timing_case.odb SPEF=tests/cases/timing_case_partial.spef SDC=tests/cases/timing_case.sdc CORNER=SS MODE=func \
  openroad -no_splash -exit scripts/hold_report.tcl > "$log" 2>&1
status=$?
expect_fail "hold_report on partial parasitics" "$log" "does not annotate this layout"

if [ "$missed" -gt 0 ]; then
  echo "timing cases: FAIL, $missed cases missed"
  exit 1
fi
echo "timing cases: PASS"
