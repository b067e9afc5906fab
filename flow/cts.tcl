# sbuf clock tree

set checkpoint 5_scan.odb
source flow/load.tcl
source flow/config_route.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
source flow/cts_build.tcl

# Time against the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# Find the mean late arrival at SS of the registers on each leaf net of a clock
proc leaf_arrivals {clock} {
  set groups {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell] || [string match DLL* $cell]} {
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
  set means {}
  dict for {net values} $groups {
    dict set means $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# List the clock cells from a net up to the port, root first
proc drivers_above {net} {
  set chain {}
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set chain [linsert $chain 0 $inst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
      break
    }
  }
  return $chain
}

# Pad each clock from the top down into a window below its latest leaf net
# A branch whose leaf nets all sit early gets buffers on the output of its highest cell, so a whole register tree
# moves with a few buffers. The step is taken long, so a branch is never pushed past the latest leaf.
# A last round then pads single leaf nets from their timed arrivals.
set balance_buffer BUFx12_ASAP7_75t_$clock_vt
foreach clock {clk_sb clk_ed clk_rec clk_ring} {
  set means [leaf_arrivals $clock]
  set sorted [lsort -real [dict values $means]]
  set latest [lindex $sorted end]
  set earliest [expr {$latest - $balance_window}]
  puts [format "cts: %s leaf nets from %.1f to %.1f ps at SS, window from %.1f ps" $clock [lindex $sorted 0] $latest $earliest]

  # Group the leaf nets under every cell above them
  set below {}
  set depth {}
  dict for {name mean} $means {
    set level 0
    foreach inst [drivers_above [sta::sta_to_db_net [get_nets $name]]] {
      dict lappend below $inst $name
      dict set depth $inst $level
      incr level
    }
  }

  # Shift branches, highest first
  set added 0
  set order [lsort -integer -index 0 [lmap inst [dict keys $below] {list [dict get $depth $inst] $inst}]]
  foreach item $order {
    set inst [lindex $item 1]
    set names [dict get $below $inst]
    set low [tcl::mathfunc::min {*}[lmap name $names {dict get $means $name}]]
    set high [tcl::mathfunc::max {*}[lmap name $names {dict get $means $name}]]
    set count [expr {int(min($earliest - $low, $latest - $high) / $balance_step_long)}]
    if {$count < 1} {
      continue
    }
    set net [string map {\\ {}} [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getName]]
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $balance_buffer -net $net -buffer_name clock_balance -net_name clock_balance_net
    }
    incr added $count
    foreach name $names {
      dict set means $name [expr {[dict get $means $name] + $count * $balance_step}]
    }
  }
  estimate_parasitics -placement

  # Pad the leaf nets still early
  set means [leaf_arrivals $clock]
  set leaf_added 0
  dict for {net mean} $means {
    set count [expr {int(ceil(($earliest - $mean) / $balance_step))}]
    if {$mean + $count * $balance_step > $latest + 0.5 * $balance_step} {
      incr count -1
    }
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $balance_buffer -net $net -buffer_name clock_balance -net_name clock_balance_net
      incr leaf_added
    }
  }
  estimate_parasitics -placement
  set sorted [lsort -real [dict values [leaf_arrivals $clock]]]
  puts [format "cts: %s padded with %d buffers on branches and %d on leaf nets, leaf nets now from %.1f to %.1f ps" \
    $clock $added $leaf_added [lindex $sorted 0] [lindex $sorted end]]
}

# Find the mean late arrival of a list of clock pins
proc mean_of_pins {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Hang each SRAM on the clk_sb tree through a buffer of its own beside the clock pin
# The feed is one of the nets from the leaf of the SRAM's input registers up to the root. The first pick comes
# nearest to the registers' mean less the planned lead and the buffer's delay. The buffer is made in the database,
# because the resizer refuses to insert a buffer on a net that changed after the last estimate.
set sram_count 0
set sram_feeds {}
foreach {inst old_net} $sram_clocks {
  set wrapper [string range [string map {\\ {}} [$inst getName]] 0 end-[string length u_macro]]
  set registers [get_pins -quiet [list ${wrapper}addr_q*/CLK ${wrapper}wdata_q*/CLK ${wrapper}ce_q*/CLK ${wrapper}we_q*/CLK]]
  if {![llength $registers]} {
    error "cts: no input register found for [$inst getName]"
  }
  set register_mean [mean_of_pins $registers]
  set leaf [sta::sta_to_db_net [get_nets -of_objects [lindex $registers 0]]]

  # List the candidate nets from the leaf upwards, with their arrivals
  set candidates {}
  foreach cell [lreverse [drivers_above $leaf]] {
    set output [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]]
    lappend candidates [$output getNet]
  }
  set want [expr {$register_mean - $sram_lead - $sram_buffer_delay}]
  set choice 0
  set best ""
  for {set k 0} {$k < [llength $candidates]} {incr k} {
    set driver [driver_of [lindex $candidates $k]]
    set arrival [get_property [get_pins "[string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"] arrival_max_rise]
    if {$best eq "" || abs($arrival - $want) < $best} {
      set best [expr {abs($arrival - $want)}]
      set choice $k
    }
    if {$arrival < $want} {
      break
    }
  }

  # Place the buffer beside the pin
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {[string match *Y* [$inst getOrient]] ? $x + $dbu : $x - $dbu}]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] sram_clock_buffer_$sram_count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$sram_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $candidates $choice]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend sram_feeds [list $inst $buffer $registers $register_mean $candidates $choice]
  incr sram_count
}
global_connect

# Move each late SRAM feed up its list until the pin leads its registers by at least the planned amount less the
# tolerance. The wire from the feed to the buffer beside the pin costs 40 to 90 ps on the far branches, which no
# estimate made before timing caught. A feed is never moved down again, since one level is about 50 ps and an
# early SRAM clock only eases the input hold.
for {set round 0} {$round < $sram_rounds} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set updated {}
  foreach feed $sram_feeds {
    lassign $feed inst buffer registers register_mean candidates choice
    set pin [get_pins "[string map {\\ {}} [$inst getName]]/clk"]
    set lead [expr {$register_mean - [get_property $pin arrival_max_rise]}]
    if {$lead < $sram_lead - $sram_lead_tolerance && $choice + 1 < [llength $candidates]} {
      incr choice
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $candidates $choice]
      incr moved
    }
    lappend updated [list $inst $buffer $registers $register_mean $candidates $choice]
  }
  set sram_feeds $updated
  puts "cts: SRAM feed round $round, $moved feeds moved"
  if {!$moved} {
    break
  }
}
estimate_parasitics -placement
foreach feed $sram_feeds {
  lassign $feed inst buffer registers register_mean candidates choice
  set pin [get_pins "[string map {\\ {}} [$inst getName]]/clk"]
  puts [format "cts: %s clocked from %s, %.1f ps at SS, its input registers %.1f ps" [$inst getName] \
    [[lindex $candidates $choice] getName] [get_property $pin arrival_max_rise] $register_mean]
}

# Delay clk_rec at its root until its mean late arrival at SS is that of clk_sb, since the two are timed together.
# One buffer is added first to learn its delay, then all but the last few in one go, then one at a time.
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell] || [string match DLL* $cell]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set rec_port [$block findBTerm clk_rec]
set rec_box [$rec_port getBBox]
set rec_location [list [expr {([$rec_box xMin] + [$rec_box xMax]) / 2.0 / $dbu}] [expr {[$rec_box yMax] / $dbu + 2.0}]]
set match_buffers {}
proc add_rec_buffers {count} {
  global rec_port rec_location rec_match_buffer match_buffers
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $rec_match_buffer -net [[$rec_port getNet] getName] -location $rec_location \
      -buffer_name clk_rec_match -net_name clk_rec_match_net
    lappend match_buffers [[[lindex [[$rec_port getNet] getITerms] 0] getInst] getName]
  }
  estimate_parasitics -placement
}

# Remove the buffer next to the port, checking the name first, since remove_buffers with no cells removes them all
proc remove_rec_buffer {} {
  global rec_port match_buffers
  set name [[[lindex [[$rec_port getNet] getITerms] 0] getInst] getName]
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1 || $name ni $match_buffers} {
    error "cts: $name next to clk_rec is not one of the matching buffers"
  }
  remove_buffers $cells
  set match_buffers [lsearch -all -inline -not -exact $match_buffers $name]
  estimate_parasitics -placement
}
set sb_mean [mean_arrival clk_sb]
proc rec_gap {} {
  global sb_mean
  set rec_mean [mean_arrival clk_rec]
  puts [format "cts: mean late arrival at SS, clk_sb %.1f ps, clk_rec %.1f ps" $sb_mean $rec_mean]
  return [expr {$sb_mean - $rec_mean}]
}
set gap [rec_gap]
if {$gap > $rec_match_tolerance} {
  add_rec_buffers 1
  set next_gap [rec_gap]
  set per_buffer [expr {max(1.0, $gap - $next_gap)}]
  set gap $next_gap
  set count [expr {int($gap / $per_buffer) - 1}]
  if {$count > 0} {
    add_rec_buffers $count
    set gap [rec_gap]
  }
  for {set trim 0} {$trim < 4 && abs($gap) > $rec_match_tolerance} {incr trim} {
    if {$gap > 0} {
      add_rec_buffers 1
    } elseif {[llength $match_buffers] > 1} {
      remove_rec_buffer
    } else {
      break
    }
    set gap [rec_gap]
  }
}
puts [format "cts: %d buffers ahead of the clk_rec tree, clk_sb leads by %.1f ps at SS" [llength $match_buffers] $gap]

# Stitch the chains again leaf net by leaf net, so that most SI hops stay on one leaf and need no hold buffer
# On run 12's placement this cut the hops between leaf nets from 14,052 to 2,654 and the SI pins under the
# 5 ps hold margin at FF from 4,073 to 756, before repair.
source flow/scan_restitch.tcl

# Legalize the tree buffers, and set the port budgets again from the final tree
detailed_placement
read_sdc $flow_sdc
estimate_parasitics -placement
report_clock_latency -include_internal_latency -scenes SS
report_clock_latency -include_internal_latency -scenes FF

# Repair slew and capacitance, then setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin 10 {*}$setup_repair_options

# Cap hold buffers by count, which at their size stays under the specification's 10% of cell area, and go on with
# what is left so the miss is reported
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent $hold_buffer_percent} message]} {
  puts "cts: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
report_design_area

# Report slack
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build_dir/6_cts.odb
