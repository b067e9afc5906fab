# sbuf routing

set checkpoint 6_cts.odb
set ::clock_tree_built 1
source flow/load.tcl
source flow/config_route.tcl
set reports $build_dir/reports
file mkdir $reports

# Route globally on M2 to M7, stopping on any overflow so that detailed routing starts only from a clean plan.
# A trial run (ROUTE_TRIAL=1) goes on with what overflow is left, to reach the later stages however dirty.
set route_options {}
if {[info exists ::env(ROUTE_TRIAL)] && $::env(ROUTE_TRIAL)} {
  set route_options {-allow_congestion}
  set route_iterations 10
}
global_route -congestion_iterations $route_iterations -congestion_report_file $reports/congestion.rpt -verbose {*}$route_options
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair what the global routes show, rerouting only the nets that the edits touch
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 {*}$setup_repair_options
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent $hold_buffer_percent} message]} {
  puts "route: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_iterations $route_iterations -congestion_report_file $reports/congestion_repair.rpt {*}$route_options

# Add diodes where the global routes break the antenna rules
repair_antennas -iterations 5 -ratio_margin 10
detailed_placement
check_placement -verbose

# Route in detail on the signal layers only
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_antennas -report_file $reports/antenna.rpt

# Fill empty sites
set fillers {}
foreach vt $vt_flavors {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${filler}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $build_dir/7_route.odb
