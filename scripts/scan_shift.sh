#!/usr/bin/env bash
# Scan shift simulation
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
db=${DB:-build/sbuf/5_scan.odb}
chains=${CHAINS:-$(dirname "$db")/scan_chains.txt}
out=${OUT:-build/scan_shift}
simulator=${SIM:-verilator}
chain_count=16

# Stop with a failure
fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

# Check the inputs and tools
[ -f "$db" ] || fail "no database $db"
[ -f "$chains" ] || fail "no chain list $chains"
for tool in openroad yosys $([ "$simulator" = icarus ] && echo iverilog vvp || echo verilator); do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
platform=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
[ -d "$platform" ] || fail "no ASAP7 Liberty under $platform"
rm -rf "$out"
mkdir -p "$out"

# Count each chain's flops and lockup latches from the chain list
# Every SDFH inverts, since it has only QN, and a lockup latch does not.
echo "scan shift: chain list $chains"
awk -v count="$chain_count" '
  /^#/ || NF == 0 { next }
  NF != 5 || $1 !~ /^[0-9]+$/ { bad = 1; next }
  $5 == "flop" { flops[$1]++ }
  $5 == "lockup" { lockups[$1]++ }
  $5 != "flop" && $5 != "lockup" { bad = 1 }
  END {
    if (bad) { exit 1 }
    for (c = 0; c < count; c++) {
      print c, flops[c] + 0, (flops[c] + 0) % 2, lockups[c] + 0
    }
  }' "$chains" > "$out/chains.txt" || fail "chain list $chains is malformed"
listed=$(awk '{ sum += $2 } END { print sum + 0 }' "$out/chains.txt")
lockups=$(awk '{ sum += $4 } END { print sum + 0 }' "$out/chains.txt")
echo "scan shift: $listed flops and $lockups lockup latches listed in $chain_count chains"

# Write the netlist from the database
echo "scan shift: writing the netlist of $db"
DB=$db OUT=$out openroad -no_init -no_splash -threads 1 -exit tests/scan/write_netlist.tcl > "$out/netlist.log" 2>&1 \
  || fail "netlist export failed, see $out/netlist.log"
grep "^scan shift:" "$out/netlist.log"
[ -s "$out/netlist.v" ] || fail "no netlist written, see $out/netlist.log"
in_netlist=$(cat "$out/scan_flops.txt")
[ "$in_netlist" -eq "$listed" ] || fail "the netlist has $in_netlist scan flops, the chain list $listed"

# Make models of the cells in use from the Liberty functions, except the clock gate and the latch, which are written by hand
masters=$(grep -v -E '^(ICG|DLL|fakeram)' "$out/masters.txt" | tr '\n' ' ')
reads=""
for vt in LVT RVT SLVT; do
  for family in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
    SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    reads="$reads read_liberty -ignore_miss_func $platform/asap7sc7p5t_$family;"
  done
done
echo "scan shift: cell models from the TT Liberty"
yosys -q -l "$out/models.log" -p "$reads select -set used $masters; delete @used %n; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || fail "cell models failed, see $out/models.log"
modelled=$(grep -c "^module" "$out/cells.v")
wanted=$(echo "$masters" | wc -w)
[ "$modelled" -eq "$wanted" ] || fail "$modelled cell models for $wanted masters, see $out/models.log"

# Give every lockup-latch size in use the latch model, since setup repair may resize them
: > "$out/latches.v"
for latch in $(grep -E '^DLL' "$out/masters.txt"); do
  printf 'module %s (input wire CLK, input wire D, output wire Q);\n  lockup_latch_model latch (.CLK(CLK), .D(D), .Q(Q));\nendmodule\n' \
    "$latch" >> "$out/latches.v"
done
echo "scan shift: $(grep -c '^module' "$out/latches.v") lockup-latch cells"

# Compile and run
# Verilator is the default, because Icarus needs about eight minutes for this shift. Set SIM=icarus to tell
# unknowns apart from zeros.
sources="tests/scan/scan_shift_tb.v $out/netlist.v $out/cells.v $out/latches.v tests/scan/lockup_latch.v tests/models/ICGx4_ASAP7_75t_L.v
  tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v"
case "$simulator" in
  verilator)
    echo "scan shift: compiling with Verilator"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module scan_shift_tb \
      --x-assign unique --x-initial unique -j 4 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --Mdir "$out/verilator" -o scan_shift $sources > "$out/compile.log" 2>&1 \
      || { grep -m 20 "%Error" "$out/compile.log"; fail "compile failed, see $out/compile.log"; }
    run=("$out/verilator/scan_shift" +verilator+rand+reset+2 +verilator+seed+7)
    ;;
  icarus)
    echo "scan shift: compiling with Icarus"
    iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb $sources > "$out/compile.log" 2>&1 \
      || { head -n 20 "$out/compile.log"; fail "compile failed, see $out/compile.log"; }
    run=(vvp -n "$out/scan_shift.vvp")
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac
echo "scan shift: simulating"
timeout 900 "${run[@]}" +chains="$out/chains.txt" 2>&1 | tee "$out/simulation.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "simulator error or time-out, see $out/simulation.log"
grep -q "^scan shift: simulation PASS" "$out/simulation.log" || fail "see $out/simulation.log"
echo "scan shift: PASS, $listed flops and $lockups lockup latches in $chain_count chains"
