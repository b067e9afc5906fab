#!/usr/bin/env bash
# Four-state reset simulation
set -u
cd "$(dirname "$0")/.."
rtl=${RTL_DIR:-rtl}
out=${OUT:-build/four_state}

# Stop with a failure
fail() {
  echo "four state: FAIL, $*"
  exit 1
}

# Check the inputs and tools
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$rtl/files.f" ] || fail "no file list $rtl/files.f"
sources=$(grep -v -E '^[[:space:]]*(#|//|$)' "$rtl/files.f" | sed "s#^rtl/#$rtl/#")
for file in $sources; do
  [ -f "$file" ] || fail "no source $file"
done
rm -rf "$out"
mkdir -p "$out"

# Compile the RTL top with the bench SRAM and clock gate models
echo "four state: compiling $(echo "$sources" | wc -w) files from $rtl with Icarus"
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb -y tests/models -Y .v tests/four_state/four_state_tb.v \
  $sources > "$out/compile.log" 2>&1 || { head -20 "$out/compile.log"; fail "compile failed, see $out/compile.log"; }

# Run
echo "four state: simulating"
timeout 300 vvp -n "$out/four_state.vvp" 2>&1 | tee "$out/simulation.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "simulator error or time-out, see $out/simulation.log"
grep -q "^four state: simulation PASS" "$out/simulation.log" || fail "see $out/simulation.log"
echo "four state: PASS"
