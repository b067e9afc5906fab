# sbuf synthesis

yosys -import
source flow/config.tcl
source flow/kit.tcl
file mkdir $build_dir/kit

# Unpack the slow corner, since Yosys reads no compressed Liberty
set slow_libs {}
foreach lib [concat [kit_liberty SS] $macro_libs] {
  set copy $build_dir/kit/[file rootname [file tail $lib]].lib
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $copy
  } else {
    file copy -force $lib $copy
  }
  lappend slow_libs $copy
}
set map_libs [lsearch -all -inline $slow_libs *_${primary_vt}VT_*]

# Read kit cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
set sources {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} {
    continue
  }
  lappend sources $line
}
close $list_file
puts "synth: reading [llength $sources] files from $rtl_list, NUM_ENGINES $num_engines"
read_verilog -sv {*}$sources
chparam -set NUM_ENGINES $num_engines $design
hierarchy -check -top $design

# Keep macros, clock gates and synchronizers even where an output looks unused
setattr -set keep 1 t:fakeram_* t:ICG* t:sbuf_sync t:sbuf_reset_sync

# Keep every unit whole until mapping is done, so cells can be counted per unit
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy $design

# Keep the unpack engine's s1_kind out of FSM recoding. Recoded one-hot, it lost its unused bit and kept its
# name and width with another meaning, so the register-by-register comparison with the RTL paired it wrongly.
select -assert-min 1 *sbuf_unpack_engine*/w:s1_kind
setattr -set fsm_encoding {"none"} *sbuf_unpack_engine*/w:s1_kind

# Elaborate and optimize
synth -top $design -noabc -run :fine
opt -full
synth -top $design -noabc -run fine:check

# Name each flop after its output before mapping
splitnets
yosys rename -wire t:*DFF*

# Map flops without the scan-less DFFHQx4
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt_clean

# Map logic for the clock period
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $constraint "set_load 3.898"
close $constraint
abc {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D [expr {int($clock_period_ps)}]
opt_clean -purge

# Count cells per unit
set stat_args $liberty_args
foreach lib [lsearch -all -inline $slow_libs *fakeram*] {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/synth_units.rpt stat -top $design {*}$stat_args
tee -q -o $build_dir/synth_units.json stat -json -top $design {*}$stat_args
puts [exec python3 flow/unit_cells.py $build_dir/synth_units.json $build_dir/synth_units.txt]

# Flatten and tie constants
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_vt H -locell TIELOx1_ASAP7_75t_$primary_vt L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
setundef -zero
check -assert

# Write the netlist
tee -o $build_dir/synth_stat.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "synth: wrote $build_dir/1_synth.v, [lindex [split [string trim [exec tail -n 1 $build_dir/synth_units.txt]]] end] cells without macros"
