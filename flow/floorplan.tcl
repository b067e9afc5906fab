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

# Buffer each bank read pin at the top of its channel. Left to the placer, the read crossbar's first-level gates
# sat together at the bottom of the three middle channels (runs 24 to 26), where the read pins pulled them, and
# since the macros block M1 to M4, a read net that changed channel crossed the macro row on M6 or ran along its
# top: on run 26's routes the read nets ran 1.71 times their half perimeter, and the worst cost 401 ps at SS
# from the macro's weak read driver. Standing the first level in its own channel instead (run 27) sends five
# readers' 640 outputs a channel across the macro row to the second level: 24% more wire at placement and a
# global route over capacity along the whole row. Each read pin therefore drives one buffer, standing at the top
# of the channel that the pin faces, so that the macro drives only a net up its own channel and a standard cell
# drives the rest. With the buffers there, run 28's placer stood the crossbar above the middle of the row and in
# the pin gap and the channel of banks 5 and 6, whose nets reach the buffers over the row's top. The buffers stay
# fixed through global placement (place.tcl frees them for legalising and repair).
source flow/read_level.tcl
set banks [read_level_banks $block]
if {[llength $banks] != 8} {
  error "floorplan: expected 8 bank macros, found [llength $banks]"
}
set read_buffer_master [[ord::get_db] findMaster $read_buffer_cell]
if {$read_buffer_master eq "NULL" || $read_buffer_master eq ""} {
  error "floorplan: no master $read_buffer_cell"
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_pitch [expr {round($row_height * $dbu)}]
set site_pitch [expr {round($site_width * $dbu)}]
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Insert the buffers, by channel
set by_channel {}
foreach macro $banks {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set pin_x [expr {double([$box xMin]) / $dbu}]
  } else {
    set pin_x [expr {double([$box xMax]) / $dbu}]
  }
  set facing {}
  foreach channel $channels {
    if {abs([lindex $channel 1] - $pin_x) < 0.01 || abs([lindex $channel 0] - $pin_x) < 0.01} {
      set facing $channel
    }
  }
  if {$facing eq ""} {
    error "floorplan: no channel faces the read pins of [$macro getName]"
  }
  set bank [lindex [regexp -inline {g_bank\\?\[(\d+)\\?\]} [$macro getName]] 1]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match rd_out* $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      error "floorplan: [$macro getName] $pin drives no net"
    }
    set bit [lindex [regexp -inline {\[(\d+)\]} $pin] 1]
    set buffer [odb::dbInst_create $block $read_buffer_master "read_buffer_${bank}_$bit"]
    set short [odb::dbNet_create $block "read_pin_${bank}_$bit"]
    $iterm disconnect
    $iterm connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm Y] connect $net
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0}]
    dict lappend by_channel $facing [list $buffer $pin_y]
  }
}

# Stand each channel's buffers in its top rows, spread over its width, the highest pin's buffer highest, so that
# the pins' nets run up the channel side by side
set top_row [expr {int(floor(($row_top - $macro_halo - $core_ly) / $row_height)) - 1}]
set placed_count 0
dict for {channel buffers} $by_channel {
  set lx [expr {round(([lindex $channel 0] + $macro_halo + 0.5) / $site_width) * $site_pitch}]
  set ux [expr {round(([lindex $channel 1] - $macro_halo - 0.5) / $site_width) * $site_pitch}]
  set width [$read_buffer_master getWidth]
  set columns [expr {int(($ux - $lx) / round($read_buffer_pitch * $dbu))}]
  set stride [expr {(($ux - $lx) / $site_pitch / $columns) * $site_pitch}]
  set row $top_row
  set slot 0
  foreach entry [lsort -real -decreasing -index 1 $buffers] {
    set inst [lindex $entry 0]
    set done 0
    while {!$done} {
      if {$slot >= $columns} {
        set slot 0
        incr row -1
      }
      if {$row < 0} {
        error "floorplan: no room for the read buffers in the channel at [lindex $channel 0] um"
      }
      set y [expr {round($core_ly * $dbu) + $row * $row_pitch}]
      set x [expr {$lx + $slot * $stride + (($stride - $width) / 2 / $site_pitch) * $site_pitch}]
      incr slot
      if {![dict exists $row_orient $y]} {
        continue
      }
      set clear 1
      if {[dict exists $taps $y]} {
        foreach tap [dict get $taps $y] {
          if {$x < [lindex $tap 1] && $x + $width > [lindex $tap 0]} {
            set clear 0
          }
        }
      }
      if {$clear} {
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set done 1
      }
    }
    incr placed_count
  }
  puts [format "floorplan: %d read buffers in the channel at %.1f to %.1f um, %d columns %.2f um apart, down to row %d" \
    [llength $buffers] [lindex $channel 0] [lindex $channel 1] $columns [expr {double($stride) / $dbu}] $row]
}
puts "floorplan: $placed_count read buffers fixed for global placement"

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
