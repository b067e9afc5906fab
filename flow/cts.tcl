# sbuf clock tree

set checkpoint 5_scan.odb
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the SRAM clock pins off their nets, so the builder makes no separate macro tree
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $inst [$iterm getNet]
    $iterm disconnect
  }
}

# Estimate clock wires with the kit's M5 figures, a third of the resistance of its default clock wire
set_wire_rc -clock -layer M5

# Build the trees
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_options -repair_clock_nets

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

# Delay the early leaf nets of each clock towards its late ones with buffers ahead of them, because the builder
# leaves gated and free branches up to 80 ps apart. The latest 2% of leaf nets set the target, so a few far
# registers do not raise the whole tree.
set balance_buffer BUFx12_ASAP7_75t_$clock_vt
set balance_step 22.0
foreach clock {clk_sb clk_ed clk_rec clk_ring} {
  set means [leaf_arrivals $clock]
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}]]
  puts [format "cts: %s leaf nets from %.1f to %.1f ps at SS, target %.1f ps" $clock [lindex $sorted 0] [lindex $sorted end] $target]
  for {set round 0} {$round < 2} {incr round} {
    set added 0
    dict for {net mean} $means {
      set count [expr {int(($target - $mean) / $balance_step + 0.3)}]
      for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $balance_buffer -net $net -buffer_name clock_balance -net_name clock_balance
        incr added
      }
    }
    estimate_parasitics -placement
    set means [leaf_arrivals $clock]
    set sorted [lsort -real [dict values $means]]
    puts [format "cts: %s round %d, %d buffers, leaf nets from %.1f to %.1f ps" $clock $round $added [lindex $sorted 0] [lindex $sorted end]]
    if {!$added} {
      break
    }
  }
}

# Hang each SRAM on the net that feeds the leaf buffer of its input registers, through a buffer of its own beside
# the clock pin, so the SRAM is clocked a little before those registers, which eases its 50 ps input hold
set sram_count 0
foreach {inst old_net} $sram_clocks {
  set wrapper [string range [string map {\\ {}} [$inst getName]] 0 end-[string length u_macro]]
  set leaf ""
  foreach candidate [$block getInsts] {
    if {[string first ${wrapper}addr_q [string map {\\ {}} [$candidate getName]]] == 0} {
      set leaf [[$candidate findITerm CLK] getNet]
      break
    }
  }
  if {$leaf eq ""} {
    error "cts: no input register found for [$inst getName]"
  }
  set feed $leaf
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  [$inst findITerm clk] connect $feed
  puts "cts: [$inst getName] clocked from [$feed getName]"
}

# Give each SRAM a buffer of its own beside its clock pin. The edits are made in the database, because the
# resizer refuses to insert a buffer on a net that changed after the last estimate.
set db [ord::get_db]
foreach {inst old_net} $sram_clocks {
  set pin [$inst findITerm clk]
  set feed [$pin getNet]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {[string match *Y* [$inst getOrient]] ? $x + $dbu : $x - $dbu}]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] sram_clock_buffer_$sram_count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$sram_count]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr sram_count
}
global_connect
estimate_parasitics -placement

# Delay clk_rec at its root until its mean late arrival at SS is that of clk_sb, since the two are timed together.
# One buffer is added first to learn its delay, then all but the last few in one go, then one at a time.
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} {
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
      -buffer_name clk_rec_match -net_name clk_rec_match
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

# Legalize the tree buffers, and set the port budgets again from the final tree
detailed_placement
read_sdc $flow_sdc
estimate_parasitics -placement
report_clock_latency -include_internal_latency -scenes SS
report_clock_latency -include_internal_latency -scenes FF

# Repair slew and capacitance, then setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin 10 {*}$setup_repair_options

# Cap hold buffers at the specification's 10% of cell area, and go on with what is left so the miss is reported
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 10} message]} {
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
