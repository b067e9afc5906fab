# sbuf placement

set checkpoint 3_pdn.odb
source flow/load.tcl

# Place globally with timing and routability
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose
report_design_area

# Report slack at both corners
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build_dir/4_place.odb
