# sbuf ECO: threshold swaps on routed wires
#
# A threshold swap changes no pin or metal shape (the kit's R, L and SL flavours of a cell differ only in their
# implant layers), so these steps leave every wire as it is and the timing they reach is the routed timing. Clock
# cells and registers are left alone, since a swap there moves the clock arrivals and every path a register
# launches. THRESHOLD_TAG names the round in the log lines.
set threshold_order {R L SL}

# Set the setup and hold slack that the swaps aim at, and the setup slack that a slower swap must leave
set threshold_setup_margin 5.0
set threshold_hold_margin 3.0
set threshold_setup_reserve 12.0
set threshold_rounds 8

# Return the same cell one flavour faster (step 1) or slower (step -1), or nothing
proc threshold_variant {cell step} {
  global threshold_order dont_use
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $threshold_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $threshold_order]} {
    return ""
  }
  set name $stem[lindex $threshold_order $index]
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Skip registers, clock cells and macros
proc threshold_swappable {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# List each path's cells as instance name and cell delay, read before any slack query
proc threshold_paths {side margin} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set end [get_property $path endpoint]
    if {[sta::sta_to_db_pin $end] in {NULL {}}} {
      continue
    }
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        lappend cells [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}] [get_full_name $pin]]
      }
      set previous $arrival
    }
    lappend found [list [get_full_name $end] [get_property $path slack] $cells]
  }
  return $found
}

proc threshold_ps {slack} {
  return [expr {$slack eq "inf" ? "none" : [format %.1f $slack]}]
}

proc threshold_swap {inst_name cell} {
  replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$cell] 0]
}

# Speed up the largest cell delays on each path that misses the setup margin, one flavour a round, until the
# estimated gain (a sixth of the cell delay a step) covers the path's need
proc threshold_setup {} {
  global threshold_setup_margin threshold_rounds
  set total 0
  for {set round 0} {$round < $threshold_rounds} {incr round} {
    set paths [threshold_paths max $threshold_setup_margin]
    set chosen [dict create]
    set short 0
    set worst inf
    foreach entry $paths {
      lassign $entry end slack cells
      set worst [expr {$worst eq "inf" ? $slack : min($worst, $slack)}]
      set need [expr {$threshold_setup_margin - $slack}]
      set gain 0.0
      foreach cell [lsort -real -decreasing -index 1 $cells] {
        lassign $cell name delay
        if {$gain >= $need} {
          break
        }
        if {[dict exists $chosen $name]} {
          set gain [expr {$gain + $delay / 6.0}]
          continue
        }
        if {![threshold_swappable $name]} {
          continue
        }
        set faster [threshold_variant [get_property [get_cells $name] ref_name] 1]
        if {$faster eq ""} {
          continue
        }
        dict set chosen $name $faster
        set gain [expr {$gain + $delay / 6.0}]
      }
      if {$gain < $need} {
        incr short
      }
    }
    dict for {name cell} $chosen {
      threshold_swap $name $cell
    }
    incr total [dict size $chosen]
    puts [format "%s: setup round %d, %d paths within %.1f ps (worst %s ps), %d cells one flavour faster, %d paths without enough to swap" \
      $::threshold_tag $round [llength $paths] $threshold_setup_margin [threshold_ps $worst] [dict size $chosen] $short]
    if {![dict size $chosen]} {
      break
    }
  }
  return $total
}

# Slow down cells on each path that misses the hold margin, nearest the endpoint first, where the setup slack
# through the cell keeps the reserve after the swap
proc threshold_hold {} {
  global threshold_hold_margin threshold_setup_reserve threshold_rounds
  set total 0
  for {set round 0} {$round < $threshold_rounds} {incr round} {
    set paths [threshold_paths min $threshold_hold_margin]
    set chosen [dict create]
    set short {}
    set worst inf
    foreach entry $paths {
      lassign $entry end slack cells
      set worst [expr {$worst eq "inf" ? $slack : min($worst, $slack)}]
      set need [expr {$threshold_hold_margin - $slack}]
      set gain 0.0
      foreach cell [lreverse $cells] {
        lassign $cell name delay pin
        if {$gain >= $need} {
          break
        }
        if {[dict exists $chosen $name]} {
          set gain [expr {$gain + $delay / 6.0}]
          continue
        }
        if {![threshold_swappable $name]} {
          continue
        }
        set slower [threshold_variant [get_property [get_cells $name] ref_name] -1]
        if {$slower eq ""} {
          continue
        }
        set setup [get_property [get_pins $pin] slack_max]
        if {[string is double -strict $setup] && $setup < $threshold_setup_reserve + $delay} {
          continue
        }
        dict set chosen $name $slower
        set gain [expr {$gain + $delay / 6.0}]
      }
      if {$gain < $need} {
        lappend short [format "%s (%.1f ps)" $end $slack]
      }
    }
    dict for {name cell} $chosen {
      threshold_swap $name $cell
    }
    incr total [dict size $chosen]
    puts [format "%s: hold round %d, %d paths within %.1f ps (worst %s ps), %d cells one flavour slower, %d paths without enough to swap%s" \
      $::threshold_tag $round [llength $paths] $threshold_hold_margin [threshold_ps $worst] [dict size $chosen] [llength $short] \
      [expr {[llength $short] && [llength $short] <= 20 ? ": [join $short {, }]" : ""}]]
    if {![dict size $chosen]} {
      break
    }
  }
  return $total
}

# Speed up the driver of each pin over the slew or capacitance limit by one flavour, where its hold slack keeps the
# margin, since a faster flavour drives the same wire with a sharper edge
proc threshold_slew {} {
  global threshold_hold_margin threshold_rounds
  set total 0
  for {set round 0} {$round < $threshold_rounds} {incr round} {
    sta::with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators -format end}
    set drivers [dict create]
    set pins 0
    foreach line [split $report \n] {
      if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        continue
      }
      incr pins
      set net [get_nets -quiet -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] == 1} {
        dict set drivers [get_full_name $driver] 1
      }
    }
    set chosen [dict create]
    foreach driver [dict keys $drivers] {
      set inst [get_full_name [get_cells -of_objects [get_pins $driver]]]
      if {![threshold_swappable $inst]} {
        continue
      }
      set faster [threshold_variant [get_property [get_cells $inst] ref_name] 1]
      set hold [get_property [get_pins $driver] slack_min]
      if {$faster eq "" || ([string is double -strict $hold] && $hold < $threshold_hold_margin + 5.0)} {
        continue
      }
      dict set chosen $inst $faster
    }
    dict for {name cell} $chosen {
      threshold_swap $name $cell
    }
    incr total [dict size $chosen]
    puts "$::threshold_tag: slew round $round, $pins pins over slew or capacitance, [dict size $drivers] drivers, [dict size $chosen] one flavour faster"
    if {![dict size $chosen]} {
      break
    }
  }
  return $total
}
