# Clock insertion delay and skew

if {![info exists timing_loaded]} {
  set timing_script clock_tree
  set timing_mode func
  source scripts/timing_session.tcl
}
if {$timing_mode ne "func"} {
  puts "clock_tree: FAIL, the tree is measured in func, not in $timing_mode"
  timing_verdict clock_tree 1
  return
}
set insertion_limit 350.0
set match_limit 40.0
set skew_limit 80.0
set leaf_sink_limit 100
set insertion_clocks {clk_sb clk_rec clk_ed}
set matched_clocks {clk_sb clk_rec}
set tree_failures 0

proc judge {label value limit} {
  global tree_failures
  if {$value <= $limit} {
    puts [format "clock_tree: PASS %-54s %7.1f ps (limit %.0f)" $label $value $limit]
  } else {
    puts [format "clock_tree: FAIL %-54s %7.1f ps (limit %.0f)" $label $value $limit]
    incr tree_failures
  }
}

# Measure the latency of every register and SRAM clock pin
# The latency is taken midway between the early and late arrival of the pin's active edge, with the derates of
# the constraints, as sign-off takes it for its port budgets. Clock gates are no sinks.
array set latencies {}
set leaf_sinks [dict create]
set leaf_nets [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies($name,register) {}
  set latencies($name,sram) {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell]} continue
    set kind [expr {[string match fakeram* $cell] ? "sram" : "register"}]
    set edge [expr {[regexp {^(DLL|DFFL|SDFL)} $cell] ? "fall" : "rise"}]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      puts "clock_tree: FAIL, no $edge arrival of $name at [get_full_name $pin]"
      incr tree_failures
      continue
    }
    lappend latencies($name,$kind) [expr {($early + $late) / 2.0 - [sta::time_sta_ui [$clock time $edge]]}]
    set net [get_nets -of_objects $pin]
    dict incr leaf_sinks [get_full_name $net]
    dict set leaf_nets [get_full_name $net] $net
  }
}

# Refuse a database without a built tree
# Every clock port drives a root buffer, and the tree's leaf clusters hold at most 40 sinks, so a clock pin on a
# port's net or a net with far more clock pins is an unbuilt clock.
dict for {net_name net} $leaf_nets {
  if {[llength [get_ports -quiet -of_objects $net]]} {
    puts "clock_tree: FAIL, no built tree: port net $net_name drives [dict get $leaf_sinks $net_name] clock pins"
    incr tree_failures
  }
}
set widest_leaf 0
dict for {net count} $leaf_sinks {
  if {$count > $widest_leaf} {
    set widest_leaf $count
    set widest_net $net
  }
}
if {$widest_leaf > $leaf_sink_limit} {
  puts "clock_tree: FAIL, no built tree: net $widest_net drives $widest_leaf clock pins (limit $leaf_sink_limit)"
  incr tree_failures
} else {
  puts "clock_tree: $timing_corner widest leaf net $widest_net, $widest_leaf clock pins"
}

# Print the table
puts [format "clock_tree: %-2s %-9s %-9s %6s %8s %8s %8s %8s" corner clock sinks count least mean most skew]
array set mean {}
array set most {}
array set skew {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach kind {register sram both} {
    set values [expr {$kind eq "both" ? [concat $latencies($name,register) $latencies($name,sram)] : $latencies($name,$kind)}]
    if {![llength $values]} continue
    if {$kind eq "both" && ![llength $latencies($name,sram)]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock_tree: %-2s %-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $timing_corner $name $kind [llength $values] \
      $low $average $high [expr {$high - $low}]]
    if {$kind eq "register"} {
      set mean($name) $average
      set most($name) $high
      set skew($name) [expr {$high - $low}]
    }
  }
}

# Compare the means of clk_sb and clk_rec
lassign $matched_clocks first second
if {[info exists mean($first)] && [info exists mean($second)]} {
  set difference [expr {$mean($first) - $mean($second)}]
  puts [format "clock_tree: %-2s mean %s less mean %s %7.1f ps, register pins" $timing_corner $first $second $difference]
} else {
  puts "clock_tree: FAIL, cannot compare $first with $second at $timing_corner"
  incr tree_failures
}

# Measure the register pins again without derates, for reference
# The early arrival falls more than 5% below the arrival without derates, so the midway figure reads up to 8 ps
# less. This runs last, because it leaves the session without derates.
unset_timing_derate
foreach clock [all_clocks] {
  set name [get_name $clock]
  set values {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
    set edge [expr {[regexp {^(DLL|DFFL|SDFL)} $cell] ? "fall" : "rise"}]
    lappend values [expr {[get_property $pin arrival_max_$edge] - [sta::time_sta_ui [$clock time $edge]]}]
  }
  if {![llength $values]} continue
  set nominal($name) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock_tree: %-2s without derates %-9s register mean %8.1f most %8.1f" $timing_corner $name \
    $nominal($name) [tcl::mathfunc::max {*}$values]]
}
if {[info exists nominal($first)] && [info exists nominal($second)]} {
  puts [format "clock_tree: %-2s without derates mean %s less mean %s %7.1f ps" $timing_corner $first $second \
    [expr {$nominal($first) - $nominal($second)}]]
}

# Judge insertion delay and the match at SS
if {$timing_corner eq "SS"} {
  foreach name $insertion_clocks {
    if {![info exists most($name)]} {
      puts "clock_tree: FAIL $name reaches no register"
      incr tree_failures
      continue
    }
    judge "insertion delay $name at SS (register pins)" $most($name) $insertion_limit
  }
  if {[info exists difference]} {
    judge "mean insertion $first against $second (register pins)" [expr {abs($difference)}] $match_limit
  }
}

# Judge skew in every domain on the register pins
# The SRAM clock pins lead their input registers by design, so the skew with them is printed above but not judged.
foreach name {clk_sb clk_rec clk_ed clk_ring} {
  if {![info exists skew($name)]} {
    puts "clock_tree: FAIL $name reaches no register"
    incr tree_failures
    continue
  }
  judge "skew $name at $timing_corner (register pins)" $skew($name) $skew_limit
}

if {$tree_failures} {
  puts "clock_tree: FAIL, $tree_failures of the targets missed at $timing_corner"
} else {
  puts "clock_tree: PASS at $timing_corner"
}
timing_verdict clock_tree $tree_failures
