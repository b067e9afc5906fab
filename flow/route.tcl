# sbuf detailed routing

set checkpoint 7_1_grt.odb
set ::clock_tree_built 1
source flow/load.tcl
source flow/config_route.tcl
set reports $build_dir/reports
file mkdir $reports

# Route in detail on the signal layers that load.tcl sets
# ROUTE_PASSES stops the router after the pass of that number, counted from 0, so that a trial reaches the GDS
# and sign-off however dirty.
set route_passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 64}]
set route_args [list -output_drc $reports/route_drc.rpt -droute_end_iter $route_passes -verbose 1]
detailed_route {*}$route_args

# Repair the antenna violations that the detailed routes show, and route the changed nets again, while the
# repair changes something. A trial stopped before pass 64 only reports them: on a route that still has
# violations each reroute would take another full pass.
set antenna_rounds [expr {$route_passes < 64 ? 0 : 3}]
for {set round 0} {$round < $antenna_rounds && [check_antennas -report_file $reports/antenna_$round.rpt]} {incr round} {
  if {![repair_antennas]} {
    break
  }
  detailed_route {*}$route_args
}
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
