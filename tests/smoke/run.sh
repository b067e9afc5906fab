#!/usr/bin/env bash
# Top-level smoke simulation
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
simulator=${SMOKE_SIM:-verilator}
out=${SMOKE_DIR:-${TMPDIR:-/tmp}/sbuf_smoke}
mkdir -p "$out"
sources=$(grep -vE '^[[:space:]]*(#|//|$)' rtl/files.f)

# Build and run once for each engine count
failed=0
for engines in ${SMOKE_ENGINES:-4 5 6}; do
  work="$out/engines$engines"
  mkdir -p "$work"
  echo "smoke: building $(echo "$sources" | wc -l) RTL files with $simulator, NUM_ENGINES $engines"
  case "$simulator" in
    verilator)
      command -v verilator >/dev/null 2>&1 || { echo "smoke: FAIL, verilator not found"; exit 1; }
      if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module sbuf_smoke_tb \
          -GNUM_ENGINES="$engines" -y tests/models -Mdir "$work/obj" tests/smoke/sbuf_smoke_tb.v $sources \
          >"$work/build.log" 2>&1; then
        grep -E '^%Error' "$work/build.log"
        echo "smoke: FAIL, build error"
        exit 1
      fi
      run=("$work/obj/Vsbuf_smoke_tb")
      ;;
    icarus)
      command -v iverilog >/dev/null 2>&1 || { echo "smoke: FAIL, iverilog not found"; exit 1; }
      if ! iverilog -g2012 -o "$work/smoke.vvp" -s sbuf_smoke_tb -P sbuf_smoke_tb.NUM_ENGINES="$engines" \
          -y tests/models -Y .v tests/smoke/sbuf_smoke_tb.v $sources >"$work/build.log" 2>&1; then
        cat "$work/build.log"
        echo "smoke: FAIL, build error"
        exit 1
      fi
      run=(vvp -n "$work/smoke.vvp")
      ;;
    *)
      echo "smoke: FAIL, unknown simulator $simulator"
      exit 1
      ;;
  esac

  # Run and look for the verdict
  echo "smoke: running"
  timeout 120 "${run[@]}" | tee "$work/run.log"
  if ! grep -qx "SMOKE PASS" "$work/run.log" || grep -q "FAIL" "$work/run.log"; then
    echo "smoke: FAIL with NUM_ENGINES $engines"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "smoke: FAIL"
  exit 1
fi
echo "smoke: PASS"
