# sbuf floorplan

source flow/config.tcl
source flow/kit.tcl
set_thread_count $threads

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d cells, %.0f um2 of cells, %d macros, %.0f um2 of macros" \
  [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area [llength $macros] $macro_area]

# Find a macro by its wrapper's name, as the netlist spells it without escapes
proc find_macro {wrapper} {
  global macros
  foreach inst $macros {
    if {[string map {\\ {}} [$inst getName]] eq "$wrapper.u_macro"} {
      return $inst
    }
  }
  error "floorplan: no macro named $wrapper.u_macro"
}
set row_macros {}
foreach name [concat $macro_west_order $macro_east_order] {
  lappend row_macros [find_macro $name]
}
set index_macros {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend index_macros $inst
  }
}
if {[llength $index_macros] != 1} {
  error "floorplan: expected one fakeram_256x64, found [llength $index_macros]"
}
set index_macro [lindex $index_macros 0]
set macro_master [[lindex $row_macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# Size the core from the cell area with an allowance for scan, tree and repair
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area * $area_allowance + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area * $core_aspect)}]
set row_minimum [expr {10 * $macro_width + 6 * $channel_width + $pin_gap_width}]
if {$core_width < $row_minimum} {
  puts [format "floorplan: core width raised from %.1f to the macro row's %.1f um" $core_width $row_minimum]
  set core_width $row_minimum
}
set core_height [expr {$core_width / $core_aspect}]

# Snap the core to whole sites and rows, keeping it centred on the die
set core_width [expr {2 * $site_width * ceil($core_width / (2 * $site_width))}]
set core_height [expr {$row_height * ceil($core_height / $row_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Share the spare width of the row among the channels by the pin edges that face them, two for an inner channel
# and one for an end channel, since the bank buses leave the row through them
set row_spare [expr {$core_width - $row_minimum}]
set inner_channel [expr {2 * $site_width * floor(($channel_width + 2.0 * $row_spare / 10.0) / (2 * $site_width))}]
puts [format "floorplan: inner channels %.3f um wide, end channels take the rest" $inner_channel]

# Place the macro row outwards from the pin gap
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {$die_width / 2.0}]
set gap_lx [expr {$centre_x - $pin_gap_width / 2.0}]
set gap_ux [expr {$centre_x + $pin_gap_width / 2.0}]
set row_top [expr {$core_ly + $macro_height}]
set channels {}

# Place west of the gap, pins west first, since the macro next to the gap backs onto it
set x $gap_lx
set orientation R0
foreach name [lreverse $macro_west_order] {
  set x [expr {$x - $macro_width}]
  place_macro -macro_name [[find_macro $name] getName] -location [list $x $core_ly] -orientation $orientation
  if {$orientation eq "R0"} {
    lappend channels [list [expr {$x - $inner_channel}] $x]
    set x [expr {$x - $inner_channel}]
    set orientation MY
  } else {
    set orientation R0
  }
}
set west_end [expr {[lindex $channels end 1] - $channel_width}]

# Place east of the gap, mirrored
set x $gap_ux
set orientation MY
foreach name $macro_east_order {
  place_macro -macro_name [[find_macro $name] getName] -location [list $x $core_ly] -orientation $orientation
  set x [expr {$x + $macro_width}]
  if {$orientation eq "MY"} {
    lappend channels [list $x [expr {$x + $inner_channel}]]
    set x [expr {$x + $inner_channel}]
    set orientation R0
  } else {
    set orientation MY
  }
}
set east_end [expr {[lindex $channels end 0] + $channel_width}]
if {$west_end < $core_lx || $east_end > $core_ux} {
  error "floorplan: macro row from $west_end to $east_end leaves the core"
}

# Widen the two end channels to the core edge
set channels [lsort -real -index 0 $channels]
lset channels 0 0 $core_lx
lset channels end 1 $core_ux

# Stand the row index north of the channel on the gap's west side, clear of the gap's mouth
foreach channel $channels {
  if {[lindex $channel 1] <= $gap_lx} {
    set index_channel $channel
  }
}
set index_x [expr {([lindex $index_channel 0] + [lindex $index_channel 1] - $macro_width) / 2.0}]
set index_y [expr {$row_top + $row_index_clearance}]

# Face its pins east, towards the index control in the middle third
place_macro -macro_name [$index_macro getName] -location [list $index_x $index_y] -orientation MY
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Cut rows under macros and their halos, and add taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Keep cells out of the channel mouths, softly, so routes can leave the channels
foreach channel $channels {
  set blockage [odb::dbBlockage_create $block \
    [expr {round([lindex $channel 0] * $dbu)}] [expr {round($row_top * $dbu)}] \
    [expr {round([lindex $channel 1] * $dbu)}] [expr {round(($row_top + $mouth_depth) * $dbu)}]]
  $blockage setSoft
}
puts "floorplan: [llength $channels] channels, soft blockages over their mouths"

# Place pins by interface, clocks and test pins in the gap
set_io_pin_constraint -pin_names [get_ports $pins_north] -region top:*
set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:*
set_io_pin_constraint -pin_names [get_ports $pins_east] -region right:*
set_io_pin_constraint -pin_names [get_ports $pins_south] \
  -region bottom:[expr {$gap_lx + 1.0}]-[expr {$gap_ux - 1.0}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# Report and save
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: utilization %.1f%% now, %.1f%% planned after scan, tree and repair" \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}] \
  [expr {100.0 * ($cell_area * $area_allowance + $macro_area) / ($core_width * $core_height)}]]
write_db $build_dir/2_floorplan.odb
