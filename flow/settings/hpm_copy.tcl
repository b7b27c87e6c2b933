# copy engine: eight 128x64 register files, signal layers M1-M6
set macros {fakeregfile_128x64}
set blocks {}

# floorplan
set utilization 0.66
set core_margin 0.54
set core_width 146.0
set stripe_pattern {gen_stripe\[(\d+)\]}
set stripe_back_gap 0.54
set pin_via_layer M5
set macro_halo {1.08 0.54}
set pin_side_clearance 1.08
set max_utilization 0.80
set tap_distance 25
set pin_layers {M5 M3}
set stripe_pin_span 6.6
set north_pins {snp_* rd_req_* rd_ret_* act_* free_* desc_* cfg_* sts_* rst_n scan_en}
# the clock pin in the middle of the north edge, facing the top's clock branch over the engine
set clock_pin_edge north
set south_pins {wr_* cmt_* scan_in|scan_out}

# power grid: rails on M1 and M2, straps on M5 and M6, pins on M6
# M5 straps 2.7 um apart: at 5.4 um the register files and the cells beside them dropped 1.0 to 1.1%
set grid_straps {{M5 0.12 0.072 2.7 0.3} {M6 0.288 0.096 5.4 0.513}}
set grid_blocks {}
set grid_free_bands {}
set grid_pins M6

# scan
set scan_chains 8
set scan_chain_max 2000
set scan_band 5.4
set scan_edge south
set scan_exclude {}

# placement
# the specification's bar on SLVT cells, held by the floorplan check
set slvt_max 0.35
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.72
# slews repaired to 90% of the limit, since routed wires came out up to 1% over the global route's estimate
set slew_margin 10

# clock tree: wires on the upper layers, skew bound in ps, hold repaired with a margin in ps that also covers
# the 4 to 6 ps that flat timing finds worse inside a partition than alone
set clock_wire_layer M5
set clock_max_skew 30
# the top's buffer at the clock pin, which the clock report takes as the pin's driver
set clock_port_driver BUFx16f_ASAP7_75t_SL
set clock_tree_options {-buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL}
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
# sign-off timed the engine's inputs up to 4.8 ps under the flow's own timing (runs of 16:51), so the last
# repair keeps twice that
set eco_setup_margin 10
set eco_hold_margin 4
