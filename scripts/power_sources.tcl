# Bump feed points for static IR drop

# Assume a bump every 50 um on each rail, with the VSS array offset by half a pitch in x and y. Each bump's 16 um
# pad joins every M9 strap of its net that it covers, along the 16 um of strap under it, so each such strap is
# fed at points every 2 um along that length (ends included, within the strap). A single point at the pad's centre
# would leave the strap under the pad, up to 8 um each way on a thin top layer, in series with the bump.
set bump_pitch 50.0
set pad_size 16.0
set point_step 2.0
set layer_name M9
set offsets {VDD {25.0 25.0} VSS {50.0 50.0}}

# Print in one piece: openroad interleaved a long output with its own at a buffer boundary
fconfigure stdout -buffersize 1000000

# Read the database that has the grid
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "power_sources: FAIL, no database (set DB to an .odb with the power grid)"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
puts "power_sources: die $die_width x $die_height um"

foreach {net_name offset} $offsets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "power_sources: FAIL, no net $net_name"
    exit 1
  }

  # Collect the net's straps on the top layer
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength $straps]} {
    puts "power_sources: FAIL, $net_name has no straps on $layer_name"
    exit 1
  }

  # Place points along each strap under each pad
  set points {}
  lassign $offset x_start y_start
  for {set bump_y $y_start} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
    for {set bump_x $x_start} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap x_min y_min x_max y_max
        set x [expr {($x_min + $x_max) / 2.0}]
        if {abs($x - $bump_x) > $pad_size / 2.0} continue
        if {$bump_y < $y_min || $bump_y > $y_max} continue
        set steps [expr {int(round($pad_size / $point_step))}]
        for {set i 0} {$i <= $steps} {incr i} {
          set y [expr {$bump_y - $pad_size / 2.0 + $i * $point_step}]
          if {$y < $y_min || $y > $y_max} continue
          lappend points [list $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    puts "power_sources: FAIL, no pad of $net_name lands on a strap"
    exit 1
  }
  puts "power_sources: $net_name, [llength $straps] straps, [llength $points] points"

  # Print them row by row for the [power] table of signoff/sbuf.toml
  set lines {}
  set line {}
  foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
    lappend line [format {["%s", %.3f, %.3f]} $layer_name {*}$point]
    if {[llength $line] == 4} {
      lappend lines "  [join $line {, }]"
      set line {}
    }
  }
  if {[llength $line]} {
    lappend lines "  [join $line {, }]"
  }
  puts "sources.$net_name = \["
  puts [join $lines ",\n"]
  puts "\]"
}
