#!/usr/bin/env bash
# Store-side unit benches
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${UNIT_OUT:-build/r2/unit}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"
status=0

run() {
  name=$1
  echo "unit: building $name"
  if ! iverilog -g2005 -o "$out/$name.vvp" -y tests/models -y "$rtl" tests/unit/r2/$name.v >"$out/$name.build.log" 2>&1; then
    echo "unit: FAIL $name (build)"
    cat "$out/$name.build.log"
    status=1
    return
  fi
  echo "unit: running $name"
  timeout 300 vvp -n "$out/$name.vvp" >"$out/$name.log" 2>&1
  grep -E "^(PASS|FAIL)" "$out/$name.log" | head -n 5
  if grep -q "FAIL" "$out/$name.log" || ! grep -q "^PASS $name" "$out/$name.log"; then
    echo "unit: FAIL $name"
    status=1
  fi
}

if [ $# -eq 0 ]; then
  set -- packer_tb bank_tb alloc_tb index_tb spill_tb store_tb
fi
for bench in "$@"; do
  run "$bench"
done
exit $status
