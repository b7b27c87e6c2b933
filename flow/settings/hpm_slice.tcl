# sketch slice: 32 register files of 64x64 in four rows of eight banks, signal layers M1-M5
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
# the clock pin in the middle of the south edge, over the top's clock trunk in its south strip
set clock_pin_edge south

# power grid: rails on M1 and M2, straps on M5, pins on M5
# M5 straps 2.7 um apart: at 5.4 um the register files and the cells beside them dropped 1.0 to 1.1%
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
# the specification's bar on SLVT cells, held by the floorplan check
set slvt_max 0.35
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.72
# slews repaired to the limit
set slew_margin 0

# clock tree: wires on the upper layers, skew bound in ps, hold repaired with a margin in ps that also covers
# the 4 to 6 ps that flat timing finds worse inside a partition than alone
set clock_wire_layer M5
set clock_max_skew 30
# the top's buffer at the clock pin, which the clock report takes as the pin's driver
set clock_port_driver BUFx16f_ASAP7_75t_SL
set clock_tree_options {-buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_size 64 -sink_clustering_max_diameter 80}
set hold_margin 12
set hold_repair_from cts
# setup slack kept in hand after the tree, in ps, for what routing takes (40 to 80 ps on the copy engine)
set setup_margin 30
# nets from a partition's pin straight to a port within this many um get no repair cells (0: none)
set pass_through_um 0
# memories are clocked this many ps ahead of the registers, from a tree net within reach (um)
set macro_clock_lead 50
set macro_clock_reach 80.0
set macro_clock_buffer BUFx6f_ASAP7_75t_R

# repairs may sharpen edges against switching neighbours
set noise_cures 1
# each input gets a buffer at its pin, so that no port meets logic directly
set buffer_inputs 1
set buffer_outputs 0

# the last repair on the routed database: setup and hold slack aimed at, in ps
set eco_setup_margin 0
set eco_hold_margin 4
