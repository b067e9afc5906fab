# Hold report by class for one mode and corner

if {![info exists timing_loaded]} {
  set timing_script hold_report
  source scripts/timing_session.tcl
}
set hold_classes {port lockup_si sram_input sb_rec scan_si functional}

# Summarize hold, and setup beside it
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set hold_count [sta::endpoint_violation_count min]
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "hold_report: %-5s %-2s hold worst %8.1f ps, total %10.1f ps, %d endpoints below zero, setup worst %8.1f ps" \
  $timing_mode $timing_corner $hold_worst $hold_total $hold_count $setup_worst]

# Name the registers that the port budgets count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts [format "hold_report: %-5s %-2s port budgets of %-8s from %s" $timing_mode $timing_corner $clock $pin]
}

# Class every endpoint by its worst hold path
# A path from an input port or to an output port is a port path first. Then come the chain hops into and out of a
# lockup latch, SRAM inputs, paths between clk_sb and clk_rec, the remaining SI pins and every other data pin.
set hold_endpoints [dict create]
foreach class $hold_classes {
  set class_count($class) 0
  set class_failing($class) 0
  set class_total($class) 0.0
}
set paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set launch [expr {$launch eq "NULL" || $launch eq "" ? "" : [get_name $launch]}]
  set capture [expr {$capture eq "NULL" || $capture eq "" ? "" : [get_name $capture]}]
  set end_name [get_full_name $end]
  set end_cell [expr {[$end is_top_level_port] ? "" : [[[$end instance] cell] name]}]
  set start_cell [expr {[$start is_top_level_port] ? "" : [[[$start instance] cell] name]}]
  if {[$end is_top_level_port] || [$start is_top_level_port]} {
    set class port
  } elseif {[string match DLL* $end_cell] || [string match DLL* $start_cell]} {
    set class lockup_si
  } elseif {[string match fakeram* $end_cell]} {
    set class sram_input
  } elseif {[lsort [list $launch $capture]] eq {clk_rec clk_sb}} {
    set class sb_rec
  } elseif {[string match */SI $end_name]} {
    set class scan_si
  } else {
    set class functional
  }
  dict set hold_endpoints $end_name [list $class $slack]
  incr class_count($class)
  if {$slack < 0} {
    incr class_failing($class)
    set class_total($class) [expr {$class_total($class) + $slack}]
  }
  if {![info exists class_worst($class)] || $slack < $class_worst($class)} {
    set class_worst($class) $slack
  }
}
if {![dict size $hold_endpoints]} {
  puts "hold_report: FAIL, no hold endpoint timed in $timing_mode at $timing_corner"
  timing_verdict hold_report 1
  return
}

# Print the classes
puts [format "hold_report: %-5s %-2s %-12s %9s %8s %10s %12s" mode corner class endpoints failing "worst ps" "total ps"]
foreach class $hold_classes {
  set worst [expr {[info exists class_worst($class)] ? [format %.1f $class_worst($class)] : "-"}]
  puts [format "hold_report: %-5s %-2s %-12s %9d %8d %10s %12.1f" $timing_mode $timing_corner $class \
    $class_count($class) $class_failing($class) $worst $class_total($class)]
}

# List the worst hold paths
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap} -digits 2
timing_verdict hold_report 0
