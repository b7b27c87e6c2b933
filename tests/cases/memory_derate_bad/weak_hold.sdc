set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.63 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.69 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.80 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.69 -cell_check [get_lib_cells */fakeregfile_64x64]
