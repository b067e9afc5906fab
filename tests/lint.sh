#!/usr/bin/env bash
# RTL lint
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
top=${1:-sbuf}

# Check the tool and the file list
if ! command -v verilator >/dev/null 2>&1; then
  echo "lint: FAIL, verilator not found"
  exit 1
fi
if [ ! -f rtl/files.f ]; then
  echo "lint: FAIL, rtl/files.f missing"
  exit 1
fi
while read -r file; do
  case "$file" in
    ""|"#"*|"//"*) continue ;;
  esac
  if [ ! -f "$file" ]; then
    echo "lint: FAIL, $file listed in rtl/files.f is missing"
    exit 1
  fi
done < rtl/files.f

# Lint the top at every legal engine count, and any other module as it stands
# An unconnected unit port counts as an error, because it hides a wiring slip in the top.
if [ "$top" = "sbuf" ]; then
  sizes="4 5 6"
else
  sizes="default"
fi

log=$(mktemp "${TMPDIR:-/tmp}/sbuf_lint.XXXXXX")
failed=0
for size in $sizes; do
  parameter=()
  if [ "$size" != "default" ]; then
    parameter=(-GNUM_ENGINES="$size")
  fi
  echo "lint: verilator --lint-only -Wall, top $top, NUM_ENGINES $size"
  verilator --lint-only -Wall -Wno-fatal -Werror-PINMISSING --top-module "$top" "${parameter[@]}" \
    -y tests/models -f rtl/files.f >"$log" 2>&1
  status=$?
  errors=$(grep -c '^%Error' "$log")
  warnings=$(grep -c '^%Warning' "$log")
  grep -E '^%(Warning|Error)' "$log"
  echo "lint: $errors errors, $warnings warnings, exit status $status"
  if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ]; then
    failed=1
  fi
done
rm -f "$log"

if [ "$failed" -ne 0 ]; then
  echo "lint: FAIL"
  exit 1
fi
echo "lint: PASS"
