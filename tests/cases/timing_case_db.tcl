# Timing case database

source flow/config.tcl
source flow/kit.tcl

# Link the case netlist and save it
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog tests/cases/timing_case.v
link_design timing_case
write_db $::env(DB)
