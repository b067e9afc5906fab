#!/usr/bin/env bash
# Reset order sweep
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${RESET_ORDER_DIR:-${TMPDIR:-/tmp}/sbuf_reset_order}
bench=tb/sbuf_tb.sv
seeds=$(grep -v -E '^[[:space:]]*(#|$)' tests/cases/reset_order_seeds.txt)
mkdir -p "$out"

command -v verilator >/dev/null 2>&1 || { echo "reset_order: FAIL, verilator not found"; exit 1; }

# Apply the bad case's patch to a copy of the bench
if [ "${1:-}" = bad ]; then
  cp tb/sbuf_tb.sv "$out/sbuf_tb.sv"
  if ! patch -s "$out/sbuf_tb.sv" tests/cases/reset_order_bad.patch; then
    echo "reset_order: FAIL, the bad case's patch does not apply"
    exit 1
  fi
  bench=$out/sbuf_tb.sv
fi

# Build the bench on the RTL as the sign-off bench check does
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "reset_order: building $bench"
rm -rf "$out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module sbuf_tb -o bench \
    --Mdir "$out/obj" -j 2 -Itb -Irtl tb/sbuf_model.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
    tests/models/ICGx4_ASAP7_75t_L.v $files "$bench" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "reset_order: FAIL, the bench did not build"
  exit 1
fi

# Run reset_sb from random starts whose rst_sb_n request lands just before a clk_ed edge
passed=0
failed=0
for seed in $seeds; do
  log=$out/reset_sb.seed$seed.log
  "$out/obj/bench" +test=reset_sb +period_ns=0.9375 +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2> "$log.err"
  status=$?
  if [ $status -eq 0 ] && [ "$(grep -v -E "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|ERROR|%Error" "$log" "$log.err"; then
    echo "reset_order: seed $seed PASS"
    passed=$((passed + 1))
  else
    echo "reset_order: seed $seed FAIL, $(grep -h -m 1 -E "ERROR|BENCH FAIL|%Error" "$log" "$log.err" | head -n 1)"
    failed=$((failed + 1))
  fi
done
echo "reset_order: $passed passed, $failed failed"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
