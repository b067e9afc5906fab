#!/usr/bin/env bash
# Reset phase simulation
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${RESET_PHASE_DIR:-${TMPDIR:-/tmp}/sbuf_reset_phase}
jobs=${RESET_PHASE_JOBS:-1}
seeds=${RESET_PHASE_SEEDS:-1}
mkdir -p "$out"

# Bench run that asserts each pin alone in mid-traffic
declare -A bench_run=([rst_sb_n]=reset_sb [rst_rec_n]=reset_rec [rst_ed_n]=reset_ed [rst_ring_n]=reset_ring)

# Sweep points as phase from the receiving edge and edges before the request: three inside the setup and hold
# window and one mid-cycle. The pin falls before the bench asks for it, one edge earlier only where that stays
# within the few cycles that the bench's own reset checks allow. RESET_PHASE_SEEDS repeats each window point with
# other random choices.
early_limit_ps=4000

for tool in yosys python3 verilator; do
  command -v "$tool" >/dev/null 2>&1 || { echo "reset_phase: FAIL, $tool not found"; exit 1; }
done

# Read the design into one flat netlist
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
echo "reset_phase: reading $(echo $files | wc -w) RTL files with yosys"
if ! yosys -q -l "$out/yosys.log" -p "read_verilog -sv $files tests/models/fakeram_256x128.v \
    tests/models/fakeram_256x64.v tests/models/ICGx4_ASAP7_75t_L.v; hierarchy -top $top; proc; flatten; \
    opt_expr; opt_clean; opt_dff -nodffe; opt_clean; memory_collect; write_json $out/netlist.json" >/dev/null 2>&1; then
  grep -E "ERROR" "$out/yosys.log"
  echo "reset_phase: FAIL, yosys error"
  exit 1
fi
if ! python3 tests/reset_phase/state_table.py "$out/netlist.json" design.json "$out"; then
  echo "reset_phase: FAIL, flip-flop table"
  exit 1
fi

# Build the bench with the block and its shadow
echo "reset_phase: building with verilator"
rm -rf "$out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --x-initial 0 --x-assign 0 -j "$jobs" -CFLAGS -O1 \
    --output-split-cfuncs 1000 --top-module reset_phase_tb -Mdir "$out/obj" -I"$out" -o reset_phase \
    tb/sbuf_model.sv tests/models/ICGx4_ASAP7_75t_L.v tests/reset_phase/sram_models.sv $files tb/sbuf_tb.sv \
    tests/reset_phase/reset_phase_tb.sv >"$out/build.log" 2>&1; then
  grep -E "^%Error|error:" "$out/build.log" | head -20
  echo "reset_phase: FAIL, build error"
  exit 1
fi

# Run one case and keep its verdict
failed=0
summary=()
run_case() {
  local log=$1
  shift
  timeout 120 "$out/obj/reset_phase" +verilator+seed+1 "$@" >"$log" 2>&1
  if grep -q "^RESET_PHASE PASS" "$log" && ! grep -q "ERROR" "$log"; then
    return 0
  fi
  return 1
}

# Sweep each pin across the periods of the clocks that sample it
while read -r pin clocks; do
  test=${bench_run[$pin]:-}
  if [ -z "$test" ]; then
    echo "reset_phase: FAIL, no bench run for $pin"
    exit 1
  fi
  probe="$out/$pin.probe.log"
  if ! run_case "$probe" +test="$test" +pin="$pin" +clock=clk_sb; then
    grep -E "ERROR|FAIL" "$probe" | head -5
    echo "reset_phase: FAIL, $test does not pass without a metastable edge"
    exit 1
  fi
  asked=$(sed -n 's/.*reset_phase: .* asked low at \([0-9.]*\) ns/\1/p' "$probe" | head -1)
  if [ -z "$asked" ]; then
    echo "reset_phase: FAIL, $test never asserts $pin"
    exit 1
  fi
  echo "reset_phase: $test asks for $pin at $asked ns, sampled by ${clocks:-no clock}"
  for clock in $clocks; do
    period_ps=$(python3 -c "import json; print(round(1000 * [c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == '$clock'][0]))")
    early=$(( 2 * period_ps < early_limit_ps ? 1 : 0 ))
    for point in -30:0 -10:$early 10:0 $((period_ps / 2)):$early; do
      phase=${point%:*}
      back=${point#*:}
      tries=$seeds
      if [ "$phase" -ge 20 ]; then
        tries=1
      fi
      for seed in $(seq 1 "$tries"); do
        log="$out/$pin.$clock.$phase.$seed.log"
        if run_case "$log" +test="$test" +pin="$pin" +clock="$clock" +phase_ps="$phase" +edges_back="$back" \
            +asked_ns="$asked" +pick_seed="$((phase * 100 + seed))"; then
          verdict=PASS
          reason=""
        else
          verdict=FAIL
          failed=1
          reason=$(grep -m1 "ERROR" "$log" | sed 's/.*ERROR //' | cut -c1-110)
        fi
        echo "reset_phase: $verdict $pin at $phase ps from the $clock edge $back before the request, seed $seed ${reason}"
        summary+=("$(printf '%-10s %-8s %6s ps  edge -%s  seed %-3s %s' "$pin" "$clock" "$phase" "$back" "$seed" "$verdict")")
      done
    done
  done
done < <(grep -E '^[^ ]' "$out/receivers.txt")

echo "reset_phase: results"
printf '  %s\n' "${summary[@]}"
if [ "$failed" -ne 0 ]; then
  echo "reset_phase: FAIL"
  exit 1
fi
echo "reset_phase: PASS"
