# sbuf routing

set checkpoint 6_cts.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc

# Route globally on M2 to M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair what the global routes show, rerouting only the nets that the edits touch
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 10} message]} {
  puts "route: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_iterations 100

# Route in detail
detailed_route -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter 64 -verbose 1

# Fill empty sites
filler_placement [list FILLERxp5_ASAP7_75t_$primary_vt FILLER_ASAP7_75t_$primary_vt \
  DECAPx1_ASAP7_75t_$primary_vt DECAPx2_ASAP7_75t_$primary_vt DECAPx4_ASAP7_75t_$primary_vt \
  DECAPx6_ASAP7_75t_$primary_vt DECAPx10_ASAP7_75t_$primary_vt]
global_connect
check_placement -verbose
write_db $build_dir/7_route.odb
