# Floorplan and scan check

# Read the settings and the placed design (an .odb, or a .def on the kit's LEFs)
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/config.tcl"}]
source $settings
source flow/kit.tcl
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$build_dir/5_scan.odb"}]
puts "check: settings $settings, layout $layout"
if {![file exists $layout]} {
  puts "FAIL layout: $layout is missing"
  exit 1
}
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

# Print one item's verdict
proc verdict {item passed detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [microns [$die xMin]]
set die_ly [microns [$die yMin]]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Routing layers in the flow settings
verdict layers [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7" && $min_clock_layer in {M2 M3 M4 M5 M6 M7}}] \
  "signals $min_routing_layer to $max_routing_layer, clocks from $min_clock_layer, the limit is M1 to M7"
set supply_found {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && $layer ne "" && [$layer getName] in $supply_layers} {
        dict set supply_found [$layer getName] 1
      }
    }
  }
}
verdict supply_layers [expr {[llength [dict keys $supply_found]] == [llength $supply_layers]}] \
  "supply straps found on [lsort [dict keys $supply_found]], expected $supply_layers"

# Outline
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - $core_aspect) <= 0.02}] [format "core %.2f x %.2f um, aspect %.3f, target %.2f" $core_width $core_height $aspect $core_aspect]

# Utilization of cells, taps and macros over the core
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$used / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}] \
  [format "%.1f%%, target %.0f%% +- %.0f" [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]

# Macro orientation
set row_macros {}
set index_macros {}
foreach inst $macros {
  set orient [$inst getOrient]
  verdict orientation/[$inst getName] [expr {$orient in {R0 MY}}] "$orient, allowed R0 or MY"
  set box [$inst getBBox]
  set entry [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $inst $orient]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend row_macros $entry
  } else {
    lappend index_macros $entry
  }
}
set row_macros [lsort -real -index 0 $row_macros]
set row_top $core_ly
foreach entry $row_macros {
  set row_top [expr {max($row_top, [lindex $entry 3])}]
}

# Macro row on the south edge of the core
set off_row {}
foreach entry $row_macros {
  if {abs([lindex $entry 1] - $core_ly) > 0.001} {
    lappend off_row [[lindex $entry 4] getName]
  }
}
verdict macro_row [expr {[llength $row_macros] == 10 && [llength $off_row] == 0}] \
  "[llength $row_macros] macros of 256x128 on the core's south edge, expected 10, off the edge: [llength $off_row]"

# Pin gap centred on the south edge
set centre [expr {($die_lx + $die_ux) / 2.0}]
set gap_lx $die_lx
set gap_ux $die_ux
foreach entry $row_macros {
  if {[lindex $entry 2] <= $centre + 0.001} {
    set gap_lx [expr {max($gap_lx, [lindex $entry 2])}]
  }
  if {[lindex $entry 0] >= $centre - 0.001} {
    set gap_ux [expr {min($gap_ux, [lindex $entry 0])}]
  }
}
set gap_centre [expr {($gap_lx + $gap_ux) / 2.0}]
verdict pin_gap [expr {abs($gap_centre - $centre) <= 0.1 && abs(($gap_ux - $gap_lx) - $pin_gap_width) <= 0.1}] \
  [format "gap %.2f to %.2f um, centre %.2f, die centre %.2f, width target %.1f" $gap_lx $gap_ux $gap_centre $centre $pin_gap_width]
set west_count 0
set east_count 0
foreach entry $row_macros {
  if {[lindex $entry 2] <= $centre} {
    incr west_count
  } elseif {[lindex $entry 0] >= $centre} {
    incr east_count
  }
}
verdict row_balance [expr {$west_count == 5 && $east_count == 5}] "$west_count macros west of the gap, $east_count east"

# Pin edges facing channels
foreach entry $row_macros {
  lassign $entry lx ly ux uy inst orient
  if {$orient eq "R0"} {
    set edge $lx
    set space [expr {$lx - $core_lx}]
    foreach other $row_macros {
      if {[lindex $other 2] <= $lx + 0.001} {
        set space [expr {min($space, $lx - [lindex $other 2])}]
      }
    }
  } else {
    set space [expr {$core_ux - $ux}]
    foreach other $row_macros {
      if {[lindex $other 0] >= $ux - 0.001} {
        set space [expr {min($space, [lindex $other 0] - $ux)}]
      }
    }
  }
  verdict channel/[$inst getName] [expr {$space >= $channel_width - 0.01}] \
    [format "pin edge faces %.2f um of channel, at least %.1f" $space $channel_width]
}

# Bank read pins buffered in their channels (specification, Bank read path): each read pin drives one cell, which
# stands between the bank's pin edge and the next macro or the core edge, below the top of the row. A bank whose
# read pins drive nothing fails, since then nothing was checked. Where the cells that those buffers drive stand
# is printed, not judged: the placer decides it.
source flow/read_level.tcl
set banks [read_level_banks $block]
verdict read_level_banks [expr {[llength $banks] == 8}] "[llength $banks] bank macros found, expected 8"
foreach macro $banks {
  set box [$macro getBBox]
  set lx [microns [$box xMin]]
  set ux [microns [$box xMax]]
  if {[$macro getOrient] eq "R0"} {
    set channel_lx $core_lx
    set channel_ux $lx
    foreach other $row_macros {
      if {[lindex $other 2] <= $lx + 0.001} {
        set channel_lx [expr {max($channel_lx, [lindex $other 2])}]
      }
    }
  } else {
    set channel_lx $ux
    set channel_ux $core_ux
    foreach other $row_macros {
      if {[lindex $other 0] >= $ux - 0.001} {
        set channel_ux [expr {min($channel_ux, [lindex $other 0])}]
      }
    }
  }
  set pins 0
  set shared 0
  set outside 0
  set crossbar {}
  foreach iterm [$macro getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr pins
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      incr shared
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    set cell [$buffer getBBox]
    if {[microns [$cell xMin]] < $channel_lx - 0.001 || [microns [$cell xMax]] > $channel_ux + 0.001 ||
        [microns [$cell yMax]] > $row_top + 0.001} {
      incr outside
    }
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend crossbar [$load getInst]
          }
        }
      }
    }
  }
  verdict read_buffers/[$macro getName] [expr {$pins > 0 && $shared == 0 && $outside == 0}] \
    [format "%d read pins, %d not driving one cell alone, %d buffers outside the channel from %.2f to %.2f um, below %.2f um" \
      $pins $shared $outside $channel_lx $channel_ux $row_top]
  set south 0
  set crossbar [lsort -unique $crossbar]
  foreach inst $crossbar {
    set cell [$inst getBBox]
    if {[microns [$cell yMin]] < $row_top - 0.001 &&
        ([microns [$cell xMin]] < $channel_lx - 0.001 || [microns [$cell xMax]] > $channel_ux + 0.001)} {
      incr south
    }
  }
  puts [format "INFO read_crossbar/%s: %d of %d cells that the read buffers drive stand in the macro row outside the bank's channel" \
    [$macro getName] $south [llength $crossbar]]
}

# Row index north of the row and clear of the gap's mouth
foreach entry $index_macros {
  lassign $entry lx ly ux uy inst orient
  verdict row_index/[$inst getName] [expr {$ly >= $row_top && ($ux <= $gap_lx || $lx >= $gap_ux)}] \
    [format "at %.2f %.2f to %.2f %.2f, gap %.2f to %.2f" $lx $ly $ux $uy $gap_lx $gap_ux]
}

# Keep-outs: soft blockages over channel mouths, and no rows under macro halos
set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    if {abs([microns [$box yMin]] - $row_top) < 0.01} {
      incr mouths
    }
  }
}
verdict mouth_blockages [expr {$mouths >= 6}] "$mouths soft blockages on the row's north edge, six channels"
set crowded 0
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {$macro_halo * $dbu - 1}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$rbox xMax] > [$box xMin] - $halo &&
        [$rbox yMin] < [$box yMax] + $halo && [$rbox yMax] > [$box yMin] - $halo} {
      incr crowded
    }
  }
}
verdict macro_halos [expr {[llength $macros] > 0 && $crowded == 0}] "$crowded rows inside a ${macro_halo} um halo"

# Pin sides by interface
foreach {side patterns} [list north $pins_north west $pins_west east $pins_east south $pins_south] {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    set box [$bterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
    switch $side {
      north {set ok [expr {abs($y - $die_uy) < 0.5}]}
      west {set ok [expr {abs($x - $die_lx) < 0.5}]}
      east {set ok [expr {abs($x - $die_ux) < 0.5}]}
      south {set ok [expr {abs($y - $die_ly) < 0.5 && $x > $gap_lx && $x < $gap_ux}]}
    }
    if {!$ok} {
      lappend wrong $name
    }
  }
  verdict pins/$side [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins of $patterns, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

# Trace each scan chain from scan_in to scan_out
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) || \
        ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [next_in_chain [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Trace a net back through clock gates and buffers to its port, remembering each net's answer
proc clock_root {net} {
  global root_of_net
  set name [$net getName]
  if {![info exists root_of_net($name)]} {
    set root_of_net($name) [trace_root $net]
  }
  return $root_of_net($name)
}

proc trace_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "none"}]
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL" || $input eq ""} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || $input eq ""} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

# Follow a net forward through buffers to the port it drives
proc port_ahead {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return none
    }
    set net $next
  }
  return none
}

set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || $start eq ""} {
    verdict scan/chain$chain 0 "no port scan_in\[$chain\]"
    continue
  }
  set net [$start getNet]
  set flops 0
  set last ""
  set last_domain ""
  set unlocked 0
  set sync_lockup 0
  set ended 0
  set gated 0
  while {1} {
    set iterm [next_in_chain $net]
    if {$iterm eq ""} {
      break
    }
    set inst [$iterm getInst]
    if {[string match scan_out_gate_* [$inst getName]]} {
      set ended [expr {[port_ahead [[$inst findITerm Y] getNet]] eq "scan_out\[$chain\]"}]
      set gated [expr {[clock_root [[$inst findITerm B] getNet]] eq "scan_en"}]
      break
    }
    if {[string match scan_lockup_* [$inst getName]]} {
      if {$last ne "" && $last_domain ne "" && [string match $sync_first_stage [$last getName]]} {
        incr sync_lockup
      }
      set last_domain ""
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$last ne "" && $last_domain ne "" && $domain ne $last_domain} {
      incr unlocked
    }
    incr flops
    set last $inst
    set last_domain $domain
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $flops
  incr chained $flops
  set sync_end [expr {$last ne "" && [string match $sync_first_stage [$last getName]]}]
  verdict scan/chain$chain [expr {$ended && $gated && $flops > 0 && $unlocked == 0 && !$sync_end && $sync_lockup == 0}] \
    "$flops flops to scan_out\[$chain\] ([expr {$ended ? "reached" : "not reached"}], [expr {$gated ? "gated" : "not gated"}] by scan_en), $unlocked clock changes without a lockup, ends on a first synchronizer stage: $sync_end, first synchronizer stages ahead of a lockup latch: $sync_lockup"
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFFHQN* $master]} {
    incr plain_flops
  }
}
set longest 0
set shortest 0
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
}
verdict scan/balance [expr {[llength $lengths] == $scan_chains && $longest - $shortest <= 1}] \
  "[llength $lengths] chains of $shortest to $longest flops, within one"
verdict scan/coverage [expr {$scan_flops > 0 && $chained == $scan_flops && $plain_flops == 0}] \
  "$chained of $scan_flops scan flops chained, $plain_flops plain flops with a scan twin left"

# Verdict
if {$failures} {
  puts "check: $failures items failed"
  exit 1
}
puts "check: all items passed"
exit 0
