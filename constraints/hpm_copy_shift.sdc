# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register files have a typical view only. Their delays and checks scale as the kit's flops'
# clock-to-output does from TT to SS and FF, with the 5% variation on top. One file serves both
# corners and no derate may shorten a check, so the hold check keeps the view's figure, which covers the FF
# bound where hold binds, and flat timing applies the SS bound
set_timing_derate -early 0.63 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.69 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.00 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.69 -cell_check [get_lib_cells */fakeregfile_128x64]

# scan shift: scan_en is held high, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
# the far read request and credit run 150 um up the centre column to the north pins
set_load 20 [get_ports {rd_req_valid rd_req_addr* rd_req_tag* rd_ret_credit}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# partition budget, 40% of the period on each side of the boundary, also for the ports wired to pins
set budget 4000

# far read request and return, wired straight to the north pins
set north $budget
set_input_delay {*}$outside -max $north [get_ports {rd_req_ready rd_ret_valid rd_ret_tag* rd_ret_poison rd_ret_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rd_req_ready rd_ret_valid rd_ret_tag* rd_ret_poison rd_ret_data*}]
set_output_delay {*}$outside -max $north [get_ports {rd_req_valid rd_req_addr* rd_req_tag* rd_ret_credit}]
set_output_delay {*}$outside -min 0 [get_ports {rd_req_valid rd_req_addr* rd_req_tag* rd_ret_credit}]

# near write and remap commit, wired straight to the south pins
set south $budget
set_input_delay {*}$outside -max $south [get_ports {wr_ready cmt_ack}]
set_input_delay {*}$outside -min 0 [get_ports {wr_ready cmt_ack}]
set_output_delay {*}$outside -max $south [get_ports {wr_valid wr_addr* wr_data* cmt_req cmt_far_page* cmt_near_frame*}]
set_output_delay {*}$outside -min 0 [get_ports {wr_valid wr_addr* wr_data* cmt_req cmt_far_page* cmt_near_frame*}]

# descriptors from the launcher
set_input_delay {*}$outside -max $budget [get_ports {desc_valid desc_data*}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$outside -max $budget [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# write records in, active pages and aborted frames out
set_input_delay {*}$outside -max $budget [get_ports snp_*]
set_input_delay {*}$outside -min 0 [get_ports snp_*]
set_output_delay {*}$outside -max $budget [get_ports {act_* free_*}]
set_output_delay {*}$outside -min 0 [get_ports {act_* free_*}]

# configuration and status
set_input_delay {*}$outside -max $budget [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
set_output_delay {*}$outside -max $budget [get_ports sts_rdata*]
set_output_delay {*}$outside -min 0 [get_ports sts_rdata*]

# reset, registered at the pin
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
