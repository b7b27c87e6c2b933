set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.69 -cell_delay -clock [get_lib_cells */fakeregfile_64x64]
