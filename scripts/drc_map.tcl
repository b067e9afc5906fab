# Router marker map inputs

# Read the layout named by DB
if {![info exists ::env(DB)] || ![file exists $::env(DB)] || ![info exists ::env(OUT)]} {
  puts "drc_map: FAIL, DB must name a database and OUT the boxes file"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out "dbu [$block getDefUnits]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write the macros and the standard cells, fill and taps left out
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]] &&
      ![string match {TAP*} [$master getName]]} {
    puts $out "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr cells
  }
}

# Write the M5 straps of both supplies
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        puts $out "strap [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
        incr straps
      }
    }
  }
}
close $out
puts "drc_map: $cells cells and $straps M5 straps written to $::env(OUT)"
if {$cells == 0 || $straps == 0} {
  puts "drc_map: FAIL, no cells or no straps in $::env(DB)"
  exit 1
}
