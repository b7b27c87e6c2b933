# memories and partitions
set macros {fakeram_256x128 fakeram_256x64}
set blocks {hpm_slice hpm_copy}
set slice_lef build/hpm_slice/abstract/hpm_slice.lef
set copy_lef build/hpm_copy/abstract/hpm_copy.lef

# floorplan
set core_margin 2.16
set north_strip 8.1
# south strip for port buffers
set south_strip 2.7
set channel 7.56
set memory_gap 10.8
set heap_pattern {u_heap}
set macro_halo {1.08 0.54}
set pin_via_layer M5
set pin_side_clearance 1.08
set max_utilization 0.85
set tap_distance 25
set pin_layers {M5 M7}
set west_layers {M4 M6}
# copy engine's pin layers
set south_layers {M5 M3}
set west_span 40.0
set north_pins {n_*}
set south_pins {s_* scan_in scan_out scan_en rst_n clk}
set west_pins {w_*}
# west edge region
set west_edge_cells {u_west.edge_* u_west.pin_*}
set west_edge_width 30.0

# power grid
set grid_straps {{M5 0.12 0.072 10.8 0.3} {M6 0.576 0.096 5.4 0.513} {M7 0.576 0.096 5.4 1.0 0.078} {M8 2.0 1.0 6.0 2.0} {M9 2.0 1.0 6.0 2.0 0.114}}
# the M6-M7 vias over the copy engine take the core grid's cut pitch, for V6 spacing.
set grid_blocks {hpm_slice {M5 M6} hpm_copy {M6 M7 0.078}}
# bus bands without M6 straps
set grid_free_bands {{hpm_slice M6 12.0}}
set grid_pins M9

# scan
set scan_chains 8
set scan_chain_max 2000
set scan_band 5.4
set scan_edge south
# reset synchronizer flops stay out of the chains, so that each stage feeds only the next.
set scan_exclude {u_rst_sync.*}

# placement
# limit on SLVT cells
set slvt_max 0.35
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
# slew margin for routing
set slew_margin 10
# the routed repair sees scan_en switch: held constant in both modes, its tree had no slew timed in the
# flow, and sign-off found 0.326 ns at SS on 15 scan enable pins of the north ingress registers
set eco_free_scan_en 1

# clock tree
set clock_wire_layer M5
set clock_max_skew 30
# clock trunk and delay cells (ps at the slow corner)
set clock_trunk_cell BUFx24_ASAP7_75t_SL
set clock_pin_cell BUFx16f_ASAP7_75t_SL
set clock_delay_cells {BUFx4_ASAP7_75t_SL 22.0 BUFx2_ASAP7_75t_SL 16.0}
set clock_tolerance 10.0
set clock_north_from 200.0
# clock gate reach, um
set clock_gate_reach 150.0
set clock_tree_options {-buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL}
set hold_margin 5
# hold is repaired only on the routed database, after the clock groups are balanced there. Hold
# cells added against the placement's estimate (groups 40 ps apart) cost the scan and port paths setup.
set hold_repair_from eco
# setup margin for routing
set setup_margin 30
# no pass-through nets
set pass_through_um 0
# memories are clocked ahead of the registers so that their inputs meet hold without delay cells
# and their read paths gain the lead (ps). The reach (um) takes in the delay cells ahead of the
# centre tap.
set macro_clock_lead 50
set macro_clock_reach 90.0
set macro_clock_buffer BUFx6f_ASAP7_75t_R

# no noise cures
set noise_cures 0
# buffers on every port
set buffer_inputs 1
set buffer_outputs 1
# routed repair aims at 10 ps of setup and hold, because sign-off timed the port paths' setup up
# to 5.5 ps and the copy engine's scan input hold 6.4 ps worse than the flow.
set eco_setup_margin 10
set eco_hold_margin 10
