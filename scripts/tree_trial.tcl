# Clock tree trial

set checkpoint 5_scan.odb
source flow/load.tcl
source flow/config_route.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Build the trees with the flow's options or with CTS_OPTIONS, without padding or repair
if {[info exists ::env(CTS_OPTIONS)]} {
  set cts_options $::env(CTS_OPTIONS)
}
foreach {name variable} {TRUNK_CLOCKS trunk_clocks TRUNK_SPAN trunk_span TRUNK_FANOUT trunk_fanout TRUNK_BUFFER trunk_buffer TRUNK_RISE trunk_rise} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set tag [expr {[info exists ::env(TAG)] ? $::env(TAG) : "trial"}]
puts "tree_trial: $tag options [join $cts_options], top levels on $trunk_clocks, span $trunk_span um, fanout $trunk_fanout"
source flow/cts_build.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc

# Summarize the register arrivals and clock slews of each clock, with M5 and then with M3 clock wire estimates
proc summarize {tag layer} {
  foreach clock {clk_sb clk_rec clk_ed clk_ring} {
    set arrivals {}
    set slews {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match fakeram* $cell] || [string match ICG* $cell]} {
        continue
      }
      lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
      lappend slews [get_property $pin slew_max_rise]
    }
    if {![llength $arrivals]} {
      puts "tree_trial: FAIL, no register clock pins on $clock"
      exit 1
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set slews [lsort -real $slews]
    set count [llength $arrivals]
    set total 0.0
    foreach item $arrivals {
      set total [expr {$total + [lindex $item 0]}]
    }
    puts [format "tree_trial: %s %s wires, SS, %s, %d registers, arrival min %.1f p5 %.1f mean %.1f p95 %.1f max %.1f ps, slew p95 %.1f max %.1f ps" \
      $tag $layer $clock $count [lindex $arrivals 0 0] [lindex $arrivals [expr {$count / 20}] 0] [expr {$total / $count}] \
      [lindex $arrivals [expr {$count * 19 / 20}] 0] [lindex $arrivals end 0] [lindex $slews [expr {$count * 19 / 20}]] [lindex $slews end]]
    if {$clock eq "clk_sb"} {
      set latest [lindex $arrivals end 1]
    }
  }
  return $latest
}

# Show the clock path of the latest clk_sb register with M5 estimates, as the tree stage estimates it
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set latest [summarize $tag M5]
puts "tree_trial: $tag latest clk_sb register $latest"
report_checks -from [get_pins $latest] -format full_clock_expanded -path_delay max -corner SS -fields {cap slew fanout}
set_wire_rc -clock -layer M3
estimate_parasitics -placement
summarize $tag M3
