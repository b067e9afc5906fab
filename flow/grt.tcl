# sbuf global routing

set checkpoint 6_cts.odb
set ::clock_tree_built 1
source flow/load.tcl
source flow/config_route.tcl
set reports $build_dir/reports
file mkdir $reports

# Route globally on M2 to M7, stopping on any overflow so that detailed routing starts only from a clean plan.
# A trial run (ROUTE_TRIAL=1) goes on with what overflow is left, to reach the later stages however dirty.
set route_options {}
if {[info exists ::env(ROUTE_TRIAL)] && $::env(ROUTE_TRIAL) eq "1"} {
  set route_options {-allow_congestion}
  set route_iterations 10
}

# Hold back the lower layers
source flow/route_layers.tcl
global_route -congestion_iterations $route_iterations -congestion_report_file $reports/congestion.rpt -verbose {*}$route_options
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair slew and capacitance on the global routes, then reroute what legalising moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations $route_iterations -congestion_report_file $reports/congestion_design.rpt {*}$route_options

# Repair setup on the global routes, then reroute what legalising moved
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 {*}$setup_repair_options

global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_iterations $route_iterations -congestion_report_file $reports/congestion_repair.rpt {*}$route_options

# Repair hold on the global routes with buffers of the flow's own (flow/grt_hold.tcl). The resizer's hold repair
# is not used: with the incremental router each buffer reroutes the whole grid (2,487 endpoints had not finished
# in 30 minutes), and on placement parasitics with a 50 ps margin it took 20,589 buffers, 4.8% more area.
source flow/grt_hold.tcl
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns

# Add diodes where the global routes break the antenna rules
repair_antennas -iterations 5 -ratio_margin 10
detailed_placement
check_placement -verbose
write_db $build_dir/7_1_grt.odb
