#!/usr/bin/env bash
# Packer mutant equivalence proof
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/formal/packer_mutants"
out=${PACKER_MUTANTS_DIR:-${TMPDIR:-/tmp}/sbuf_packer_mutants}
mode=${1:-good}

for tool in sby yosys yices-smt2 python3; do
  command -v "$tool" >/dev/null 2>&1 || { echo "packer_mutants: FAIL, $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Put the shadows into a copy of the packer, ahead of its endmodule
python3 - "$root/rtl/sbuf_packer.v" "$here/shadow.sv" "$out/packer_shadow.v" <<'PY' || { echo "packer_mutants: FAIL, no packer copy"; exit 1; }
import sys
source = open(sys.argv[1]).read()
shadow = open(sys.argv[2]).read()
end = source.rfind("endmodule")
if end < 0:
    sys.exit("no endmodule in " + sys.argv[1])
open(sys.argv[3], "w").write(source[:end] + shadow + "\n" + source[end:])
PY

# The bad case loads the stuck values where the registers load, which the proof must reject
if [ "$mode" = bad ]; then
  echo "packer_mutants: bad case, the shadows also differ where the registers are read"
  sed -i -e "s/write_done ? tail_seg : (push_seg_mutant | 7'd2)/write_done ? (tail_seg | 7'd2) : push_seg_mutant/" \
    -e "s/tail_valid_mutant <= ri_gnt ? 1'b1 : 1'b0;/tail_valid_mutant <= 1'b0;/" "$out/packer_shadow.v"
  grep -q "(tail_seg | 7'd2)" "$out/packer_shadow.v" || { echo "packer_mutants: FAIL, bad case not applied"; exit 1; }
fi

# The good case is a proof by k-induction. The bad case must give a counterexample from reset, which a failed
# induction step alone does not show.
if [ "$mode" = bad ]; then
  options="mode bmc
depth 40"
else
  options="mode prove
depth 8"
fi
cat > "$out/equiv.sby" <<SBY
[options]
$options
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -sv -formal icg.v
read_verilog -formal sbuf_clock_gate.v
read_verilog -formal packer_shadow.v
prep -top sbuf_packer

[files]
$here/icg.v
$root/rtl/sbuf_clock_gate.v
$out/packer_shadow.v
SBY

echo "packer_mutants: running sby, $(grep -E "^mode" "$out/equiv.sby")"
timeout 600 sby -f "$out/equiv.sby" > "$out/sby.log" 2>&1
grep -E "summary|DONE" "$out/sby.log"
if [ "$mode" = bad ]; then
  if grep -q "DONE (FAIL" "$out/sby.log"; then
    echo "packer_mutants: bad case rejected, as it must be"
    exit 0
  fi
  echo "packer_mutants: FAIL, the bad case was not rejected"
  exit 1
fi
if grep -q "DONE (PASS" "$out/sby.log" && grep -q "successful proof by k-induction" "$out/sby.log"; then
  echo "packer_mutants: PASS"
  exit 0
fi
echo "packer_mutants: FAIL, see $out/sby.log"
exit 1
