# sbuf clock tree

set checkpoint 5_scan.odb
source flow/load.tcl
set block [ord::get_db_block]

# Take the SRAM clock pins off their nets, so the builder makes no separate macro tree
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $inst [$iterm getNet]
    $iterm disconnect
  }
}

# Estimate clock wires on M5, which has a third of the default resistance
set_wire_rc -clock -layer M5

# Build the trees
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary_vt \
  -buf_list [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt] \
  -sink_clustering_enable -repair_clock_nets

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
  set pin [$inst findITerm clk]
  $pin connect $feed
  set box [$pin getBBox]
  set dbu [$block getDefUnits]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {[string match *Y* [$inst getOrient]] ? $x + 1.0 : $x - 1.0}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_vt \
    -load_pins [get_pins [$inst getName]/clk] -location [list $x $y] \
    -buffer_name sram_clock_buffer_$sram_count -net_name sram_clock_$sram_count
  puts "cts: [$inst getName] clocked from [$feed getName] through sram_clock_buffer_$sram_count"
  incr sram_count
}

# Legalize the tree buffers
detailed_placement

# Time against the built tree, with port budgets that follow it
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_clock_latency -include_internal_latency

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin 10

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
