# sbuf scan insertion

set checkpoint 4_place.odb
source flow/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the net's driving pin, or its port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock net back through gates and buffers to its port
proc clock_domain {net} {
  global domain_of_net
  set name [$net getName]
  if {[info exists domain_of_net($name)]} {
    return $domain_of_net($name)
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    set domain [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "none"}]
  } else {
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        set input [$iterm getNet]
        break
      }
    }
    set domain [expr {$input eq "" ? "none" : [clock_domain $input]}]
  }
  set domain_of_net($name) $domain
  return $domain
}

# Remove a driver that no longer drives anything, the ties behind it and the nets left empty
proc remove_if_unused {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return
    }
    lappend nets $net
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    set iterms [$net getITerms]
    if {[llength $iterms] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } elseif {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0 && [[lindex $iterms 0] isOutputSignal]} {
      remove_if_unused [[lindex $iterms 0] getInst]
    }
  }
}

# Drive the pins from the net through a tree of buffers, each at the centre of a group of nearby pins
proc buffer_tree {net pins} {
  global block db tree_buffer tree_leaf tree_fanout tree_count
  if {[llength $pins] <= $tree_leaf} {
    foreach pin $pins {
      [lindex $pin 2] connect $net
    }
    return
  }

  # Cut the pins into columns by x, then each column into groups by y
  set groups [expr {min($tree_fanout, ([llength $pins] + $tree_leaf - 1) / $tree_leaf)}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set rows [expr {int(ceil(double($groups) / $columns))}]
  set by_x [lsort -integer -index 0 $pins]
  set per_column [expr {([llength $by_x] + $columns - 1) / $columns}]
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lsort -integer -index 1 [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    set per_row [expr {([llength $slice] + $rows - 1) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      set group [lrange $slice [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
      if {![llength $group]} {
        continue
      }
      set x 0
      set y 0
      foreach pin $group {
        incr x [lindex $pin 0]
        incr y [lindex $pin 1]
      }
      set buffer [odb::dbInst_create $block [$db findMaster $tree_buffer] "scan_enable_buffer_$tree_count"]
      set output [odb::dbNet_create $block "scan_enable_$tree_count"]
      incr tree_count
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      buffer_tree $output $group
    }
  }
}

# Collect the flops that have a scan twin
array set twin_of {}
foreach {plain scan} $scan_flop_map {
  set twin_of($plain) $scan
}
set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(.*)$} $master -> base vt]} {
    continue
  }
  if {[info exists twin_of($base)]} {
    lappend flops [list $inst $twin_of($base)_ASAP7_75t_$vt]
  } elseif {[string match DFF* $base]} {
    incr kept
  }
}
puts "scan: [llength $flops] flops to swap, $kept flops without a scan twin stay"

# Swap each flop for its scan twin in place, keeping its name and nets
set scan_flops {}
foreach entry $flops {
  lassign $entry inst twin
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  $scan setLocation {*}$location
  $scan setOrient $orient
  $scan setPlacementStatus PLACED
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  lappend scan_flops $scan
}

# Order flops by domain, then along rows of bands in a serpentine
set band_height 5.0
set domain_rank {clk_sb 0 clk_rec 1 clk_ed 2 clk_ring 3}
set keyed {}
foreach inst $scan_flops {
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  set rank [expr {[dict exists $domain_rank $domain] ? [dict get $domain_rank $domain] : 4}]
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($band_height * $dbu))}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $rank $band $along $inst $domain]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]

# Cut the order into balanced chains
set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}

# Keep a synchronizer's first stage off the end of each clock's run in a chain, where the chain's end or a lockup
# latch would follow it, since it may feed only its second stage and a flop's SI pin: the last flop of the run
# that is no first stage moves to the run's end. The tree stage's restitch keeps each run's last flop.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set first 0
  while {$first < [llength $members]} {
    set domain [lindex $members $first 4]
    set end $first
    while {$end + 1 < [llength $members] && [lindex $members [expr {$end + 1}] 4] eq $domain} {
      incr end
    }
    for {set k $end} {$k > $first} {incr k -1} {
      if {![string match $sync_first_stage [[lindex $members $k 3] getName]]} {
        break
      }
    }
    if {$k != $end && ![string match $sync_first_stage [[lindex $members $k 3] getName]]} {
      set moved [lindex $members $k]
      set members [linsert [lreplace $members $k $k] $end $moved]
    }
    set first [expr {$end + 1}]
  }
  lset chains $chain $members
}

# Take the scan enable from the output of the port's input buffer
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

# Remove the buffers that repair strung behind it, since they chain the clock gates' enables hundreds of
# picoseconds from the port. The tree built below serves those pins instead.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    foreach load [$output getITerms] {
      if {![$load isOutputSignal]} {
        $load disconnect
        $load connect $scan_enable
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set again 1
    break
  }
}
puts "scan: $removed buffers removed behind the scan enable's port buffer"

# Place a buffer beside a port, inside the core, since a port that meets logic directly takes its load from
# outside the block (20 scan ports in run 10)
proc port_buffer {bterm name} {
  global block db primary_vt
  set master [$db findMaster BUFx2_ASAP7_75t_$primary_vt]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Return the net that a chain starts from: the output of scan_in's port buffer, added here when the port has none
proc scan_in_buffered {chain} {
  global block
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set buffer [port_buffer $bterm "scan_in_buf_$chain"]
  set output [odb::dbNet_create $block "scan_in_buf_${chain}_y"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

# Stitch each chain from scan_in to scan_out, with a lockup latch at each change of clock
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position instance clock kind"
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set previous [scan_in_buffered $chain]
  set previous_domain ""
  set previous_clock ""
  set position 0
  foreach member $members {
    lassign $member rank band along inst domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block [$db findMaster ${lockup_cell}_ASAP7_75t_$primary_vt] "scan_lockup_${chain}_$position"]
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm Q] connect $previous
      puts $chain_file "$chain $position [$latch getName] $previous_domain lockup"
      incr position
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
    set previous_domain $domain
    set previous_clock [[$inst findITerm CLK] getNet]
    puts $chain_file "$chain $position [$inst getName] $domain flop"
    incr position
  }

  # Gate scan_out with scan_en in place of the RTL's constant, so it stays low in functional mode
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tie [driver_of $out_net]
  if {$tie ne ""} {
    set tie_inst [$tie getInst]
    $tie disconnect
    remove_if_unused $tie_inst
  }
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_$primary_vt] "scan_out_gate_$chain"]
  $gate setLocation {*}[$inst getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  [$gate findITerm Y] connect $gated
  set buffer [port_buffer [$block findBTerm "scan_out\[$chain\]"] "scan_out_buf_$chain"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $out_net
  puts "scan: chain $chain has [llength $members] flops, ends on [$inst getName]"
}
close $chain_file
puts "scan: $total flops in $scan_chains chains, $lockups lockup latches, [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] scan_*_buf_*]] scan port buffers"

# Rebuild the scan enable as a tree, since slew repair strings its thousands of loads into one long chain
set tree_buffer BUFx8_ASAP7_75t_$primary_vt
set tree_leaf 24
set tree_fanout 16
set tree_count 0
set enable_pins {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend enable_pins [list $x $y $iterm]
  $iterm disconnect
}
buffer_tree $scan_enable $enable_pins
puts "scan: scan enable drives [llength $enable_pins] pins through $tree_count buffers"
global_connect

# Stop on any cell whose supply pins are left unconnected
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "scan: $floating supply pins are unconnected"
}

# Buffer the scan enable and legalize the larger flops
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
report_design_area
write_db $build_dir/5_scan.odb

# Report placed slack per clock at the slow corner
estimate_parasitics -placement
set report [open $build_dir/5_scan_timing.rpt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst 0.0
  set total_negative 0.0
  set violators 0
  foreach path [find_timing_paths -path_group $name -corner SS -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total_negative [expr {$total_negative + $slack}]
    incr violators
  }
  set line [format "scan: placed SS %-8s WNS %8.1f ps  TNS %10.1f ps  %d endpoints failing" $name $worst $total_negative $violators]
  puts $line
  puts $report $line
}

close $report

# Report the unpack engine's position loop
set loop_cells [get_cells -quiet $loop_from]
if {[llength $loop_cells]} {
  report_checks -from $loop_cells -to $loop_cells -corner SS -format full_clock_expanded -digits 1 >> $build_dir/5_scan_timing.rpt
  report_checks -from $loop_cells -to $loop_cells -corner SS -digits 1
} else {
  puts "scan: no register matches $loop_from, so the loop path is not reported"
}
