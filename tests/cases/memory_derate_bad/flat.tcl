if {$corner eq "slow"} {
  set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeregfile_64x64}]
}
