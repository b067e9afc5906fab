# Placed layout outline for the picture

source flow/config.tcl
set layout [expr {[info exists ::env(PICTURE_LAYOUT)] ? $::env(PICTURE_LAYOUT) : "$build_dir/5_scan.odb"}]
read_db $layout
set block [ord::get_db_block]
set boxes [open $build_dir/picture_boxes.txt w]

# Write one line per shape: kind and corners in database units
proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $boxes "units [$block getDefUnits]"
puts $boxes [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    continue
  } elseif {[string match SDF* $name] || [string match DLL* $name]} {
    set kind scan
  } elseif {[string match ICG* $name] || [$inst getName] eq "" || [string match clkbuf* [$inst getName]]} {
    set kind clock
  } else {
    set kind cell
  }
  puts $boxes [box_line $kind [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
  puts $boxes [box_line blockage [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $boxes [box_line pin [$bterm getBBox]]
}
close $boxes
puts "picture: wrote $build_dir/picture_boxes.txt from $layout"
