# sbuf abstract view

source flow/config.tcl
set final_db $build_dir/sbuf_final.odb
set lef $::env(LEF)
set work [file dirname $lef]/work
file mkdir $work
puts "views_lef: reading $final_db"
read_db $final_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Add the straps of each supply layer without pins as pins, in this session only, since the grid pins M9 alone
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set bterm [lindex [$net getBTerms] 0]
  set pinned {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pinned [[$box getTechLayer] getName]
    }
  }
  foreach layer $supply_layers {
    if {$layer in $pinned} continue
    set bpin [odb::dbBPin_create $bterm]
    set count 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr count
        }
      }
    }
    $bpin setPlacementStatus FIRM
    puts "views_lef: [$net getName] gets $count straps on $layer as pins"
  }
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# Return the rectangles that cover the die less the given holes, slab by slab, merging equal slabs
proc cover_except {die holes} {
  lassign $die die_lx die_ly die_ux die_uy
  set edges [list $die_lx $die_ux]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  set open {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set lx [lindex $edges $i]
    set ux [lindex $edges $i+1]
    set spans {}
    foreach hole $holes {
      lassign $hole hole_lx hole_ly hole_ux hole_uy
      if {$hole_lx <= $lx && $hole_ux >= $ux} {
        lappend spans [list $hole_ly $hole_uy]
      }
    }
    set free {}
    set y $die_ly
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_ly span_uy
      if {$span_ly > $y} {
        lappend free [list $y $span_ly]
      }
      set y [expr {max($y, $span_uy)}]
    }
    if {$y < $die_uy} {
      lappend free [list $y $die_uy]
    }
    if {[llength $open] && $free eq [lindex $open 2]} {
      lset open 1 $ux
      continue
    }
    if {[llength $open]} {
      lappend slabs $open
    }
    set open [list $lx $ux $free]
  }
  lappend slabs $open
  set boxes {}
  foreach slab $slabs {
    lassign $slab lx ux free
    foreach span $free {
      lappend boxes [list $lx [lindex $span 0] $ux [lindex $span 1]]
    }
  }
  return $boxes
}

# Obstruct M1 to M7 except at the signal pins
# Each pin is cut out with the layer's spacing around it, so that a wire landing on the pin from outside keeps
# its spacing to the obstruction. M8 and M9 carry only the supply straps, which are pins themselves.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set dbu [$tech getDbUnitsPerMicron]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set obstruction "  OBS\n"
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < 1 || $level > $top_level} continue
  set spacing [$layer getSpacing]
  set holes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne [$layer getName]} continue
        lappend holes [list [expr {max([$box xMin] - $spacing, [$die xMin])}] [expr {max([$box yMin] - $spacing, [$die yMin])}] \
          [expr {min([$box xMax] + $spacing, [$die xMax])}] [expr {min([$box yMax] + $spacing, [$die yMax])}]]
      }
    }
  }
  set boxes [cover_except $die_box $holes]
  append obstruction "    LAYER [$layer getName] ;\n"
  foreach box $boxes {
    append obstruction "      RECT [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}]] ;\n"
  }
  puts "views_lef: [$layer getName] obstructed by [llength $boxes] rectangles, open at [llength $holes] pins"
}
append obstruction "  END\n"

# Replace the abstract's obstructions, which cover every layer whole, pins and supply straps included
set file [open $work/abstract.lef]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND [$block getName]\n" $text]
if {$start < 0 || $end < $start} {
  puts "views_lef: FAIL, no obstruction section in $work/abstract.lef"
  exit 1
}
set file [open $lef w]
puts -nonewline $file "[string range $text 0 $start]$obstruction[string range $text $end+1 end]"
close $file
puts "views_lef: wrote $lef"
