source flow/common.tcl

read_db $build/place/$level.odb
read_sdc constraints/${level}_func.sdc
if {!$noise_cures} {
  no_noise_cures
}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$pass_through_um > 0} {
  source flow/pass_through.tcl
}

source flow/macro_clock.tcl
set block [ord::get_db_block]
set detached [detach_macro_clocks $block $macros]

# the clock is routed on the upper layers, whose resistance is a third of the platform's clock estimate
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -max_skew $clock_max_skew

# port budgets count from the tree's mean arrival from here on, so the constraints are read again
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
estimate_parasitics -placement
attach_macro_clocks $block $detached $macro_clock_lead $macro_clock_reach $macro_clock_buffer 45.0
detailed_placement
estimate_parasitics -placement
retarget_macro_clocks $block $macro_clock_lead $macro_clock_reach
estimate_parasitics -placement
report_macro_clocks $block $macros $macro_clock_lead
if {[llength $blocks]} {
  buffer_block_clocks $block $blocks $block_clock_buffer
  detailed_placement
  estimate_parasitics -placement
  foreach pass {1 2 3} {
    balance_block_clocks $block $blocks $block_clock_reach
    estimate_parasitics -placement
  }
  report_block_clocks $block $blocks
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
source flow/report.tcl
report_clock_skew > $build/cts/skew.txt
report_clock_latency > $build/cts/latency.txt
write_db $build/cts/$level.odb
write_def $build/cts/$level.def
write_verilog $build/cts/$level.v
