# top: four slices and the copy engine as hardened partitions, heap and free-frame memories,
# signal layers M1-M7, M8 and M9 for power only
set macros {fakeram_256x128 fakeram_256x64}
set blocks {hpm_slice hpm_copy}
set slice_lef build/hpm_slice/abstract/hpm_slice.lef
set copy_lef build/hpm_copy/abstract/hpm_copy.lef

# floorplan
set core_margin 2.16
set north_strip 8.1
# rows under the partitions for the buffers of the ports beneath their pins (648 under the copy engine)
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
# the near write and commit pins take the layers of the copy engine's pins over them
set south_layers {M5 M3}
set west_span 40.0
set north_pins {n_*}
set south_pins {s_* scan_in scan_out scan_en rst_n clk}
set west_pins {w_*}
# the register port's pin registers stay within this many um of the west edge, in the north strip
set west_edge_cells {u_west.edge_* u_west.pin_*}
set west_edge_width 30.0

# power grid: rails on M1 and M2, straps on M5 to M9, the straps on M8 and M9 only for power
set grid_straps {{M5 0.12 0.072 10.8 0.3} {M6 0.576 0.096 5.4 0.513} {M7 0.576 0.096 5.4 1.0 0.078} {M8 2.0 1.0 6.0 2.0} {M9 2.0 1.0 6.0 2.0 0.114}}
# the M6-M7 vias over the copy engine need the core grid's cut pitch (V6 spacing)
set grid_blocks {hpm_slice {M5 M6} hpm_copy {M6 M7 0.078}}
# the slices' north band, where the top's buses run on M6 (the slice keeps its hashing, issue and report logic there)
set grid_free_bands {{hpm_slice M6 12.0}}
set grid_pins M9

# scan: the partitions' chains pass through; the top stitches its own eight
set scan_chains 8
set scan_chain_max 2000
set scan_band 5.4
set scan_edge south
# the reset synchronizer's flops stay out of the chains, so that each stage feeds only the next
set scan_exclude {u_rst_sync.*}

# placement
# the specification's bar on SLVT cells, held by the floorplan check
set slvt_max 0.35
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
# slews repaired to 90% of the limit, for what detailed routing adds to the global route's estimate
set slew_margin 10

# clock tree: wires on the upper layers, skew bound in ps, hold repaired with a small margin in ps
set clock_wire_layer M5
set clock_max_skew 30
# the trunk: its branches, the partitions' pin buffers, and the delay cells that bring each group of
# registers to the slices' (ps each, at the slow corner); registers above this height take the north tap
set clock_trunk_cell BUFx24_ASAP7_75t_SL
set clock_pin_cell BUFx16f_ASAP7_75t_SL
set clock_delay_cells {BUFx4_ASAP7_75t_SL 22.0 BUFx2_ASAP7_75t_SL 16.0}
set clock_tolerance 10.0
set clock_north_from 200.0
# clock gates move to an earlier tree net within this many um
set clock_gate_reach 150.0
set clock_tree_options {-buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL}
set hold_margin 5
# hold is repaired only on the routed database, once the clock groups are balanced on its wires: the
# placement's estimate put the top's groups 40 ps off the partitions', and the hold cells that the tree
# and route stages added for that cost the scan and port paths setup
set hold_repair_from eco
# setup slack kept in hand after the tree, in ps, for what routing takes (40 to 80 ps on the copy engine)
set setup_margin 30
# nets from a partition's pin straight to a port within this many um get no repair cells (0: none)
set pass_through_um 0
# memories are clocked this many ps ahead of the registers, from a tree net within reach (um), which at
# the top takes in the delay cells ahead of the centre tap
set macro_clock_lead 50
set macro_clock_reach 90.0
set macro_clock_buffer BUFx6f_ASAP7_75t_R

# repairs leave out the cures against switching neighbours over the partitions, which no limit asks for
set noise_cures 0
# every port gets a buffer of the top's own, in the south strip where it meets a partition's pin
set buffer_inputs 1
set buffer_outputs 1
# the last repair on the routed database: setup and hold slack aimed at, in ps; sign-off timed the port
# paths' setup 4.0 to 5.5 ps under the flow's own timing (runs of 17:56 and 21:30), and the hold of the
# scan inputs into the copy engine 6.4 ps under it (run of 23:00)
set eco_setup_margin 10
set eco_hold_margin 10
