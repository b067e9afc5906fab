# sbuf last ECO round on the ECO route
#
# The ECO stage times the route stage's wires as extracted without via resistance, and its router then reroutes
# thousands of nets, so the misses that sign-off finds are left over from estimates (run 22: setup -9.8 ps at 37
# endpoints, hold -2.8 ps at 6, 28 pins over the slew limit, 16 clock pins over the clock slew limit at TT). This
# round reads the ECO route with its wires extracted as the sign-off command extracts them (flow/extract_vias.tcl)
# at SS, TT and FF, mends what is left with few edits, and hands the touched nets to flow/fix_route.sh.

source flow/config.tcl
source flow/kit.tcl
source flow/config_route.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports

# Load the three sign-off corners, the flow constraints and the derates as flow/load.tcl does for two
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [concat [kit_liberty $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/8_eco.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_timing_derate -early [expr {1.0 - $cell_derate}]
set_timing_derate -late [expr {1.0 + $cell_derate}]
set_timing_derate -cell_delay -early [expr {1.0 - $macro_derate}] [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late [expr {1.0 + $macro_derate}] [get_lib_cells */fakeram*]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [get_lib_cells $dont_use]
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/8_eco.spef
}
set block [ord::get_db_block]

# The flow constraints time the scan ports at the functional period and hold (see constraints/sbuf_flow.sdc); the
# shift mode times them at the shift clock, where they pass. This round leaves them out of its counts and repairs.
proc functional_failing {side limit} {
  set pins {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_property $path endpoint]
    if {[sta::sta_to_db_pin $pin] in {NULL {}}} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Clock pins over the sign-off clock slew limit of 60 ps at TT, less a margin. The timer's clock-path slew limit
# did not flag them and its per-corner slew report does not reach a variable, so each clock pin's worst slew over
# the three corners is read, which is at least its slew at TT (on run 22's route the worst pin read 102.1 ps at
# SS and 99.4 ps at TT, since a far register's clock slew comes from its wire).
set clock_slew_limit 60.0
set clock_slew_margin 6.0
# The clock pins that the sign-off clock check counts: those of the registers, latches and SRAMs
set clock_sinks [all_registers -clock_pins]
puts "fix: [llength $clock_sinks] clock pins"
proc clock_pin_list {} {
  global clock_sinks
  return $clock_sinks
}
proc clock_slew_pins {} {
  global clock_slew_limit clock_slew_margin
  set limit [expr {$clock_slew_limit - $clock_slew_margin}]
  set pins {}
  foreach pin [clock_pin_list] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} {
      continue
    }
    lappend pins [list $pin $slew]
  }
  return $pins
}

proc report_state {label} {
  # Time the whole design again before reading the worst slack (see flow/eco_skew.tcl)
  sta::arrivals_invalid
  set setup [functional_failing max 0]
  set hold [functional_failing min 0]
  set clock_pins [clock_slew_pins]
  puts [format "fix: %s: worst setup %.1f ps, %d functional setup endpoints and %d hold endpoints failing, %d pins over slew, %d over capacitance, %d clock pins over %.0f ps" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength $setup] [llength $hold] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength $clock_pins] \
    [expr {$::clock_slew_limit - $::clock_slew_margin}]]
}
report_state "routed"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# Remember where every cell stands and what it is, to find the nets that the edits touch
remove_fillers
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [llength [$net getITerms]]
}
source flow/route_layers.tcl
global_route -start_incremental

# 1. Clock slew. Run 22's misses were registers placed far from the rest of their leaf cluster (engine 3's window
# word 49 at 40 um from its BUFx24 leaf buffer, 98 ps at TT on a 22 fF wire), where a larger driver cannot help.
# Such a register moves to the nearest leaf net of the same clock gate or clock port whose buffer stands at most
# half as far from it and whose clock arrives within 8 ps of its own leaf's at SS. Otherwise a clock gate with a
# larger size is sized up, and the far pins of a tree buffer get a buffer of their own. A trial that matched
# leaves by their depth in buffers alone moved registers onto leaves with other arrivals (setup -96.8 ps after
# it), and a clk_sb clock gate onto the clk_ring tree, since both start at a port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_source {net} {
  # Walk up through the tree's buffers to the clock gate, other cell or port that the clock comes from
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "none"}]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "cell [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $net eq ""} {
      return "none"
    }
  }
}
proc sta_pin {iterm} {
  # The timer's pin for a database pin (the database's names carry the escapes that the timer reads)
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
proc larger_master {name} {
  # The next drive strength of the same cell and threshold flavour, or nothing at the largest
  if {![regexp {^([A-Za-z]+)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> base drive f vt]} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${base}x(\[0-9\]+)f?_${vt}\$" [$master getName] -> other] && $other > $drive && $other < $best_drive} {
        set best [$master getName]
        set best_drive $other
      }
    }
  }
  return $best
}
# Clock nets driven by a buffer, by the gate or port that their clock comes from
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict lappend leaves [clock_source $net] $net
}
set dbu [$block getDefUnits]
set rehang_gain 0.5
set rehang_window 8.0
set clock_split_master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
set clock_split_count 0
set clock_rounds 3
set rehung 0
for {set round 0} {$round < $clock_rounds} {incr round} {
  set over [clock_slew_pins]
  set worst 0.0
  set moved 0
  set far [dict create]
  foreach entry $over {
    lassign $entry pin slew
    set worst [expr {max($worst, $slew)}]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [iterm_xy $iterm] px py
    lassign [iterm_xy $driver] dx dy
    set distance [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
    set key [clock_source $net]
    set arrival [get_property [sta_pin $driver] arrival_max_rise]
    set best ""
    set best_distance [expr {$rehang_gain * $distance}]
    set best_arrival 0.0
    if {[dict exists $leaves $key]} {
      foreach other [dict get $leaves $key] {
        if {$other eq $net} {
          continue
        }
        set other_driver [net_driver $other]
        lassign [iterm_xy $other_driver] ox oy
        set d [expr {(abs($px - $ox) + abs($py - $oy)) / double($dbu)}]
        if {$d >= $best_distance} {
          continue
        }
        set other_arrival [get_property [sta_pin $other_driver] arrival_max_rise]
        if {abs($other_arrival - $arrival) <= $rehang_window} {
          set best $other
          set best_distance $d
          set best_arrival $other_arrival
        }
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      puts [format "fix: clock round %d, %s (%.1f ps) from %s at %.1f um to %s at %.1f um, leaf arrival %.1f ps against %.1f ps (%s)" \
        $round [get_full_name $pin] $slew [$net getName] $distance [$best getName] $best_distance $best_arrival $arrival $key]
      incr moved
      incr rehung
    } else {
      dict lappend far $net $iterm
    }
  }
  set sized 0
  set split 0
  dict for {net iterms} $far {
    set inst [[net_driver $net] getInst]
    set cell [[$inst getMaster] getName]
    set larger [larger_master $cell]
    if {$larger ne "" && ![string match BUF* $cell]} {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      puts "fix: clock round $round, [$inst getName] $cell -> $larger"
      incr sized
      continue
    }
    # Behind a tree buffer, or a gate at its largest size, give the far pins a buffer of the tree's smallest kind
    # at their centre, which takes the long wire's load off them. A larger tree buffer does not help there: one
    # sized from BUFx12 to BUFx24 on a trial left its far pins' slew as it was, and moved its leaf's arrival.

    set pin [sta_pin [lindex $iterms 0]]
    set arrival_before [get_property $pin arrival_max_rise]
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
      lassign [iterm_xy $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set buffer [odb::dbInst_create $block $clock_split_master "clock_fix_$clock_split_count"]
    set output [odb::dbNet_create $block "clock_fix_net_$clock_split_count"]
    $output setSigType CLOCK
    incr clock_split_count
    $buffer setLocation [expr {round($sx / [llength $iterms])}] [expr {round($sy / [llength $iterms])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    puts [format "fix: clock round %d, %d pins of %s behind %s, clock arrival at %s %.1f ps before and %.1f ps after" \
      $round [llength $iterms] [$net getName] [$buffer getName] [get_full_name $pin] $arrival_before [get_property $pin arrival_max_rise]]
    incr split
  }
  puts [format "fix: clock round %d, %d clock pins over, worst %.1f ps, %d moved to a nearer leaf, %d drivers sized up, %d nets split" \
    $round [llength $over] $worst $moved $sized $split]
  if {!$moved && !$sized && !$split} {
    break
  }
}

# 2. Setup: sizing and threshold swaps only, so that the routed nets keep their pins. The scan ports' paths are
# left out here: the flow constraints bound them to one clk_sb period (run 22 reads -108.6 ps at scan_out[2]),
# while the shift mode, which times them, passes; sizing for that bound would speed up the chains' last hops.
set_false_path -setup -to [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
repair_timing -setup -setup_margin 5 -sequence "vt_swap,sizeup,swap" {*}$setup_repair_options
report_state "after setup sizing"

# 3. Hold: a buffer in front of each failing pin whose setup slack at SS covers it, one a round. The reserve is
# the buffer's delay at SS with its input wire (25 to 27 ps on run 22's route), plus a margin: with 22 ps two
# endpoints failed setup by 2.5 ps on a trial.
set hold_cell BUFx2_ASAP7_75t_R
set hold_master [[ord::get_db] findMaster $hold_cell]
set hold_margin 4.0
set hold_setup_reserve 32.0
set hold_rounds 6
set hold_count 0
proc delay_pin {iterm} {
  global block hold_master hold_count
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set buffer [odb::dbInst_create $block $hold_master "hold_fix_$hold_count"]
  set output [odb::dbNet_create $block "hold_fix_net_$hold_count"]
  incr hold_count
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
}
for {set round 0} {$round < $hold_rounds} {incr round} {
  set failing [functional_failing min $hold_margin]
  set chosen {}
  set held {}
  foreach pin $failing {
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < $hold_setup_reserve} {
      lappend held [format "%s (setup %.1f ps)" [get_full_name $pin] $setup]
    } else {
      lappend chosen [sta::sta_to_db_pin $pin]
    }
  }
  foreach iterm $chosen {
    delay_pin $iterm
  }
  puts "fix: hold round $round, [llength $failing] pins within $hold_margin ps, [llength $chosen] buffers added, [llength $held] held back by setup[expr {[llength $held] ? ": [join $held {, }]" : ""}]"
  if {![llength $chosen]} {
    break
  }
}
report_state "after hold"

# 4. Slew and capacitance: driver sizing, then splits (flow/eco_electrical.tcl), named apart from the ECO stage's
set split_prefix split_fix
source flow/eco_electrical.tcl
report_state "after electrical"
detailed_placement

# Drop the old wires of every net on a new, moved or resized cell or with other pins
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists pins_before($name)] || $pins_before($name) != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
puts "fix: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion_fix.rpt

set out [open $build_dir/9_1_fix_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
write_db $build_dir/9_1_fix_grt.odb
