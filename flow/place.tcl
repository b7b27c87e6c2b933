source flow/common.tcl

read_db $build/floorplan/$level.odb
read_sdc constraints/${level}_func.sdc
if {[llength $blocks]} {
  source flow/budgets.tcl
}
if {!$noise_cures} {
  no_noise_cures
}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# placement for the scan order
global_placement -density $place_density -random_seed 1
source flow/scan_stitch.tcl

# timing-driven placement
global_placement -timing_driven -density $place_density -random_seed 1
if {$buffer_inputs} {
  buffer_ports -inputs
}
if {$buffer_outputs} {
  buffer_ports -outputs
}
estimate_parasitics -placement
repair_design {*}$repair_design_options -slew_margin $slew_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

estimate_parasitics -placement
source flow/report.tcl
write_db $build/place/$level.odb
write_def $build/place/$level.def
write_verilog $build/place/$level.v

# trial route for congestion
global_route -allow_congestion -verbose
congestion_map $build/place/congestion.rpt
