# Timing session on the routed database

source flow/config.tcl
source flow/kit.tcl

# Report a script's verdict, or leave it to the corner's session
proc timing_verdict {script failures} {
  if {[info exists ::timing_parts]} {
    dict set ::timing_parts $script $failures
    return
  }
  exit [expr {$failures ? 1 : 0}]
}

# Check the inputs: DB, SPEF, MODE and CORNER, and optionally SDC
if {![info exists timing_script]} {
  set timing_script timing
}
if {![info exists timing_mode]} {
  set timing_mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
}
set timing_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$timing_mode ni {func shift} || $timing_corner ni {SS TT FF}} {
  puts "$timing_script: FAIL, MODE must be func or shift and CORNER SS, TT or FF"
  exit 1
}
set timing_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/sbuf_$timing_mode.sdc"}]
foreach name {DB SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "$timing_script: FAIL, missing input $name"
    exit 1
  }
}
if {![file exists $timing_sdc]} {
  puts "$timing_script: FAIL, missing constraints $timing_sdc"
  exit 1
}
puts "$timing_script: reading $::env(DB) with $::env(SPEF) in $timing_mode at $timing_corner"

# Give the clock gates an unconditional clock arc
# The kit's ICG cells make the CLK to GCLK arc conditional on (ENA + !ENA * SE). OpenSTA disables that arc once
# scan_en is held at 1 by case analysis, so in shift every gated register would lose its clock, although the gate
# is open then. The copy drops the condition and stays in a temporary folder, never in the repository.
set view_dir [exec mktemp -d]
set libraries {}
foreach lib [concat [kit_liberty $timing_corner] $macro_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set source [open $lib]
    set text [read $source]
    close $source
    set changed [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text "" text]
    if {!$changed} {
      puts "$timing_script: FAIL, no conditional clock-gate arc in $lib"
      exit 1
    }
    set lib $view_dir/[file tail $lib]
    set copy [open $lib w]
    puts -nonewline $copy $text
    close $copy
  }
  lappend libraries $lib
}

# Load the design at one corner
foreach lib $libraries {
  read_liberty $lib
}
file delete -force $view_dir
read_db $::env(DB)
read_spef $::env(SPEF)

# Refuse parasitics that leave loaded nets of this layout out
source scripts/annotation.tcl
if {[catch {unannotated_loaded_drivers} missing]} {
  puts "$timing_script: FAIL, cannot read the annotation of $::env(SPEF): $missing"
  exit 1
}
if {[llength $missing]} {
  puts "$timing_script: FAIL, $::env(SPEF) does not annotate this layout: [llength $missing] loaded nets without parasitics, [lrange $missing 0 4]"
  exit 1
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $timing_sdc

# Read the parasitics again
# The constraints set the port loads after the first read, and the reduced nets that the port budgets timed keep
# the old loads until the SPEF is read again.
read_spef $::env(SPEF)

# Time every check that sign-off times, on propagated clocks
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set timing_loaded 1
