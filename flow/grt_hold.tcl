# sbuf global routing: hold buffers on the global routes
#
# A BUFx2 RVT per round in front of the pin nearest each failing endpoint on its worst hold path whose setup slack
# covers it, as flow/eco.tcl places them on the routed wires. The buffers go in together and the global router
# routes their nets once a round, since with the resizer's hold repair each buffer routed the grid again. The
# margin stands for what the detailed routes add to hold: run 28 read -49.22 ps on the global routes and -61.0 ps
# on the extracted detailed routes.
set grt_hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set grt_hold_margin 12.0
set grt_hold_setup_reserve 30.0
set grt_hold_rounds 6
set grt_hold_count 0
set block [ord::get_db_block]

proc grt_delay_pin {iterm} {
  global block grt_hold_master grt_hold_count
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $grt_hold_master "hold_grt_$grt_hold_count"]
  set output [odb::dbNet_create $block "hold_grt_net_$grt_hold_count"]
  incr grt_hold_count
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
}

for {set round 0} {$round < $grt_hold_rounds} {incr round} {
  estimate_parasitics -global_routing

  # Read every path's pins before the first slack query, since the query frees the paths
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $grt_hold_margin] {
    if {[sta::sta_to_db_pin [get_property $path endpoint]] in {NULL {}}} {
      continue
    }
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    lappend ends $pins
  }

  # Pick the pin nearest the endpoint whose setup slack covers a buffer
  set chosen [dict create]
  set held 0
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
      if {![string is double -strict $setup] || $setup >= $grt_hold_setup_reserve} {
        set picked $iterm
        break
      }
    }
    if {$picked eq ""} {
      incr held
    } else {
      dict set chosen $picked 1
    }
  }
  puts "grt: hold round $round, [llength $ends] endpoints within $grt_hold_margin ps, [dict size $chosen] buffers, $held held back by setup"
  if {![dict size $chosen]} {
    break
  }

  # Insert, legalise and route the round's buffers
  global_route -start_incremental
  foreach iterm [dict keys $chosen] {
    grt_delay_pin $iterm
  }
  detailed_placement
  global_route -end_incremental -congestion_iterations $route_iterations -congestion_report_file $reports/congestion_hold.rpt {*}$route_options
}
estimate_parasitics -global_routing
puts "grt: $grt_hold_count hold buffers on the global routes"
