# sbuf placement

set checkpoint 3_pdn.odb
source flow/load.tcl

# Place globally for routability, and for timing unless the run is a quick one
set place_options {}
if {$place_timing_driven} {
  lappend place_options -timing_driven
}
global_placement {*}$place_options -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Free the read buffers, fixed in their channels through global placement (floorplan.tcl), for repair and
# legalising
source flow/read_level.tcl
set block [ord::get_db_block]
set freed 0
foreach macro [read_level_banks $block] {
  foreach inst [read_level_loads $macro] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
}
puts "place: $freed read buffers freed for repair and legalising"

# Buffer the inputs, since a port that meets logic directly takes its load from outside the block
buffer_ports -inputs

# Give each constant input a tie cell of its own beside it. Synthesis ties every constant to one cell, whose net
# then crosses the die: 1.36 ns of slew at 107 pins on the first-pass route of run 10.
foreach tie_port [list TIELOx1_ASAP7_75t_$primary_vt/L TIEHIx1_ASAP7_75t_$primary_vt/H] {
  set lib_pins [get_lib_pins */$tie_port]
  if {![llength $lib_pins]} {
    error "place: no library pin $tie_port"
  }
  repair_tie_fanout [lindex $lib_pins 0]
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup with ideal clocks, since what the RTL leaves is tens of picoseconds on a few cones
if {$place_repair_timing} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 20
}

# Legalize
detailed_placement
check_placement -verbose
report_design_area

# Report slack at both corners
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build_dir/4_place.odb
