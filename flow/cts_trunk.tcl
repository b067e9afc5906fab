# sbuf clock tree top level

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Find the leaf drivers below a net, the first cell on each path whose output reaches a register, and the clock
# gates themselves
proc tree_leaves {net upper_name} {
  upvar $upper_name upper
  set leaves {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      set inner 1
      foreach load [net_loads $output] {
        set master [[[$load getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match ICG* $master]} {
          set inner 0
        }
      }
      if {$inner} {
        lappend upper $inst
        lappend leaves {*}[tree_leaves $output upper]
        continue
      }
    }
    lappend leaves $iterm
  }
  return $leaves
}

proc item_box {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc item_span {items} {
  lassign [item_box $items] x0 y0 x1 y1
  return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

# Cut a group into parts of nearly equal count, across its longer side each time
proc split_items {items parts} {
  if {$parts <= 1} {
    return [list $items]
  }
  lassign [item_box $items] x0 y0 x1 y1
  set index [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set first [expr {$parts / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $parts))}]
  return [concat [split_items [lrange $sorted 0 $cut-1] $first] \
    [split_items [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc place_buffer {name x y} {
  global block db dbu trunk_buffer
  set inst [odb::dbInst_create $block [$db findMaster $trunk_buffer] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Drive a group of leaves from a net, through a level of buffers while the group is too wide or has too many
# leaves for one net. Each buffer sits at the point of its part's bounding box nearest its driver, so that no
# path to a leaf turns back on itself.
proc drive_group {net items parent_x parent_y prefix} {
  global trunk_span trunk_fanout trunk_count
  set count [llength $items]
  set span [item_span $items]
  if {$count <= $trunk_fanout && $span <= $trunk_span} {
    foreach item $items {
      [lindex $item 0] connect $net
    }
    return
  }
  if {$count <= $trunk_fanout} {
    set parts 2
  } else {
    set levels [expr {int(ceil(log($count) / log($trunk_fanout) - 1e-9))}]
    set parts [expr {min($trunk_fanout, int(ceil(pow($count, 1.0 / $levels) - 1e-9)))}]
  }
  foreach group [split_items $items $parts] {
    if {[llength $group] == 1} {
      [lindex $group 0 0] connect $net
      continue
    }
    lassign [item_box $group] x0 y0 x1 y1
    set x [expr {min(max($parent_x, $x0), $x1)}]
    set y [expr {min(max($parent_y, $y0), $y1)}]
    set buffer [place_buffer ${prefix}_[incr trunk_count] $x $y]
    [$buffer findITerm A] connect $net
    drive_group [[$buffer findITerm Y] getNet] $group $x $y $prefix
  }
}

# Count the clock cells from a leaf driver down to its deepest register
proc stages_below {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} {
    return 0
  }
  set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  set deepest 0
  if {[$output getNet] ne "NULL"} {
    foreach load [net_loads [$output getNet]] {
      set deepest [expr {max($deepest, [stages_below [$load getInst]])}]
    }
  }
  return [expr {$deepest + 1}]
}

# Find the top of the macro row along the south edge
set macro_row_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < [[$block getCoreArea] yMin] + $dbu} {
    set macro_row_top [expr {max($macro_row_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}

# Replace the upper levels of each clock's tree with a trunk and balanced trees to its leaf drivers
# The builder hung the clock gates in a tree of their own whose branches each drove 15 or more loads across
# half the die. Its register leaf drivers and the gated trees are kept, and every level above them is built
# again here, one tree for each depth of the cells below, so that a deep gated tree is not delayed by the many
# shallow leaves around it.
foreach clock $trunk_clocks {
  set trunk_count 0
  set port_loads [net_loads [[$block findBTerm $clock] getNet]]
  if {[llength $port_loads] != 1 || ![is_tree_buffer [[lindex $port_loads 0] getInst]]} {
    error "cts: $clock drives [llength $port_loads] pins, not one root buffer"
  }
  set root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  set upper {}
  set leaves [tree_leaves $root upper]
  if {![llength $upper]} {
    error "cts: $clock has no tree above its leaf drivers"
  }

  # Sort the leaves by the depth below them, with their locations in um
  set classes {}
  foreach iterm $leaves {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set item [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict lappend classes [stages_below $inst] $item
  }

  # Take out the builder's upper levels
  foreach iterm $leaves {
    $iterm disconnect
  }
  foreach inst $upper {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  # Run the root buffer's net up the pin gap as the trunk, and start one tree for each depth at its mouth
  set port_box [[$block findBTerm $clock] getBBox]
  set top_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set top_y [expr {$macro_row_top + $trunk_rise}]
  set summary {}
  foreach depth [lsort -integer -decreasing [dict keys $classes]] {
    set items [dict get $classes $depth]
    set class_top [place_buffer ${clock}_depth${depth}_top $top_x $top_y]
    [$class_top findITerm A] connect $root
    set before $trunk_count
    drive_group [[$class_top findITerm Y] getNet] $items $top_x $top_y ${clock}_depth${depth}_branch
    lappend summary "[llength $items] leaves $depth deep through [expr {$trunk_count - $before + 1}] buffers"
  }
  # Check that every leaf hangs on the new tree
  foreach iterm $leaves {
    if {[$iterm getNet] eq "NULL"} {
      error "cts: [[$iterm getInst] getName] left without a clock"
    }
  }
  puts [format "cts: %s trunk to %.1f %.1f um, %d builder buffers replaced by %d, %s" $clock $top_x $top_y \
    [llength $upper] [expr {$trunk_count + [dict size $classes]}] [join $summary ", "]]
}
global_connect
