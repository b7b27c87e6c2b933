# clock
create_clock -name clk -period 833 [get_ports clk]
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

# functional mode: scan_en is held low, so every scan flop takes its data input
set_case_analysis 0 [get_ports scan_en]

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
# the far read request and credit run 150 um up the centre column to the north pins
set_load 20 [get_ports {rd_req_valid rd_req_addr* rd_req_tag* rd_ret_credit}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# partition budgets: each covers the top's side of its boundary in flat timing of the routed levels at the
# slow corner (make flat-timing), with some ps to spare, since the top's side moves by 20 to 50 ps from one
# layout to the next; where the partition's side is the tighter one it gets part of the flat slack

# far read request and return, wired to the north pins 150 um away over the centre column
set_input_delay {*}$outside -max 575 [get_ports {rd_req_ready rd_ret_valid rd_ret_tag* rd_ret_poison rd_ret_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rd_req_ready rd_ret_valid rd_ret_tag* rd_ret_poison rd_ret_data*}]
set_output_delay {*}$outside -max 635 [get_ports {rd_req_valid rd_req_addr* rd_req_tag* rd_ret_credit}]
set_output_delay {*}$outside -min 0 [get_ports {rd_req_valid rd_req_addr* rd_req_tag* rd_ret_credit}]

# near write and remap commit, through the top's port buffers under the engine
set_input_delay {*}$outside -max 410 [get_ports {wr_ready cmt_ack}]
# without a margin here flat timing missed hold by 5 ps on these paths at the fast corner, where the top's own
# timing with the engine's model met it, so the partition keeps a hold margin inside, on inputs and outputs
set_input_delay {*}$outside -min -30 [get_ports {wr_ready cmt_ack}]
set_output_delay {*}$outside -max 575 [get_ports {wr_valid wr_addr* wr_data* cmt_req cmt_far_page* cmt_near_frame*}]
set_output_delay {*}$outside -min -40 [get_ports {wr_valid wr_addr* wr_data* cmt_req cmt_far_page* cmt_near_frame*}]

# write records in, active pages and aborted frames out
set_input_delay {*}$outside -max 505 [get_ports snp_*]
set_input_delay {*}$outside -min 0 [get_ports snp_*]
set_output_delay {*}$outside -max 585 [get_ports {act_* free_*}]
set_output_delay {*}$outside -min 0 [get_ports {act_* free_*}]

# descriptors from the launcher, configuration, status and the reset, registered at the pins
set_input_delay {*}$outside -max 515 [get_ports {desc_valid desc_data* cfg_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data* cfg_* rst_n}]
set_output_delay {*}$outside -max 425 [get_ports {desc_ready sts_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {desc_ready sts_rdata*}]

# scan chains, right over the top's scan pins: the top's scan budget and 20 ps of top wire
set scan 470
set_input_delay {*}$outside -max $scan [get_ports scan_in*]
set_output_delay {*}$outside -max $scan [get_ports scan_out*]
# the top mends the hold of these paths in its rows under the partition, where it knows both trees: a
# margin kept inside put three delay buffers on each chain's first path, which cost the top 90 ps of setup
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
