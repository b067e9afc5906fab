# Load a checkpoint for timing-driven work

source flow/config.tcl
source flow/kit.tcl
set_thread_count $threads

# Read both repair corners
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [kit_liberty $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/$checkpoint

# Read the flow constraints, before or after the tree
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc $flow_sdc

# Derate cells and nets, and the macros more, since they have a typical view only
set_timing_derate -early [expr {1.0 - $cell_derate}]
set_timing_derate -late [expr {1.0 + $cell_derate}]
set_timing_derate -cell_delay -early [expr {1.0 - $macro_derate}] [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late [expr {1.0 + $macro_derate}] [get_lib_cells */fakeram*]

# Estimate wires and keep signals on M2 to M7
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [get_lib_cells $dont_use]
