# Hold-cell area and threshold mix

set hold_limit_pct 10.0
set slvt_limit_pct 32.0

# Check the input
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "cell_mix: FAIL, missing input DB"
  exit 1
}
puts "cell_mix: reading $::env(DB)"
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum cells by kind and flavour
# Hold cells are the buffers that hold repair names hold*, and every delay cell (HB*). Fill, decap, taps and
# macros are left out of the standard cells.
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
array set flavour_count {L 0 R 0 SL 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    incr flavour_count($flavour)
  } else {
    incr flavour_count(other)
  }
  if {[string match hold* [$inst getName]] || [string match HB* $name]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {!$cells} {
  puts "cell_mix: FAIL, no standard cells in $::env(DB)"
  exit 1
}

# Report and judge
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $flavour_count(SL) / $cells}]
puts [format "cell_mix: standard cells %d, %.1f um2" $cells $cell_area]
puts [format "cell_mix: LVT %d, RVT %d, SLVT %d, other %d" \
  $flavour_count(L) $flavour_count(R) $flavour_count(SL) $flavour_count(other)]
puts [format "cell_mix: hold cells %d, %.1f um2" $hold_cells $hold_area]
set failures 0
foreach {label value limit} [list "hold-cell area" $hold_pct $hold_limit_pct "SLVT share" $slvt_pct $slvt_limit_pct] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  puts [format "cell_mix: %s %-16s %6.2f %% (limit %.0f %%)" $verdict $label $value $limit]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
if {$failures} {
  puts "cell_mix: FAIL"
  exit 1
}
puts "cell_mix: PASS"
