# sbuf routing of touched nets on a routed database, in a process without timing data
# ROUTE_BASE is the edited database, ROUTE_NETS the list of nets whose wires the edits dropped, ROUTE_OUT the
# routed result and ROUTE_TAG names the reports. The ECO stage's own copy of these steps is flow/eco_route.tcl.

source flow/config.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports
foreach name {ROUTE_BASE ROUTE_NETS ROUTE_OUT ROUTE_TAG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "route_touched: $name is not set"
  }
}
set tag $::env(ROUTE_TAG)
read_db $::env(ROUTE_BASE)
set block [ord::get_db_block]

# Keep the routed database when the ECO stage changed nothing
set in [open $::env(ROUTE_NETS)]
set names [string trim [read $in]]
close $in
set touched [expr {$names eq "" ? 0 : [llength [split $names \n]]}]
if {$touched == 0} {
  file copy -force $::env(ROUTE_BASE) $::env(ROUTE_OUT)
  puts "route_touched: no net touched, the routed database kept"
  exit
}

# ECO_REROUTE=touched, the default, keeps the wires of the nets that the ECO stage left alone, and the router
# repairs around them: an ECO on a clean route. On a route stopped with violations the router repairs those as
# well: in run 10 that pass reached 44.8 GB a fifth of the way through. ECO_REROUTE=all, the recorded fallback,
# routes every signal net again from the global routes, as the route stage does (run 11: 66 minutes, 39,909
# violations left), a second full pass of the detailed router rather than an ECO.
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ne "" ? $::env(ECO_REROUTE) : "touched"}]
if {$reroute ni {all touched}} {
  error "route_touched: ECO_REROUTE must be all or touched, not $reroute"
}
if {$reroute eq "all"} {
  set destroyed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "route_touched: $destroyed signal nets to route again from the global routes"
} else {
  puts "route_touched: $touched touched nets to route again, the other wires kept"
}

# Take off their wires the nets of the pins that flow/eco_route.sh lists, where a router on kept wires stops
set unrouted 0
if {[info exists ::env(ECO_UNROUTE)] && [file exists $::env(ECO_UNROUTE)]} {
  set in [open $::env(ECO_UNROUTE)]
  set pins [string trim [read $in]]
  close $in
  foreach pin [expr {$pins eq "" ? {} : [split $pins \n]}] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} [file dirname $pin]]]
    }
    if {$inst eq "NULL"} {
      error "route_touched: no instance for pin $pin"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "route_touched: $unrouted more nets taken off their wires, at pins where the router would stop"
}

# Route on the signal layers of the route stage. ECO_PASSES stops the router after the pass of that number,
# counted from 0, for a trial on a route that still has violations.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set route_passes [expr {[info exists ::env(ECO_PASSES)] && $::env(ECO_PASSES) ne "" ? $::env(ECO_PASSES) : 64}]
detailed_route -output_drc $reports/${tag}_drc.rpt -droute_end_iter $route_passes -verbose 1
check_antennas -report_file $reports/${tag}_antenna.rpt

# Fill again
set fillers {}
foreach vt $vt_flavors {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${filler}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $::env(ROUTE_OUT)
