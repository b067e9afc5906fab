# sbuf timing model for one mode and corner

source flow/config.tcl
source flow/kit.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set final_db $build_dir/sbuf_final.odb
set spef $::env(SPEF)
set sdc $::env(SDC)
set model $::env(LIB)
set work [file dirname $model]/work/${mode}_$corner
file mkdir $work
puts "views_liberty: $mode at $corner from $final_db, $spef and $sdc"

# Drop the enable condition from each clock gate's clock arc in a copy of the kit's flop views. OpenSTA stops
# every clock edge at a gate whose SE is held at 1, which in shift leaves the registers behind the gates unclocked.
foreach lib [concat [kit_liberty $corner] $macro_libs] {
  if {[string match *_SEQ_* $lib]} {
    set file [open $lib]
    set text [read $file]
    close $file
    set gates [regexp -all {\n\s*cell \(ICG} $text]
    set conditions [regsub -all {(timing_type : combinational_(?:rise|fall);\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
      $text {\1} text]
    if {$gates == 0 || $conditions != $gates} {
      puts "views_liberty: FAIL, $conditions clock-arc conditions in $gates clock gates of $lib"
      exit 1
    }
    set lib $work/[file tail $lib]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $lib
}

# Load the layout with this corner's parasitics
read_db $final_db
read_spef $spef
source scripts/annotation.tcl
if {[catch {unannotated_loaded_drivers} missing]} {
  puts "views_liberty: FAIL, cannot read the annotation of $spef: $missing"
  exit 1
}
if {[llength $missing]} {
  puts "views_liberty: FAIL, $spef does not annotate [llength $missing] loaded nets, [lrange $missing 0 4]"
  exit 1
}

# Read the mode's constraints with the tree built, as sign-off reads them
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts [format "views_liberty: %s %s setup worst %.1f ps, hold worst %.1f ps" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the model
write_timing_model -library_name sbuf_${mode}_$corner -cell_name sbuf $work/model.lib

# Remove the supply ports, which the timer lists as plain inputs
set file [open $work/model.lib]
set text [read $file]
close $file
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  if {![regsub [format {\n    pin\("%s"\) \{\n[^{}]*\}\n} $name] $text "\n" text]} {
    puts "views_liberty: FAIL, no plain pin group for the supply $name in the model"
    exit 1
  }
}
set file [open $model w]
puts -nonewline $file $text
close $file

# Report the insertion delay that the model carries
foreach clock [all_clocks] {
  set name [get_name $clock]
  set start [string first "pin(\"$name\") \{" $text]
  set group [string range $text $start [string first "\n    \}\n" $text $start]]
  if {$start >= 0 &&
      [regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $group -> early] &&
      [regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $group -> late]} {
    puts [format "views_liberty: %s %s insertion delay %s %.1f to %.1f ps" $mode $corner $name $early $late]
  } else {
    puts "views_liberty: FAIL, no insertion delay for $name in the model"
    exit 1
  }
}
puts "views_liberty: wrote $model"
