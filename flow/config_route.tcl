# sbuf settings from the clock tree on

# Clock tree
# Build the trees from SLVT buffers. Clock gates get small clusters of their own, so the gated branches are not held
# back by long leaf wires, and large clusters serve the registers.
set clock_vt SL
set cts_root_buffer BUFx24_ASAP7_75t_$clock_vt
set cts_buffers [list BUFx12_ASAP7_75t_$clock_vt BUFx16f_ASAP7_75t_$clock_vt BUFx24_ASAP7_75t_$clock_vt]
# Leaf clusters of 20 registers within 30 um and a buffer every 50 um. On run 12's placement, before padding and
# with M5 wire estimates, this took the latest clk_sb register from 384.1 to 369.3 ps at SS and the 95th
# percentile of the clock slew at the registers from 41.5 to 25.7 ps, against clusters of 40 within 60 um and a
# buffer every 100 um. The clock gates form the builder's macro tree, whose clusters stay at 12 within 50 um:
# 6 within 30 um made the latest register 403.0 ps.
set cts_options {-sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30
  -macro_clustering_size 12 -macro_clustering_max_diameter 50 -distance_between_buffers 50 -dont_use_dummy_load}
set root_buffer_rise 3.0
# A leaf buffer further than this from its registers' centre, in um, is moved there
set leaf_buffer_offset 8.0

# Clock tree: top levels
set trunk_clocks {clk_sb}
set trunk_buffer BUFx24_ASAP7_75t_$clock_vt
set trunk_span 100.0
set trunk_fanout 8
set trunk_rise 6.0

# Clock tree: balancing, each leaf net within 40 ps of the latest, in steps of one BUFx12 (about 22 ps at SS)
set balance_window 40.0
set balance_step 22.0
set balance_step_long 28.0

# Clock tree: SRAMs lead their input registers by 25 ps at SS
set sram_clock_buffer BUFx12_ASAP7_75t_$clock_vt
set sram_lead 25.0
set sram_lead_tolerance 15.0
set sram_buffer_delay 15.0
set sram_rounds 6

# Clock tree: clk_rec matched to clk_sb at its root
set rec_match_buffer BUFx4_ASAP7_75t_$clock_vt
set rec_match_tolerance 10.0

# Repair: setup over every failing endpoint, hold buffers at most 18% of the instances, about 9% of cell area at
# their size
set setup_repair_options {-repair_tns 100 -max_iterations 20}
set hold_buffer_percent 18

# Routing
set route_iterations 40
