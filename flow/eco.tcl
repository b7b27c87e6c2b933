source flow/common.tcl

read_db $build/route/$level.odb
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

# the scan enable is held constant in both modes, so the timer leaves its tree out of the slew limits that
# sign-off holds it to; where a level asks for it, the routed repair sees the enable switch
if {[info exists eco_free_scan_en] && $eco_free_scan_en} {
  unset_case_analysis [get_ports scan_en]
}

# routed repair
remove_fillers
lassign [split $signal_layers -] bottom top
if {[info exists clock_trunk_cell]} {
  source flow/macro_clock.tcl
  source flow/clock_trunk.tcl
  balance_routed_clock [ord::get_db_block] $blocks $build/eco/clock.spef $corners $platform/rcx_patterns.rules $bottom $top
}
routed_repair $eco_setup_margin $eco_hold_margin $platform/rcx_patterns.rules $bottom $top

# fillers and checks
set fillers {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement
detailed_route -check_only -output_drc $build/eco/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
source flow/report.tcl
write_db $build/eco/$level.odb
