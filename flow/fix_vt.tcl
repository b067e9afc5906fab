# sbuf threshold round on a routed database
#
# The last ECO round. It reads FIX_CHECKPOINT with FIX_SPEF (its wires extracted by flow/extract_vias.tcl) at the
# three sign-off corners, meets setup and hold with threshold swaps alone (flow/eco_threshold.tcl) and writes
# FIX_OUT with every wire kept, so nothing is routed after it. What swaps cannot mend is left in the log.
foreach name {FIX_CHECKPOINT FIX_SPEF FIX_OUT FIX_TAG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "fix_vt: $name is not set"
  }
}
set threshold_tag $::env(FIX_TAG)

source flow/config.tcl
source flow/kit.tcl
source flow/config_route.tcl
set_thread_count $threads

# Load the three sign-off corners, the flow constraints and the derates as flow/fix_round.tcl does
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
set_dont_use [get_lib_cells $dont_use]
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/$::env(FIX_SPEF)
}

# Leave the scan ports out, as flow/fix_round.tcl does: the flow constraints bound them to one clk_sb period, and
# the shift mode, which times them, passes
set_false_path -setup -to [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]

proc report_state {label} {
  sta::arrivals_invalid
  puts [format "%s: %s: worst setup %.1f ps, worst hold %.1f ps, %d pins over slew, %d over capacitance" \
    $::threshold_tag $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "routed"

# Swap thresholds for setup, then for hold, then for slew
source flow/eco_threshold.tcl
# Judge slew 10 ps inside the sign-off limit of 320 ps, as flow/fix_round.tcl does
set_max_transition 310 [current_design]
set faster [threshold_setup]
report_state "after setup swaps"
set slower [threshold_hold]
report_state "after hold swaps"
set sharper [threshold_slew]
report_state "after slew swaps"
puts "$threshold_tag: [expr {$faster + $sharper}] cells one flavour faster, $slower one flavour slower, every wire kept"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
write_db $build_dir/$::env(FIX_OUT)
