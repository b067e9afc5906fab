# Clock insertion delay and skew

source flow/config.tcl
source flow/kit.tcl
set insertion_limit 350.0
set match_limit 40.0
set skew_limit 80.0
set insertion_clocks {clk_sb clk_rec clk_ed}
set matched_clocks {clk_sb clk_rec}
set failures 0

proc judge {label value limit} {
  global failures
  if {$value <= $limit} {
    puts [format "clock_tree: PASS %-40s %7.1f ps (limit %.0f)" $label $value $limit]
  } else {
    puts [format "clock_tree: FAIL %-40s %7.1f ps (limit %.0f)" $label $value $limit]
    incr failures
  }
}

# Check the inputs: DB, SPEF and CORNER, and optionally SDC
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {SS TT FF}} {
  puts "clock_tree: FAIL, CORNER must be SS, TT or FF"
  exit 1
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/sbuf_func.sdc"}]
foreach name {DB SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "clock_tree: FAIL, missing input $name"
    exit 1
  }
}
if {![file exists $sdc]} {
  puts "clock_tree: FAIL, missing constraints $sdc"
  exit 1
}

# Load the design at one corner
puts "clock_tree: reading $::env(DB) at $corner"
foreach lib [concat [kit_liberty $corner] $macro_libs] {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

# Refuse parasitics that leave loaded nets of this layout out
source scripts/annotation.tcl
if {[catch {unannotated_loaded_drivers} missing]} {
  puts "clock_tree: FAIL, cannot read the annotation of $::env(SPEF): $missing"
  exit 1
}
if {[llength $missing]} {
  puts "clock_tree: FAIL, $::env(SPEF) does not annotate [llength $missing] loaded nets of this layout, [lrange $missing 0 4]"
  exit 1
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate
report_worst_slack -max

# Measure every register's latency, macros apart
# The latency is the late arrival of the register's active edge with the OCV derate removed, so that it compares
# with the tree's nominal insertion delay.
array set latencies {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies($name,register) {}
  set latencies($name,macro) {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell]} continue
    set kind [expr {[string match fakeram* $cell] ? "macro" : "register"}]
    set edge [expr {[regexp {^(DLL|DFFL|SDFL)} $cell] ? "fall" : "rise"}]
    set edge_time [$clock time $edge]
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    set worst ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> source] || $source ne $name} continue
      set latency [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui $edge_time]}]
      if {$worst eq "" || $latency > $worst} {
        set worst $latency
      }
    }
    $paths finish
    if {$worst ne ""} {
      lappend latencies($name,$kind) $worst
    }
  }
}

# Print the table
puts [format "clock_tree: %-9s %-8s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
array set mean {}
array set maximum {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach kind {register macro} {
    set values $latencies($name,$kind)
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock_tree: %-9s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $name $kind [llength $values] \
      $low $average $high [expr {$high - $low}]]
    if {$kind eq "register"} {
      set mean($name) $average
      set maximum($name) $high
      set skew($name) [expr {$high - $low}]
    }
  }
}

# Judge insertion delay and the clk_sb to clk_rec match at SS
if {$corner eq "SS"} {
  foreach name $insertion_clocks {
    if {![info exists maximum($name)]} {
      puts "clock_tree: FAIL $name reaches no register"
      incr failures
      continue
    }
    judge "insertion delay $name at SS" $maximum($name) $insertion_limit
  }
  lassign $matched_clocks first second
  if {[info exists mean($first)] && [info exists mean($second)]} {
    judge "mean insertion $first against $second" [expr {abs($mean($first) - $mean($second))}] $match_limit
  } else {
    puts "clock_tree: FAIL, cannot compare $first with $second"
    incr failures
  }
}

# Judge skew in every domain
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![info exists skew($name)]} {
    puts "clock_tree: FAIL $name reaches no register"
    incr failures
    continue
  }
  judge "skew $name at $corner" $skew($name) $skew_limit
}

if {$failures} {
  puts "clock_tree: FAIL, $failures of the targets missed at $corner"
  exit 1
}
puts "clock_tree: PASS at $corner"
