source flow/common.tcl

read_db $build/cts/$level.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
if {[llength $blocks]} {
  source flow/budgets.tcl
}
if {!$noise_cures} {
  no_noise_cures
}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$pass_through_um > 0} {
  source flow/pass_through.tcl
}

# global route
global_route -verbose -congestion_report_file $build/route/congestion.rpt

# repair, then detailed route
global_route -start_incremental
estimate_parasitics -global_routing
repair_design {*}$repair_design_options -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
if {$hold_repair_from ne "eco"} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

# routed clock balance
if {[info exists clock_trunk_cell]} {
  source flow/macro_clock.tcl
  source flow/clock_trunk.tcl
  balance_routed_clock [ord::get_db_block] $blocks $build/route/clock.spef $corners $platform/rcx_patterns.rules $bottom $top
}

# fillers
set fillers {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement

estimate_parasitics -global_routing
source flow/report.tcl
write_db $build/route/$level.odb
write_def $build/route/$level.def
write_verilog $build/route/$level.v
