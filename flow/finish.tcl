# sbuf hand-off views

set checkpoint $::env(FINISH_CHECKPOINT)
source flow/load.tcl
source flow/config_route.tcl

# Write the layout, the netlist and the abstract
write_db $build_dir/sbuf_final.odb
write_def $build_dir/sbuf_final.def
write_verilog $build_dir/sbuf_final.v
write_verilog -include_pwr_gnd $build_dir/sbuf_final_pg.v
write_abstract_lef -bloat_occupied_layers $build_dir/sbuf.lef

# Stream out, merging the kit's cell layouts
set gds_files [lmap vt $vt_flavors {expr {"$platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds"}}]
exec klayout -zz -rd def_file=$build_dir/sbuf_final.def -rd out=$build_dir/sbuf.gds \
  -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs] ,] -rd gds=[join $gds_files ,] \
  -rd lyt=$platform_dir/KLayout/asap7.lyt -r flow/stream.py >@ stdout 2>@ stderr
