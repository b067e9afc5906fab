# Hand-off view read-back

source flow/config.tcl
source flow/kit.tcl
set view $::env(VIEW)
set file $::env(FILE)
set names_file $::env(NAMES)
set failures 0

proc judge {item passed detail} {
  global failures
  if {$passed} {
    puts "views: $item: $detail"
  } else {
    puts "views: error $item: $detail"
    incr failures
  }
}

# List up to five names in parentheses, or nothing
proc sample {names} {
  if {![llength $names]} {
    return ""
  }
  return " ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
}

proc finish {names} {
  global failures names_file
  set out [open $names_file w]
  puts -nonewline $out [join [lsort -unique $names] \n]\n
  close $out
  exit [expr {$failures > 0}]
}

if {![file exists $file]} {
  judge $view 0 "$file is missing"
  exit 1
}

switch $view {
  liberty {
    # Read the model as the chip's timer would and expand its buses
    if {[catch {read_liberty $file} message]} {
      judge [file tail $file] 0 "OpenSTA cannot read it: $message"
      exit 1
    }
    set cells [get_lib_cells -quiet */sbuf]
    if {[llength $cells] != 1} {
      judge [file tail $file] 0 "OpenSTA finds [llength $cells] cells named sbuf"
      exit 1
    }
    set cell [lindex $cells 0]
    set names {}
    set clocks {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend names [get_name [$members next]]
        }
        $members finish
      } else {
        lappend names [get_name $port]
      }
      if {[get_property $port is_clock]} {
        lappend clocks [get_name $port]
      }
    }
    $ports finish
    judge [file tail $file] [expr {[llength $names] > 0}] \
      "OpenSTA reads cell sbuf with [llength $names] pins, clocks [lsort $clocks]"
    finish $names
  }

  netlist {
    # Link the netlist on the kit's cells and macros
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    if {[catch {read_verilog $file; link_design sbuf} message]} {
      judge netlist 0 "OpenROAD cannot link $file: $message"
      exit 1
    }
    set block [ord::get_db_block]
    set names [lmap bterm [$block getBTerms] {$bterm getName}]
    judge netlist [expr {[llength $names] > 0}] \
      "OpenROAD links sbuf with [llength [$block getInsts]] instances and [llength $names] ports"
    finish $names
  }

  lef {
    # Read the abstract on the kit's technology
    read_lef $tech_lef
    if {[catch {read_lef -library $file} message]} {
      judge lef 0 "OpenROAD cannot read $file: $message"
      exit 1
    }
    set master ""
    foreach lib [[ord::get_db] getLibs] {
      if {[set found [$lib findMaster sbuf]] ne "NULL"} {
        set master $found
      }
    }
    if {$master eq ""} {
      judge lef 0 "$file holds no macro sbuf"
      exit 1
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    judge lef/size [expr {$width > 0 && $height > 0 && [$master getType] eq "BLOCK"}] \
      [format "class %s, %.3f by %.3f um" [$master getType] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

    # Collect the pin shapes
    set names {}
    set supplies {}
    set shapes {}
    set layer_of {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
        }
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [$mterm getSigType] [lsort -unique $layers]]
      } else {
        lappend names $name
        dict set layer_of $name [lsort -unique $layers]
      }
    }

    # Hold every signal pin to the side and layer of its interface
    foreach {side patterns layer} [list north $pins_north $pin_layer_vertical south $pins_south $pin_layer_vertical \
      west $pins_west $pin_layer_horizontal east $pins_east $pin_layer_horizontal] {
      set count 0
      set wrong {}
      foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {![dict exists $layer_of $name]} continue
        set matched 0
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set matched 1
          }
        }
        if {!$matched} continue
        incr count
        set box [$mterm getBBox]
        switch $side {
          north {set edge [expr {$height - [$box yMax]}]}
          south {set edge [$box yMin]}
          west {set edge [$box xMin]}
          east {set edge [expr {$width - [$box xMax]}]}
        }
        if {$edge != 0 || [dict get $layer_of $name] ne $layer} {
          lappend wrong $name
        }
      }
      judge lef/$side [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count pins of $patterns, [llength $wrong] off the edge or off $layer[sample $wrong]"
    }

    # Require both supplies on exactly the supply layers
    foreach {name type} {VDD POWER VSS GROUND} {
      set found [expr {[dict exists $supplies $name] ? [dict get $supplies $name] : {none {}}}]
      judge lef/$name [expr {[lindex $found 0] eq $type && [lindex $found 1] eq [lsort $supply_layers]}] \
        "use [lindex $found 0] on [join [lindex $found 1] { and }], expected $type on [join $supply_layers { and }]"
    }

    # Check that M1 to M7 are obstructed everywhere but at the signal pins and their spacing inside the die
    set obstructions {}
    foreach box [$master getObstructions] {
      dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
      set level [$layer getRoutingLevel]
      if {$level < 1} continue
      set name [$layer getName]
      set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
      set spacing [$layer getSpacing]
      set covered 0.0
      set allowed 0.0
      set blocked {}
      foreach shape [lsearch -all -inline -index 0 $shapes $name] {
        lassign $shape - pin_lx pin_ly pin_ux pin_uy pin_name
        set allowed [expr {$allowed + double(min($pin_ux + $spacing, $width) - max($pin_lx - $spacing, 0)) *
          (min($pin_uy + $spacing, $height) - max($pin_ly - $spacing, 0))}]
        foreach box $boxes {
          lassign $box lx ly ux uy
          if {$lx < $pin_ux && $ux > $pin_lx && $ly < $pin_uy && $uy > $pin_ly} {
            lappend blocked $pin_name
            break
          }
        }
      }
      foreach box $boxes {
        lassign $box lx ly ux uy
        set covered [expr {$covered + double($ux - $lx) * ($uy - $ly)}]
      }
      set open [expr {double($width) * $height - $covered}]
      if {$level <= $top_level} {
        judge lef/obstruction/$name [expr {[llength $boxes] > 0 && [llength $blocked] == 0 && $open <= $allowed + 1.0}] \
          [format "%d rectangles, %.4f um2 open against %.4f um2 at the pins with spacing, %d pins covered%s" \
            [llength $boxes] [expr {$open / $dbu / $dbu}] [expr {$allowed / $dbu / $dbu}] [llength $blocked] [sample $blocked]]
      } elseif {[llength $boxes]} {
        judge lef/obstruction/$name [expr {[llength $blocked] == 0}] "[llength $boxes] rectangles, [llength $blocked] pins covered[sample $blocked]"
      }
    }
    finish $names
  }

  default {
    judge $view 0 "VIEW must be lef, netlist or liberty"
    exit 1
  }
}
