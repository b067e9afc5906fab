# Scan netlist export

set database $::env(DB)
set out $::env(OUT)
read_db $database
set block [ord::get_db_block]

# Drop cells with only supply pins, since they have no model
set dropped 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "scan shift: $dropped physical-only cells left out of the netlist"

# Count scan flops and list the masters in use
set scan_flops 0
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr masters $master
  if {[string match SDF* $master]} {
    incr scan_flops
  }
}
set file [open $out/masters.txt w]
puts $file [join [lsort [dict keys $masters]] \n]
close $file
set file [open $out/scan_flops.txt w]
puts $file $scan_flops
close $file
puts "scan shift: [llength [$block getInsts]] cells of [dict size $masters] masters, $scan_flops scan flops"

write_verilog $out/netlist.v
