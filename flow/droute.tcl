# sbuf detailed routing, first passes

set checkpoint 7_1_grt.odb
set ::clock_tree_built 1
source flow/load.tcl
source flow/config_route.tcl
set reports $build_dir/reports
file mkdir $reports

# Run the router's first passes only, which rip up every net in each worker, and save the routes with their
# access points. The repair stage goes on from here in processes of its own, so that a route can be continued
# after a stop. ROUTE_FIRST_PASSES counts from 0.
set first_passes [expr {[info exists ::env(ROUTE_FIRST_PASSES)] && $::env(ROUTE_FIRST_PASSES) ne "" ? $::env(ROUTE_FIRST_PASSES) : 0}]
detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter $first_passes -verbose 1
write_db $build_dir/7_2_droute.odb
puts "droute: [drt::detailed_route_num_drvs] violations after pass $first_passes"
