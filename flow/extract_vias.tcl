# sbuf extraction of the ECO route, with the kit's via resistances, in a process of its own
# The technology LEF gives the cut layers no resistance, so an extraction from it leaves every via out of the
# wires' resistance. This one takes each cut layer's resistance from the platform's wire model (setRC.tcl, in
# kohm a cut) and so reads the routed wires as the sign-off command does: on run 22's ECO route the flow's timing
# with such wires read the sign-off command's worst setup and hold slack and its slew misses (-9.8 ps, -2.8 ps,
# 28 pins), where the route stage's extraction without vias had read -65.1 ps after the ECO stage's sizing.
# Extraction rewrites the wires in memory (see flow/extract.tcl), so this session writes only the SPEF.

source flow/config.tcl
source flow/kit.tcl
set_thread_count $threads
set checkpoint $::env(CHECKPOINT)
set spef $::env(SPEF)
read_db $build_dir/$checkpoint

set file [open $platform_dir/setRC.tcl]
set text [read $file]
close $file
set cuts 0
foreach {line layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $text] {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "extract_vias: no cut layer $layer in the technology"
  }
  $tech_layer setResistance [expr {$kohm * 1000.0}]
  puts [format "extract_vias: %s %.1f ohm a cut" $layer [expr {$kohm * 1000.0}]]
  incr cuts
}
if {$cuts < 8} {
  error "extract_vias: $cuts via resistances in $platform_dir/setRC.tcl, expected V1 to V8"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$spef
puts "extract_vias: wrote $build_dir/$spef"
