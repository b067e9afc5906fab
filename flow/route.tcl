# sbuf detailed routing, finish

source flow/config.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports
read_db $build_dir/7_3_repair.odb

# Check antennas. The kit's technology LEF has no antenna rules, so a violation here means a changed rule deck,
# and a repair would need another detailed route.
if {[check_antennas -report_file $reports/antenna.rpt]} {
  error "route: antenna violations, see $reports/antenna.rpt"
}

# Fill empty sites
set fillers {}
foreach vt $vt_flavors {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${filler}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $build_dir/7_route.odb
