#!/usr/bin/env bash
# Hand-off view read-back
set -u
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
export LC_ALL=C
views=${VIEWS_DIR:-build/views}
check=$views/check
libs="sbuf_func_SS.lib sbuf_func_TT.lib sbuf_func_FF.lib sbuf_shift_SS.lib sbuf_shift_TT.lib sbuf_shift_FF.lib"
required="sbuf.gds sbuf.lef sbuf.v $libs sbuf_SS.spef sbuf_TT.spef sbuf_FF.spef sbuf_func.sdc sbuf_shift.sdc"
errors=0
rm -rf "$check"
mkdir -p "$check"
echo "views: reading back the views in $views"

# Note one fault
fault() {
  echo "views: error $1"
  errors=$((errors + 1))
}

# Require every view
for view in $required; do
  [ -s "$views/$view" ] || fault "$view is missing or empty"
done

# Read the layout in KLayout
if [ -s "$views/sbuf.gds" ]; then
  if timeout 600 klayout -zz -rd gds="$views/sbuf.gds" -r scripts/views_gds.py > "$check/gds.log" 2>&1; then
    grep "^views:" "$check/gds.log"
  else
    fault "sbuf.gds not read by KLayout, $(grep -v '^$' "$check/gds.log" | tail -n 1)"
  fi
fi

# Check that each SPEF names the design
for corner in SS TT FF; do
  spef=$views/sbuf_$corner.spef
  [ -s "$spef" ] || continue
  if head -n 20 "$spef" | grep -q '^\*DESIGN "sbuf"'; then
    echo "views: sbuf_$corner.spef: $(grep -m 1 '^\*SPEF' "$spef"), design sbuf"
  else
    fault "sbuf_$corner.spef has no SPEF header for sbuf"
  fi
done

# Read the abstract and the netlist in OpenROAD
for view in lef:sbuf.lef netlist:sbuf.v; do
  kind=${view%%:*}
  file=${view#*:}
  [ -s "$views/$file" ] || continue
  VIEW=$kind FILE=$views/$file NAMES=$check/$kind.names timeout 900 \
    openroad -no_init -no_splash -threads 1 -exit scripts/views_read.tcl > "$check/$kind.log" 2>&1
  status=$?
  grep "^views:" "$check/$kind.log"
  errors=$((errors + $(grep -c "^views: error" "$check/$kind.log")))
  if [ "$status" -ne 0 ] && ! grep -q "^views: error" "$check/$kind.log"; then
    fault "OpenROAD stopped on $file with exit $status: $(tail -n 1 "$check/$kind.log")"
  fi
done

# Compare the abstract's size with the layout's
lef_size=$(grep -s -o "[0-9.]* by [0-9.]* um" "$check/lef.log" | head -n 1)
gds_size=$(grep -s -o "[0-9.]* by [0-9.]* um" "$check/gds.log" | head -n 1)
if [ -n "$lef_size" ] && [ "$lef_size" = "$gds_size" ]; then
  echo "views: sbuf.lef and sbuf.gds are both $lef_size"
else
  fault "sbuf.lef is ${lef_size:-unread} but sbuf.gds ${gds_size:-unread}"
fi

# Read each timing model in OpenSTA and in Yosys
for lib in $libs; do
  [ -s "$views/$lib" ] || continue
  name=${lib%.lib}
  VIEW=liberty FILE=$views/$lib NAMES=$check/$name.sta.names timeout 300 \
    sta -no_init -no_splash -exit scripts/views_read.tcl > "$check/$name.sta.log" 2>&1
  status=$?
  grep "^views:" "$check/$name.sta.log"
  if [ "$status" -ne 0 ] && ! grep -q "^views: error" "$check/$name.sta.log"; then
    fault "OpenSTA stopped on $lib with exit $status: $(grep -m 1 -i error "$check/$name.sta.log")"
  else
    errors=$((errors + $(grep -c "^views: error" "$check/$name.sta.log")))
  fi
  if timeout 300 yosys -q -p "read_liberty -lib $views/$lib; write_verilog -blackboxes $check/$name.yosys.v" \
    > "$check/$name.yosys.log" 2>&1 && grep -q "^module sbuf(" "$check/$name.yosys.v"; then
    awk '$1 ~ /^(input|output|inout)$/ {
           sub(/;$/, "", $NF)
           if (match($2, /^\[[0-9]+:[0-9]+\]$/)) {
             split(substr($2, 2, length($2) - 2), range, ":")
             step = range[1] > range[2] ? -1 : 1
             for (i = range[1]; i != range[2] + step; i += step) print $NF "[" i "]"
           } else print $NF
         }' "$check/$name.yosys.v" | sort -u > "$check/$name.yosys.names"
    echo "views: $lib: Yosys reads module sbuf with $(wc -l < "$check/$name.yosys.names") pins"
  else
    fault "Yosys cannot read $lib: $(grep -m 1 -i error "$check/$name.yosys.log")"
  fi
done

# Compare the pin names with the netlist's ports
reference=$check/netlist.sorted
if [ -s "$check/netlist.names" ]; then
  sort "$check/netlist.names" > "$reference"
  for names in "$check"/lef.names "$check"/*.sta.names "$check"/*.yosys.names; do
    [ -f "$names" ] || continue
    label=$(basename "$names" .names)
    extra=$(comm -13 "$reference" <(sort "$names") | head -n 5 | paste -s -d ' ')
    absent=$(comm -23 "$reference" <(sort "$names") | head -n 5 | paste -s -d ' ')
    if [ -n "$extra$absent" ]; then
      fault "pins of $label differ from the netlist's ports: not in the netlist ${extra:-none}, missing ${absent:-none}"
    else
      echo "views: pins of $label equal the netlist's $(wc -l < "$reference") ports"
    fi
  done
else
  fault "no port list of the netlist, so no pins were compared"
fi

# Judge
if [ "$errors" -gt 0 ]; then
  echo "views: FAIL, $errors errors in $views"
  exit 1
fi
echo "views: PASS, $(echo $required | wc -w) views in $views, $(wc -l < "$reference") signal pins alike in the LEF, the netlist and 6 Liberty files"
