# sbuf ECO: useful skew for the setup endpoints that sizing leaves failing
#
# Run 21's last setup misses were paths of about 30 cells whose capture clock leads their launch by 82 ps, since
# the launching register hangs on a depth-3 branch of the clk_sb tree and the capturing one on a depth-1 branch.
# Each failing endpoint's register gets a clock buffer in front of its clock pin, one a round, as long as the paths
# that it launches keep the setup reserve below and its own inputs the hold reserve, since a hold buffer at an input
# whose setup was just repaired would undo it. Registers with a port in their fan-in or fan-out are left alone, since the port budgets are set from
# the tree's arrival at the port registers.
set skew_cell BUFx2_ASAP7_75t_SL
set skew_reserve 40.0
set skew_hold_reserve 25.0
set skew_rounds 3
set skew_master [[ord::get_db] findMaster $skew_cell]
set skew_count 0

# Put a clock buffer in front of a register's clock pin
proc delay_clock_pin {iterm} {
  global block skew_master skew_count
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $skew_master "skew_eco_$skew_count"]
  set output [odb::dbNet_create $block "skew_eco_net_$skew_count"]
  $output setSigType CLOCK
  incr skew_count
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

# A register with a timed path from an input port into its data pin, or from it to an output port. The scan
# enable, which comes from a port, does not count.
proc port_register {cell} {
  set inputs {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[string match */D [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] && [llength [find_timing_paths -from [all_inputs] -to $inputs -path_delay max]]} {
    return 1
  }
  if {[llength [find_timing_paths -from $cell -to [all_outputs] -path_delay max]]} {
    return 1
  }
  return 0
}

for {set round 0} {$round < $skew_rounds} {incr round} {
  set failing {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend failing [get_property $path endpoint]
  }
  set chosen {}
  set held 0
  foreach pin $failing {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      incr held
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      incr held
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $clock_pin] != 1 || ![llength $outputs]} {
      incr held
      continue
    }
    set launch_slack 1e30
    foreach output $outputs {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack]} {
        set launch_slack [expr {min($launch_slack, $slack)}]
      }
    }
    set hold_slack 1e30
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {$input eq $clock_pin} {
        continue
      }
      set slack [get_property $input slack_min]
      if {[string is double -strict $slack]} {
        set hold_slack [expr {min($hold_slack, $slack)}]
      }
    }
    # The port check searches paths from every input port, about 24 s a register on run 26, so it comes last
    if {$launch_slack < $skew_reserve || $hold_slack < $skew_hold_reserve || [port_register $cell]} {
      incr held
      continue
    }
    lappend chosen [sta::sta_to_db_pin $clock_pin]
  }
  set chosen [lsort -unique $chosen]
  foreach iterm $chosen {
    delay_clock_pin $iterm
  }
  # Time the whole design again before reading the worst slack, whose stored figure can go stale after edits made
  # through the database (run 25 read -5,292.7 ps at a pin with 4,524.8 ps of slack)
  sta::arrivals_invalid
  puts [format "eco: skew round %d, %d failing setup endpoints, %d clock buffers added, %d held back, worst setup %.1f ps" \
    $round [llength $failing] [llength $chosen] $held [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {![llength $chosen]} {
    break
  }
}
puts "eco: $skew_count useful-skew clock buffers"
