# Hold report for one mode and corner

source flow/config.tcl
source flow/kit.tcl

# Check the inputs: DB, SPEF, MODE and CORNER, and optionally SDC
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
  puts "hold_report: FAIL, MODE must be func or shift and CORNER SS, TT or FF"
  exit 1
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/sbuf_$mode.sdc"}]
foreach name {DB SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "hold_report: FAIL, missing input $name"
    exit 1
  }
}
if {![file exists $sdc]} {
  puts "hold_report: FAIL, missing constraints $sdc"
  exit 1
}

# Load the design at one corner
puts "hold_report: reading $::env(DB) in $mode at $corner"
foreach lib [concat [kit_liberty $corner] $macro_libs] {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

# Refuse parasitics that leave loaded nets of this layout out
source scripts/annotation.tcl
if {[catch {unannotated_loaded_drivers} missing]} {
  puts "hold_report: FAIL, cannot read the annotation of $::env(SPEF): $missing"
  exit 1
}
if {[llength $missing]} {
  puts "hold_report: FAIL, $::env(SPEF) does not annotate [llength $missing] loaded nets of this layout, [lrange $missing 0 4]"
  exit 1
}

# Read the mode's constraints with the tree built, as sign-off reads them
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Summarize hold, and setup beside it
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set hold_count [sta::endpoint_violation_count min]
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "hold_report: %-5s %-2s hold worst %8.1f ps, total %10.1f ps, %d endpoints below zero, setup worst %8.1f ps" \
  $mode $corner $hold_worst $hold_total $hold_count $setup_worst]

# List the worst hold path of each group
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -sort_by_slack -format full_clock_expanded
