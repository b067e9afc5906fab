# sbuf detailed routing, first passes

set checkpoint 7_1_grt.odb
set ::clock_tree_built 1
source flow/load.tcl
source flow/config_route.tcl
set reports $build_dir/reports
file mkdir $reports

# Run the router's own passes up to ROUTE_FIRST_PASSES, counted from 0, and save the routes with the count of
# violations left. A lower count leaves the rest to the repair stage, whose hops go on after a stop.
set first_passes [expr {[info exists ::env(ROUTE_FIRST_PASSES)] && $::env(ROUTE_FIRST_PASSES) ne "" ? $::env(ROUTE_FIRST_PASSES) : 64}]
detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter $first_passes -verbose 1
write_db $build_dir/7_2_droute.odb
set violations [drt::detailed_route_num_drvs]
set out [open $build_dir/7_2_droute.odb.count w]
puts $out $violations
close $out
puts "droute: $violations violations after the passes up to $first_passes"
