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
set_timing_derate -early 0.63 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.69 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.00 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.69 -cell_check [get_lib_cells */fakeregfile_64x64]

# scan shift: scan_en is held high, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# partition budget, 40% of the period on each side of the boundary
set budget 4000

# records from the ingress registers
set_input_delay {*}$outside -max $budget [get_ports rec_data*]
set_input_delay {*}$outside -min 0 [get_ports rec_data*]

# configuration and status
set_input_delay {*}$outside -max $budget [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
set_output_delay {*}$outside -max $budget [get_ports sts_rdata*]
set_output_delay {*}$outside -min 0 [get_ports sts_rdata*]

# report port
set_input_delay {*}$outside -max $budget [get_ports rpt_ready]
set_input_delay {*}$outside -min 0 [get_ports rpt_ready]
set_output_delay {*}$outside -max $budget [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rpt_valid rpt_data*}]

# reset, registered at the pin
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
