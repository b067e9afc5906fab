#!/usr/bin/env bash
# Read-side unit benches
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${R1_WORK:-$root/build/r1/unit}
mkdir -p "$work"

if ! command -v iverilog >/dev/null 2>&1; then
  echo "r1 unit: FAIL, iverilog not found"
  exit 1
fi

common="$root/rtl/sbuf_clock_gate.v $root/tests/models/ICGx4_ASAP7_75t_L.v"
status=0

# Run one bench and judge it by its last line
run_bench() {
  label=$1
  name=$2
  shift 2
  echo "r1 unit: building $label"
  if ! iverilog -g2005 -o "$work/$label.vvp" -s "$name" $common "$@" > "$work/$label.build.log" 2>&1; then
    cat "$work/$label.build.log"
    echo "r1 unit: $label FAIL (build)"
    status=1
    return
  fi
  echo "r1 unit: running $label ${EXTRA_ARGS:-}"
  timeout 600 vvp -n "$work/$label.vvp" ${EXTRA_ARGS:-} > "$work/$label.log" 2>&1
  grep -v '^VCD' "$work/$label.log" | tail -n 40
  if grep -q "^$name: PASS" "$work/$label.log"; then
    echo "r1 unit: $label PASS"
  else
    echo "r1 unit: $label FAIL"
    status=1
  fi
}

read_side="$root/rtl/sbuf_unpack_engine.v $root/rtl/sbuf_refill_dispatch.v $root/rtl/sbuf_refill_port.v $here/r1_store_model.v"

run_bench engine tb_engine "$root/rtl/sbuf_unpack_engine.v" "$here/r1_store_model.v" "$here/tb_engine.v"
run_bench read_side_4 tb_read_side $read_side "$here/tb_read_side.v"
run_bench read_side_5 tb_read_side -Ptb_read_side.NUM_ENGINES=5 $read_side "$here/tb_read_side.v"

exit $status
