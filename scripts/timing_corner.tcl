# Timing targets in one mode at one corner

source scripts/timing_session.tcl

# Run the parts named in PARTS in this session
set timing_parts [dict create]
set parts [expr {[info exists ::env(PARTS)] ? $::env(PARTS) : ""}]
if {![llength $parts]} {
  puts "timing: FAIL, PARTS names no script"
  exit 1
}
foreach part $parts {
  if {$part ni {hold_report clock_tree cell_mix}} {
    puts "timing: FAIL, unknown part $part"
    exit 1
  }
  puts "timing: running $part in $timing_mode at $timing_corner"
  if {[catch {source scripts/$part.tcl} message]} {
    puts "timing: FAIL, $part stopped: $message"
    dict set timing_parts $part 1
  }
  if {![dict exists $timing_parts $part]} {
    puts "timing: FAIL, $part gave no verdict"
    dict set timing_parts $part 1
  }
}

# Give one exit status for the session
set failed {}
dict for {part failures} $timing_parts {
  if {$failures} {
    lappend failed $part
  }
}
if {[llength $failed]} {
  puts "timing: FAIL in $failed"
  exit 1
}
puts "timing: PASS"
