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

# detach macro clocks
source flow/macro_clock.tcl
set block [ord::get_db_block]
set detached [detach_macro_clocks $block $macros]

# clock RC from the upper layers, whose resistance is a third of the platform's clock estimate.
set_wire_rc -clock -layer $clock_wire_layer
set trunk [expr {[info exists clock_trunk_cell]}]
if {$trunk} {
  source flow/clock_trunk.tcl
  set taps [build_clock_trunk $block $blocks $clock_trunk_cell $clock_pin_cell $clock_north_from]
  set tree_nets [lmap net [concat $taps [gated_clock_nets $taps]] {$net getName}]
  clock_tree_synthesis -max_skew $clock_max_skew -clk_nets $tree_nets {*}$clock_tree_options
} else {
  clock_tree_synthesis -max_skew $clock_max_skew {*}$clock_tree_options
}

# constraints are read again because the port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
if {[llength $blocks]} {
  source flow/budgets.tcl
}
estimate_parasitics -placement
if {$trunk} {
  detailed_placement
  estimate_parasitics -placement
  balance_clock_groups $block $blocks {*}$clock_delay_cells $clock_tolerance
  rehang_clock_gates $block $clock_gate_reach
}
attach_macro_clocks $block $detached $macro_clock_lead $macro_clock_reach $macro_clock_buffer 45.0
detailed_placement
estimate_parasitics -placement
retarget_macro_clocks $block $macro_clock_lead $macro_clock_reach
estimate_parasitics -placement
report_macro_clocks $block $macros $macro_clock_lead
if {[llength $blocks]} {
  report_block_clocks $block $blocks
}

# repair
repair_timing -setup -setup_margin $setup_margin
if {$hold_repair_from ne "eco"} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement

estimate_parasitics -placement
source flow/report.tcl
report_clock_skew > $build/cts/skew.txt
report_clock_latency > $build/cts/latency.txt
write_db $build/cts/$level.odb
write_def $build/cts/$level.def
write_verilog $build/cts/$level.v
