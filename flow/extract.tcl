# sbuf extraction of the routed wires, in a process of its own
# extract_parasitics rewrites the wires of the database in memory (in run 20 a net's wire of 39 entries came out
# with 7, its patches and their order gone), and the ECO stage's router, given such wires to keep, found millions
# of violations. So the session that extracts writes only the SPEF, and the ECO stage reads the routed database
# afresh with it.

source flow/config.tcl
source flow/kit.tcl
set_thread_count $threads
read_db $build_dir/7_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_route.spef
puts "extract: wrote $build_dir/7_route.spef"
