# one stage of the flow in a laypnr session
set_thread_count $::env(THREADS)

# repair_design also buffers ports under case analysis, so that scan_en gets its tree
set repair_design_options {-case_ports}

# crowded places of a trial detailed route, as boxes in a report of DRC form
proc congestion_map {file} {
  check_routability -report_file $file
}

# the layout tool's repairs also sharpen edges against switching neighbours on nets into and over hardened
# blocks, which no limit of the specification asks for: at the top's routing that was 9,093 buffers in
# 8,334 nets, many of them beside the copy engine's pins; the cures are turned off
proc no_noise_cures {} {
  set_signoff_parts -noise_cures 0
}

# repair on extracted parasitics of the routed database, in rounds that route and extract again
proc routed_repair {setup_margin hold_margin rules bottom top} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# a functional ECO: registers, blocks and ports take the signals of the new netlist; the cells that still
# serve stay, new ones get a place near their pins
proc take_netlist {netlist} {
  update_netlist $netlist
}

source flow/$::env(STAGE).tcl
