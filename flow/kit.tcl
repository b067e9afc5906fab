# Kit views by corner

# List the Liberty files of one corner (SS, TT or FF) for every flavour in use
proc kit_liberty {corner} {
  global lib_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    foreach {family date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
      lappend files $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${date}.lib$suffix
    }
  }
  return $files
}

set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}
