# sbuf clock tree build

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Move each lockup latch beside the flop that feeds it, through any buffers on the way
# The scan stage puts a latch on the next flop of its chain, which can be across the die from the domain whose clock
# the latch takes. There it became the latest sink of its clock, up to 140 ps behind the rest.
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]]} {
    continue
  }
  set feed [driver_of [[$latch findITerm D] getNet]]
  while {$feed ne "" && [string match BUF* [[[$feed getInst] getMaster] getName]]} {
    set feed [driver_of [[[$feed getInst] findITerm A] getNet]]
  }
  if {$feed ne ""} {
    $latch setLocation {*}[[$feed getInst] getLocation]
  }
}

# Take the SRAM clock pins off their nets, so the builder makes no separate macro tree
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $inst [$iterm getNet]
    $iterm disconnect
  }
}

# Estimate clock wires with the kit's M5 figures, a third of the resistance of its default clock wire
set_wire_rc -clock -layer M5

# Build the trees
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_options -repair_clock_nets

# Set each leaf buffer of the trees at the centre of the registers that it drives
# The builder sets a buffer at a branch point of its own topology. Where an engine's window registers lie on both
# sides of a bank pair, those points fall inside the macros, and legalizing put the leaf buffers of engine 3's
# window gates in a column at bank 7's edge, up to 50 um from their registers: on run 21's route those leaf nets
# reached 221 ps of clock slew at TT (limit 60), and the late capture clocks left hold misses in the windows. A
# leaf buffer drives no other buffer of the tree. Moving it puts the long wire on its input net, whose loads
# are buffer inputs, and detailed placement legalizes it below.
proc inside_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set leaf_moved 0
set leaf_in_macro 0
set leaf_far_most 0.0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || $output eq ""} {
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    if {[string match clkbuf_* [$load getName]]} {
      set leaf 0
      break
    }
    set box [$load getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf || ![llength $xs]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[inside_macro $x $y]} {
    incr leaf_in_macro
  }
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set offset [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
  if {$offset > $leaf_buffer_offset} {
    set leaf_far_most [expr {max($leaf_far_most, $offset)}]
    $inst setLocation [expr {$cx - ($x - [$box xMin])}] [expr {$cy - ($y - [$box yMin])}]
    incr leaf_moved
  }
}
puts [format "cts: %d leaf buffers inside a macro, %d set at their registers' centre, up to %.1f um away" \
  $leaf_in_macro $leaf_moved $leaf_far_most]

# Drive each clock from a root buffer just above its port
# The port's modelled driver is a BUFx4, which took 60 to 80 ps at SS to drive the trunk on its own.
foreach clock {clk_sb clk_rec clk_ed clk_ring} {
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + $root_buffer_rise}]]
  insert_buffer -buffer_cell $cts_root_buffer -net $clock -location $location -buffer_name ${clock}_root -net_name ${clock}_root_net
}

# Take out the builder's delay buffers
# The builder pads whole branches to its own estimate of the latest one, which left the padded branches up to 30 ps
# after every unpadded one. Each buffer's loads go back on its input net, and the branches are padded again below.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "cts: removed $removed delay buffers of the builder"

# Build the top levels again
source flow/cts_trunk.tcl
