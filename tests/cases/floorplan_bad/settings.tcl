# a slice-like level with one bank, for a floorplan check that must fail
set macros {fakeregfile_64x64}
set blocks {}
set utilization 0.66
set max_utilization 0.80
set core_margin 0.54
set macro_halo {1.08 0.54}
set pin_side_clearance 1.08
set pin_layers {M5}
set north_pins {scan_in scan_out rec_data}
set grid_pins M5
set scan_chains 1
set scan_chain_max 2
set signal_layers M2-M6
set clock_layers M4-M5
set slvt_max 0.35
