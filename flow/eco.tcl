# sbuf timing ECO on the routed design

set checkpoint 7_route.odb
set ::clock_tree_built 1
source flow/load.tcl
source flow/config_route.tcl
set reports $build_dir/reports
file mkdir $reports

# The routed wires' parasitics come from the extraction stage, which runs in a process of its own (see
# flow/extract.tcl), so that this session keeps the router's wires as they are.
# Time both corners with the extracted wires. The repair runs without the incremental global router, since with
# it each hold buffer routed the grid again and the resizer could not rebuild a routed net from its global route
# (RSZ-0074 in run 09).
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_route.spef
}
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "eco: routed worst setup slack %.1f ps, hold slack %.1f ps" [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack]]
# The worst routed paths, for the record
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout}

# Keep the routed database as it is when nothing fails. An empty list of nets tells the routing step to keep it
# too.
if {$setup_slack >= 0 && $hold_slack >= 0} {
  file copy -force $build_dir/7_route.odb $build_dir/8_1_eco_grt.odb
  set out [open $build_dir/8_1_eco_nets.txt w]
  close $out
  puts "eco: no violation, 7_route.odb kept"
  exit
}

# Remember where every cell stands and what it is, to find the nets that the repair touches
remove_fillers
set block [ord::get_db_block]
# A cell's master without its threshold flavour. The kit's R, L and SL flavours of a cell differ only in their
# implant layers, so a threshold swap keeps the cell's wires.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {}]
}
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [footprint [$inst getMaster]]]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [llength [$net getITerms]]
}

# Repair setup by sizing and threshold swaps only, so that the routed nets keep their pins. The global router
# starts from the stage's guides to note the nets that each edit touches.
source flow/route_layers.tcl
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence "vt_swap,sizeup,swap" {*}$setup_repair_options
report_worst_slack -max

# Give the setup endpoints that sizing leaves failing a later clock where the paths they launch have room
# (see flow/eco_skew.tcl)
source flow/eco_skew.tcl

# Delay a failing hold endpoint by one buffer in front of its pin
proc delay_pin {iterm} {
  global block hold_master hold_count
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set buffer [odb::dbInst_create $block $hold_master "hold_eco_$hold_count"]
  set output [odb::dbNet_create $block "hold_eco_net_$hold_count"]
  incr hold_count
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
}

# Repair hold on the extracted wires by adding a buffer per round on each failing endpoint's worst hold path, in
# front of the pin nearest the endpoint whose setup slack covers one more: the endpoint's own pin where it can,
# else an input further back, which delays the short path alone. With the endpoint's pin only, run 28's ECO stage
# held back 31 pins and left hold at -11.11 ps. The resizer's hold repair is not used here: on global-route
# estimates it routes the grid again for each buffer and had not finished in 30 minutes.
set hold_cell BUFx2_ASAP7_75t_R
set hold_margin 5.0
set hold_setup_reserve 30.0
set hold_rounds 12
set hold_master [[ord::get_db] findMaster $hold_cell]
set hold_count 0
for {set round 0} {$round < $hold_rounds} {incr round} {
  # Read every path's pins before the first slack query, since the query frees the paths
  set ends {}
  set ports 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set end [get_property $path endpoint]
    if {[sta::sta_to_db_pin $end] in {NULL {}}} {
      incr ports
      continue
    }
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    lappend ends $pins
  }

  set chosen [dict create]
  set held 0
  set back 0
  foreach pins $ends {
    set picked ""
    foreach pin [lreverse [lrange $pins 1 end]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm in {NULL {}} || [$iterm getNet] in {NULL {}} || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup >= $hold_setup_reserve} {
        set picked $iterm
        break
      }
    }
    if {$picked eq ""} {
      incr held
      continue
    }
    if {$picked ne [sta::sta_to_db_pin [lindex $pins end]]} {
      incr back
    }
    dict set chosen $picked 1
  }

  # Edit only after the last query, since an edit updates the timing graph
  foreach iterm [dict keys $chosen] {
    delay_pin $iterm
  }
  puts "eco: hold round $round, [dict size $chosen] buffers added ($back further back on their path), $held pins held back by setup, $ports ports left"
  if {![dict size $chosen]} {
    break
  }
}
puts "eco: $hold_count hold buffers"
# Time the whole design again before reading the worst slack (see flow/eco_skew.tcl)
sta::arrivals_invalid
report_worst_slack -max
report_worst_slack -min

# Repair slew and capacitance on the extracted wires by sizing up drivers (see flow/eco_electrical.tcl)
set split_prefix split_eco
source flow/eco_electrical.tcl
sta::arrivals_invalid
report_worst_slack -max
report_worst_slack -min
detailed_placement

# Drop the old wires of every net on a new, moved or resized cell or with other pins, since the router keeps
# the wires it finds
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [footprint [$inst getMaster]]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists pins_before($name)] || $pins_before($name) != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# Route globally the nets that the edits touched. The routes read back from the guides leave little room, and in
# run 10 the reroute was still in its congestion iterations after 42 minutes, so it takes a few and leaves what
# overflow remains to the detailed router.
global_route -end_incremental -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion_eco.rpt

# Hand the edited database and the list of touched nets to the routing step, which runs in a process of its own:
# with the timing data and the extracted wires loaded here, run 10's detailed router was killed at 47.8 GB.
set out [open $build_dir/8_1_eco_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
write_db $build_dir/8_1_eco_grt.odb
