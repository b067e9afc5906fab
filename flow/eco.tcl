# sbuf timing ECO on the routed design

set checkpoint 7_route.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc
set block [ord::get_db_block]

# Extract the routed wires and time both corners with them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_route.spef
}
report_worst_slack -max
report_worst_slack -min

# Repair with fillers out of the way, remembering which nets the edits touch
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 10} message]} {
  puts "eco: hold repair stopped: $message"
}
detailed_placement
global_route -end_incremental

# Route the changed nets and fill again
detailed_route -output_drc $build_dir/eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter 64 -verbose 1
filler_placement [list FILLERxp5_ASAP7_75t_$primary_vt FILLER_ASAP7_75t_$primary_vt \
  DECAPx1_ASAP7_75t_$primary_vt DECAPx2_ASAP7_75t_$primary_vt DECAPx4_ASAP7_75t_$primary_vt \
  DECAPx6_ASAP7_75t_$primary_vt DECAPx10_ASAP7_75t_$primary_vt]
global_connect
check_placement -verbose
write_db $build_dir/8_eco.odb
