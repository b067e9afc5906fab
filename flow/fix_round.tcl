# sbuf ECO round on a routed database
#
# Reads FIX_CHECKPOINT with FIX_SPEF (its wires extracted by flow/extract_vias.tcl) and writes FIX_OUT and the
# nets to route again in FIX_NETS, with FIX_TAG in the names of the cells and nets that the round adds. Threshold
# swaps come first and keep their wires; the clock, sizing, hold-buffer and slew steps then edit only what is
# left, and flow/route_round.sh routes their nets.
foreach name {FIX_CHECKPOINT FIX_SPEF FIX_OUT FIX_NETS FIX_TAG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "fix_round: $name is not set"
  }
}
set tag $::env(FIX_TAG)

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
read_db $build_dir/$::env(FIX_CHECKPOINT)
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
  read_spef -corner $corner $build_dir/$::env(FIX_SPEF)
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

# 0. Threshold swaps for setup, hold and slew first, since they keep every wire (flow/eco_threshold.tcl). The steps
# below then edit only what swaps could not mend, and their nets alone are routed again.
if {![info exists ::env(FIX_SETUP_MARGIN)] || ![string is double -strict $::env(FIX_SETUP_MARGIN)]} {
  error "fix_round: FIX_SETUP_MARGIN is not set to a number"
}
set_false_path -setup -to [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
source flow/eco_threshold.tcl
set threshold_tag $tag
set threshold_setup_margin $::env(FIX_SETUP_MARGIN)
set threshold_hold_margin 4.0
# Judge slew 10 ps inside the sign-off limit of 320 ps, as step 4 does
set_max_transition 310 [current_design]
threshold_setup
threshold_hold
threshold_slew
report_state "after threshold swaps"

# Keep every wire when the swaps leave nothing failing at the sign-off limits. The margins of the steps below
# allow for what their route moves, and without a route nothing moves.
set_max_transition 320 [current_design]
set clock_slew_margin 0.0
set left [list [llength [functional_failing max 0]] [llength [functional_failing min 0]] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength [clock_slew_pins]]]
set clock_slew_margin 6.0
set_max_transition 310 [current_design]
puts [format "fix: at the sign-off limits %d setup and %d hold endpoints failing, %d pins over slew, %d over capacitance, %d clock pins over %.0f ps" \
  {*}$left $clock_slew_limit]
if {$left eq {0 0 0 0 0}} {
  write_db $build_dir/$::env(FIX_OUT)
  close [open $build_dir/$::env(FIX_NETS) w]
  puts "fix: nothing left for routed edits, every wire kept"
  exit
}

# Remember where every cell stands and what it is, to find the nets that the edits touch
remove_fillers
# A cell's master without its threshold flavour. The kit's R, L and SL flavours of a cell differ only in their
# implant layers, so a threshold swap keeps the cell's wires.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {}]
}
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [footprint [$inst getMaster]]]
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
    set buffer [odb::dbInst_create $block $clock_split_master "clock_${tag}_$clock_split_count"]
    set output [odb::dbNet_create $block "clock_${tag}_net_$clock_split_count"]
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
# FIX_SETUP_MARGIN (ps) is the slack that sizing aims above zero; the round's own route moves the sized paths (run
# 28's second round sized the allocator's clock-gate enables to +5.1 ps, and sign-off read -6.8 ps after its
# route), so the third round aims higher than the second.
repair_timing -setup -setup_margin $::env(FIX_SETUP_MARGIN) -sequence "vt_swap,sizeup,swap" {*}$setup_repair_options
report_state "after setup sizing"

# 3. Hold: a buffer on each failing endpoint's worst hold path, one a round, in front of the pin nearest the
# endpoint whose setup slack at SS covers it: the endpoint's own pin where it can, else an input pin further back
# on the path, which delays the short path and leaves the endpoint's other, longer paths as they are. On run 28's
# first round 24 endpoints were held back with their own setup slack at 10.7 to 31.1 ps and hold down to -10.8
# ps (16 of them bank 1 write-data registers behind a hold buffer of the ECO stage), while the mux input one
# step back on each hold path had 264 to 702 ps of setup slack. The reserve is the buffer's delay at SS with its
# input wire (25 to 27 ps on run 22's route), plus a margin: with 22 ps two endpoints failed setup by 2.5 ps on a
# trial.
set hold_cell BUFx2_ASAP7_75t_R
set hold_master [[ord::get_db] findMaster $hold_cell]
set hold_margin 4.0
set hold_setup_reserve 32.0
set hold_rounds 6
set hold_count 0
proc delay_pin {iterm} {
  global block hold_master hold_count tag
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set buffer [odb::dbInst_create $block $hold_master "hold_${tag}_$hold_count"]
  set output [odb::dbNet_create $block "hold_${tag}_net_$hold_count"]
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
  # Read every path's pins before the first slack query: the timer answers a pin's slack by searching again,
  # which frees the path objects (a trial that queried between paths crashed in sta::Path::vertex)
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set end [get_property $path endpoint]
    if {[sta::sta_to_db_pin $end] in {NULL {}}} {
      continue
    }
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    lappend ends [list $end $pins]
  }
  set chosen [dict create]
  set back 0
  set held {}
  foreach entry $ends {
    lassign $entry end pins
    # The path's input pins from the endpoint back, without its startpoint
    set picked ""
    foreach pin [lreverse [lrange $pins 1 end]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm in {NULL {}} || [$iterm getNet] in {NULL {}} || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup >= $hold_setup_reserve} {
        set picked $iterm
        break
      }
    }
    if {$picked eq ""} {
      lappend held [format "%s (setup %.1f ps)" [get_full_name $end] [get_property $end slack_max]]
      continue
    }
    if {$picked ne [sta::sta_to_db_pin $end]} {
      incr back
    }
    dict set chosen $picked 1
  }
  foreach iterm [dict keys $chosen] {
    delay_pin $iterm
  }
  puts "fix: hold round $round, [llength $ends] pins within $hold_margin ps, [dict size $chosen] buffers added ($back endpoints served further back on their path), [llength $held] held back by setup[expr {[llength $held] ? ": [join $held {, }]" : ""}]"
  if {![dict size $chosen]} {
    break
  }
}
report_state "after hold"

# 4. Slew and capacitance: size up the driver of each net with a pin over the limit, a drive step a round, as
# flow/eco_electrical.tcl does; a net whose driver is at its largest size, a clock cell or a hold buffer is split
# by a BUFx4 halfway between its driver and the pins over the limit.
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
  foreach candidate [lsort -real -index 0 [dict get $sizes [lindex $key 0]]] {
    if {[lindex $candidate 0] > [lindex $key 1]} {
      return [lindex $candidate 1]
    }
  }
  return ""
}
proc slew_pins {} {
  sta::with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators -format end}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}
# Judge slew 10 ps inside the sign-off limit of 320 ps. On run 23 this round's timing read _099253_/A2 under the
# limit and the sign-off command read 323.7 ps on the routed wire.
set_max_transition 310 [current_design]
set split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set split_count 0
for {set round 0} {$round < 4} {incr round} {
  set over [slew_pins]
  set drivers [dict create]
  foreach pin $over {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict lappend drivers [get_full_name $driver] $pin
    }
  }
  set sized 0
  set split 0
  dict for {driver_name pins} $drivers {
    set driver [get_pins $driver_name]
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    set larger [larger_cell $cell]
    set kept 0
    foreach pattern {clkbuf_* clock_* clk_* sram_clock_* *_root* hold* skew_eco_*} {
      if {[string match $pattern [get_full_name $inst]]} {
        set kept 1
      }
    }
    if {$larger ne "" && !$kept} {
      replace_cell $inst [lindex [get_lib_cells */$larger] 0]
      puts "fix: electrical round $round, [get_full_name $inst] $cell -> $larger"
      incr sized
      continue
    }
    # Split: the input pins over the limit move behind a buffer halfway from the driver to their centre
    set sinks {}
    foreach pin $pins {
      if {[get_property $pin direction] eq "input"} {
        lappend sinks [sta::sta_to_db_pin $pin]
      }
    }
    if {![llength $sinks]} {
      puts "fix: electrical round $round, $driver_name ($cell) left, its own output over the limit"
      continue
    }
    set driver_iterm [sta::sta_to_db_pin $driver]
    set net [$driver_iterm getNet]

    # Leave clock nets to the clock step, since a data buffer there moves every arrival behind it
    if {[$net getSigType] eq "CLOCK"} {
      puts "fix: electrical round $round, clock net [$net getName] of $driver_name ($cell) left"
      continue
    }
    lassign [iterm_xy $driver_iterm] dx dy
    set sx 0.0
    set sy 0.0
    foreach iterm $sinks {
      lassign [iterm_xy $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set buffer [odb::dbInst_create $block $split_master "split_${tag}_$split_count"]
    set output [odb::dbNet_create $block "split_${tag}_net_$split_count"]
    incr split_count
    $buffer setLocation [expr {round(($dx + $sx / [llength $sinks]) / 2.0)}] [expr {round(($dy + $sy / [llength $sinks]) / 2.0)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $output
    }
    puts "fix: electrical round $round, [llength $sinks] pins of $driver_name ($cell) behind [$buffer getName]"
    incr split
  }
  puts "fix: electrical round $round, [llength $over] pins over slew or capacitance, $sized drivers sized up, $split nets split"
  if {!$sized && !$split} {
    break
  }
}
report_state "after electrical"
detailed_placement

# Drop the old wires of every net on a new, moved or resized cell or with other pins
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [footprint [$inst getMaster]]]} {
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
  -congestion_report_file $reports/congestion_$tag.rpt

set out [open $build_dir/$::env(FIX_NETS) w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
write_db $build_dir/$::env(FIX_OUT)
