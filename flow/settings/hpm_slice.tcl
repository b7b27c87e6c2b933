# memories and partitions
set macros {fakeregfile_64x64}
set blocks {}

# floorplan
set utilization 0.66
set core_margin 0.54
set bank_pattern {g_row\[(\d+)\].*g_bank\[(\d+)\]}
set core_height 204.12
set north_band 42.0
set lane_channel_min 10.0
set stack_back_gap 0.54
set macro_halo {1.08 0.54}
set pin_via_layer M5
set pin_side_clearance 1.08
set max_utilization 0.80
set tap_distance 25
set pin_layers {M5}
set north_pins {scan_en rst_n rec_data cfg_* sts_rdata rpt_*}
set south_pins {scan_in|scan_out}
# clock pin over the trunk
set clock_pin_edge south

# power grid
# the M5 straps are 2.7 um apart, because at 5.4 um the register files and the cells beside them
# dropped 1.0 to 1.1%.
set grid_straps {{M5 0.12 0.072 2.7 0.3}}
set grid_blocks {}
set grid_free_bands {}
set grid_pins M5

# scan
set scan_chains 8
set scan_chain_max 2000
set scan_band 5.4
set scan_edge south
set scan_exclude {}

# placement
# limit on SLVT cells
set slvt_max 0.35
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.72
# slews repaired to 90% of the limit, as on the copy engine and the top, because routed wires come out over
# the global route's estimate
set slew_margin 10
# the routed repair sees scan_en switch: held constant in both modes, its tree had no slew timed in the
# flow, and sign-off found 0.39 ns at SS behind an INVx1 that drives nine inverters
set eco_free_scan_en 1

# clock tree
set clock_wire_layer M5
set clock_max_skew 30
# driver of the clock pin
set clock_port_driver BUFx16f_ASAP7_75t_SL
set clock_tree_options {-buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_size 64 -sink_clustering_max_diameter 80}
# the hold margin also covers the 4 to 6 ps that flat timing finds worse inside a partition
# than alone.
set hold_margin 12
set hold_repair_from cts
# setup margin for routing
set setup_margin 30
# no pass-through nets
set pass_through_um 0
# memories are clocked ahead of the registers so that their inputs meet hold without delay cells
# and their read paths gain the lead (ps). The buffer takes a tree net within reach (um).
set macro_clock_lead 50
set macro_clock_reach 80.0
set macro_clock_buffer BUFx6f_ASAP7_75t_R

# noise cures allowed
set noise_cures 1
# port buffers, inputs only
set buffer_inputs 1
set buffer_outputs 0

# routed repair targets
set eco_setup_margin 0
set eco_hold_margin 4
