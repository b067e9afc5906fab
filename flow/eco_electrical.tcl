# sbuf ECO: slew and capacitance repair on the extracted wires
#
# The routed wires of some placement buffers' nets run longer than placement estimated them: run 21's sign-off
# found 236 pins over the slew limit at SS, the worst 473.8 ps at the input of place10673, behind a BUFx5 net of
# 15 pins over 56 x 51 um. The resizer's design repair is not used here: with the incremental global route started
# it takes its wires from the global routes and stops where a routed net's guides no longer reach its pins
# (RSZ-0074 on a trial of run 20's route).
#
# First the driver of each net over its limit is sized up one drive step a round. Clock cells and hold buffers keep
# their size, since a stronger hold buffer gives back the delay it was put there for. On run 20's route as routed,
# without the ECO stage's other edits, four rounds took the pins over slew at SS and FF from 162 to 127. Then the
# nets still over the limit are split.
proc drive_of {name} {
  if {[regexp {^([A-Za-z0-9]+?)x(p?)([0-9]+)(?:p([0-9]+))?(f?)_(ASAP7_75t_[A-Z]+)$} $name -> base point whole part f vt]} {
    set drive [expr {$point eq "p" ? double("0.$whole") : ($part ne "" ? double("$whole.$part") : double($whole))}]
    return [list "$base $vt" $drive]
  }
  return {}
}
set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set usable 1
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    set key [drive_of $name]
    if {$usable && [llength $key]} {
      dict lappend sizes [lindex $key 0] [list [lindex $key 1] $name]
    }
  }
}
proc larger_cell {name} {
  global sizes
  set key [drive_of $name]
  if {![llength $key] || ![dict exists $sizes [lindex $key 0]]} {
    return ""
  }
  set best ""
  foreach candidate [lsort -real -index 0 [dict get $sizes [lindex $key 0]]] {
    if {[lindex $candidate 0] > [lindex $key 1]} {
      return [lindex $candidate 1]
    }
  }
  return ""
}
set electrical_rounds 4
for {set round 0} {$round < $electrical_rounds} {incr round} {
  set slew_before [sta::max_slew_violation_count]
  set capacitance_before [sta::max_capacitance_violation_count]
  sta::with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators -format end}
  set drivers [dict create]
  set unsized 0
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      incr unsized
      continue
    }
    dict set drivers [get_cells -of_objects $driver] 1
  }
  set resized 0
  foreach inst [dict keys $drivers] {
    set cell [get_property $inst ref_name]
    set larger [larger_cell $cell]
    set kept_cell 0
    foreach pattern {clkbuf_* clock_* clk_* sram_clock_* *_root* hold* skew_eco_*} {
      if {[string match $pattern [get_full_name $inst]]} {
        set kept_cell 1
      }
    }
    if {$larger eq "" || $kept_cell} {
      incr unsized
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */$larger] 0]
    incr resized
  }
  puts "eco: electrical round $round, $slew_before pins over slew and $capacitance_before over capacitance before, $resized drivers sized up, $unsized left"
  if {!$resized} {
    break
  }
}
puts "eco: after the electrical rounds, [sta::max_slew_violation_count] pins over slew and [sta::max_capacitance_violation_count] over capacitance"

# Split the nets that sizing leaves over the slew limit. A buffer halfway between the driver and the centre of the
# pins over the limit takes those pins, so that each half drives about half of the wire. Its new net has no
# extracted wire in this session and the sign-off extraction judges it. Each stage that sources this file names
# its buffers with its own split_prefix, since a later round works on a database that holds the earlier rounds'
# buffers, and odb gives no cell for a name that is taken.
if {![info exists split_prefix]} {
  error "eco_electrical: split_prefix is not set"
}
set split_cell BUFx4_ASAP7_75t_L
set split_master [[ord::get_db] findMaster $split_cell]
set split_rounds 2
set split_count 0
proc split_net {net sinks} {
  global block split_master split_count split_prefix
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return 0
  }
  lassign [$driver getAvgXY] found dx dy
  if {!$found} {
    lassign [[$driver getInst] getLocation] dx dy
  }
  set sx 0.0
  set sy 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set x [expr {round(($dx + $sx / [llength $sinks]) / 2.0)}]
  set y [expr {round(($dy + $sy / [llength $sinks]) / 2.0)}]
  set name ${split_prefix}_$split_count
  set buffer [odb::dbInst_create $block $split_master $name]
  set output [odb::dbNet_create $block ${split_prefix}_net_$split_count]
  if {$buffer eq "NULL" || $output eq "NULL"} {
    error "eco_electrical: the split buffer $name or its net ${split_prefix}_net_$split_count could not be created"
  }
  incr split_count
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  return 1
}
for {set round 0} {$round < $split_rounds} {incr round} {
  sta::with_output_to_variable report {report_check_types -max_slew -violators -format end}
  set loads [dict create]
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend loads $net $iterm
  }
  set split 0
  dict for {net sinks} $loads {
    incr split [split_net $net [lsort -unique $sinks]]
  }
  puts "eco: split round $round, [sta::max_slew_violation_count] pins over slew before, $split nets split"
  if {!$split} {
    break
  }
}
puts "eco: $split_count split buffers, [sta::max_slew_violation_count] pins over slew and [sta::max_capacitance_violation_count] over capacitance left"
