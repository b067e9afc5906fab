# sbuf flow settings

# Run
set design sbuf
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/sbuf"}]
set num_engines [expr {[info exists ::env(NUM_ENGINES)] ? $::env(NUM_ENGINES) : 4}]
set rtl_list [expr {[info exists ::env(RTL_LIST)] ? $::env(RTL_LIST) : "rtl/files.f"}]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set macro_masters {fakeram_256x128 fakeram_256x64}

# Threshold flavours, the first gives the flops, ties and clock buffers
set vt_flavors {L SL R}
set primary_vt [lindex $vt_flavors 0]

# Cells no stage may use. AO222, OA222, OA33, AO33, AO221 and AO32 gates have five or six single-track M1 input
# pins side by side within two or three M2 tracks, whose M2 line ends the detailed router could not keep apart
# (M2 end-of-line keep-out); without them run 19's second router pass left 4,216 violations against 6,276 in run 18.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* AO222x* OA222x* OA33x* AO221x* AO32x* AO33x*}

# Synthesis
set clock_port clk_sb
set clock_period_ps 937.5
set keep_units {sbuf_sync sbuf_reset_sync sbuf_clock_gate sbuf_sram_256x128 sbuf_sram_256x64}

# Floorplan: core size
set core_utilization 0.54
set core_aspect 1.4
set area_allowance 1.20
set utilization_tolerance 0.03
set core_margin 2.16

# Floorplan: macro row along the south edge
set macro_west_order {u_banks.g_bank[0].u_bank u_banks.g_bank[1].u_bank u_banks.g_bank[2].u_bank u_banks.g_bank[3].u_bank u_banks.g_bank[4].u_bank}
set macro_east_order {u_banks.g_bank[5].u_bank u_banks.g_bank[6].u_bank u_banks.g_bank[7].u_bank u_spill.u_fill0 u_spill.u_fill1}
set channel_width 10.0
set pin_gap_width 10.0
set macro_halo 2.0
set mouth_depth 8.0
# Read buffers: one for each bank read pin, at the top of the channel that the pin faces, one a slot of this pitch
# across the channel (floorplan.tcl)
set read_buffer_cell BUFx4f_ASAP7_75t_$primary_vt
set read_buffer_pitch 2.4
set row_index_clearance 10.0

# Floorplan: pins by interface
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_north {axi_*}
set pins_west {ingress*}
set pins_east {refill*}
set pins_south {clk_* rst_* ring_* scan_* test_mode}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Global-route capacity held back per layer. M2 and M3 keep more for pin access. Above M4 a tenth is enough,
# since the bank buses cross the macro row on M6, the only horizontal layer over the macros.
set layer_adjustments {M2 0.3 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
set supply_layers {M8 M9}

# Power grid. The M5 straps carry the current from the mesh down to the rails, and their width sets most of
# the drop: on run 12's placement the grid analyzer (bumps every 50 um) read 1.82% on VDD and 1.70% on VSS at 0.12 um, 1.31% with
# the mesh at 10 um, and 0.82% and 0.70% with straps of 0.216 um as well, where the global route kept no
# overflow and lost 4% of the M3 and M5 capacity. The mesh pitch divides the 50 um bump pitch, so that every
# 16 um pad of either rail lands on two straps of its net (48 VDD and 40 VSS feed points, against 40 and 24).
set rail_width 0.018
set strap_m5_width 0.216
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set mesh_width 1.6
set mesh_pitch 10.0

# Placement
# CI places without timing (PLACE_TIMING_DRIVEN=0), because timing-driven placement of the full netlist takes about
# 40 minutes against 4 without it. CI judges the floorplan, scan and constraints there, not slack.
set place_density 0.65
set place_timing_driven [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
set place_repair_timing $place_timing_driven
set cell_derate 0.05
set macro_derate 0.10
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/sbuf_flow.sdc"}]

# Scan
set scan_chains 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell DLLx1
set sync_first_stage {*.meta$_*}
set loop_from {*u_engine*pos*}
