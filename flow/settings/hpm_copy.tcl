# memories and partitions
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
# clock pin towards the trunk
set clock_pin_edge north
set south_pins {wr_* cmt_* scan_in|scan_out}

# power grid
# the M5 straps are 2.7 um apart, because at 5.4 um the register files and the cells beside them
# dropped 1.0 to 1.1%.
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
# limit on SLVT cells
set slvt_max 0.35
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.72
# slew margin for routing
set slew_margin 10

# clock tree
set clock_wire_layer M5
set clock_max_skew 30
# driver of the clock pin
set clock_port_driver BUFx16f_ASAP7_75t_SL
set clock_tree_options {-buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL}
# the hold margin also covers the 4 to 6 ps that flat timing finds worse inside a partition
# than alone.
set hold_margin 12
set hold_repair_from cts
# 30 ps of setup is kept through the tree and the global route, because detailed routing took
# 40 to 80 ps on this engine.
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

# routed repair aims at 10 ps of setup, twice the 4.8 ps by which sign-off timed the inputs worse
# than the flow.
set eco_setup_margin 10
set eco_hold_margin 4
