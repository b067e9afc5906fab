# sbuf detailed routing, one hop of repair passes

source flow/config.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports
read_db $env(REPAIR_IN)
set block [ord::get_db_block]

# Take the wires off the nets of the pins that flow/route_prescan.py listed, and of those that a failed attempt
# of this hop found without an access point (DRT-1231), so that the check pass routes them again from their guides
set unrouted 0
if {[info exists env(REPAIR_UNROUTE)] && [file exists $env(REPAIR_UNROUTE)]} {
  set in [open $env(REPAIR_UNROUTE)]
  foreach pin [split [string trim [read $in]] \n] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} [file dirname $pin]]]
    }
    if {$inst eq "NULL"} {
      error "route_repair: no instance for pin $pin"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  close $in
  puts "route_repair: $unrouted nets taken off their wires to be routed again"
}

# Start the router on the saved routes, with pin access run again
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -single_step_dr -output_drc $reports/repair_drc.rpt -verbose 1

# Check every route once without moving a wire, since a new router process holds no violations to repair
drt::step_dr 7 0 8 8 32 8 0.95 3 0
set violations [drt::detailed_route_num_drvs]
puts "route_repair: $violations violations read back"

# Repair around the violations only, shifting the workers' offsets each pass as the router's own repair passes
# do, and doubling the marker cost after each round of seven passes that leaves violations
set offsets {0 -1 -2 -3 -4 -5 -6}
set done $env(REPAIR_DONE)
set hop_passes $env(REPAIR_HOP_PASSES)
for {set pass 0} {$pass < $hop_passes && $violations > 0} {incr pass} {
  set index [expr {$done + $pass}]
  set marker_cost [expr {32 << min($index / 7, 3)}]
  set start [clock seconds]
  drt::step_dr 7 [lindex $offsets [expr {$index % 7}]] 8 8 $marker_cost 8 0.95 0 0
  set violations [drt::detailed_route_num_drvs]
  puts "route_repair: repair pass $index, marker cost $marker_cost, $violations violations, [expr {[clock seconds] - $start}] s"
}
drt::step_end
write_db $env(REPAIR_OUT)
set out [open $env(REPAIR_OUT).count w]
puts $out "$violations [expr {$done + $pass}]"
close $out
