# clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the heap and free-frame memories have a typical view only. Their delays and checks scale as the kit's flops'
# clock-to-output does from TT to SS and FF, with the 5% variation on top. One file serves both
# corners and no derate may shorten a check, so the hold check keeps the view's figure, which covers the FF
# bound where hold binds, and flat timing applies the SS bound
set_timing_derate -early 0.63 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.69 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 1.00 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.69 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# functional mode: scan_en is held low, so every scan flop takes its data input
set_case_analysis 0 [get_ports scan_en]

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# north: link layers
set north 375
set north_in [get_ports {n_rec*_data* n_rd_req_ready n_rd_ret_valid n_rd_ret_tag* n_rd_ret_poison n_rd_ret_data*}]
set north_out [get_ports {n_rd_req_valid n_rd_req_addr* n_rd_req_tag* n_rd_ret_credit}]
set_input_delay {*}$outside -max $north $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max $north $north_out
set_output_delay {*}$outside -min 0 $north_out

# south: memory controllers
set south 335
set south_in [get_ports {s_wr_ready s_cmt_ack}]
set south_out [get_ports {s_wr_valid s_wr_addr* s_wr_data* s_cmt_req s_cmt_far_page* s_cmt_near_frame*}]
set_input_delay {*}$outside -max $south $south_in
set_input_delay {*}$outside -min 0 $south_in
set_output_delay {*}$outside -max $south $south_out
set_output_delay {*}$outside -min 0 $south_out

# west: register port
set west 450
set west_in [get_ports {w_reg_req w_reg_write w_reg_addr* w_reg_wdata*}]
set west_out [get_ports {w_reg_ack w_reg_rdata*}]
set_input_delay {*}$outside -max $west $west_in
set_input_delay {*}$outside -min 0 $west_in
set_output_delay {*}$outside -max $west $west_out
set_output_delay {*}$outside -min 0 $west_out

# scan chains
set scan 450
set_input_delay {*}$outside -max $scan [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# scan_en is low in this mode, so the first flop of each partition's chain takes its data input and a
# scan input reaches no flop through a partition's scan pin; the scan flops' setup arcs do not depend on
# their enable, so the timer would still check them. Shift mode times these paths, and their hold stays
# here too (scripts/scan_paths.py shows that each of these pins reaches only the scan inputs of flops)
set_false_path -setup -from [get_ports scan_in*] -to [get_pins {u_slice*/scan_in* u_copy/scan_in*}]

# reset
# rst_n is asynchronous at the pin and reaches only the reset synchronizer's first stage, so its path is
# bounded to one period, whatever the clock tree, and has no hold check
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
