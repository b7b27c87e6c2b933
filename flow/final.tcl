source flow/common.tcl

read_db $build/eco/$level.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl

# extraction at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/$level.spef
foreach corner $corners {
  read_spef -corner $corner $build/final/$level.spef
}

# files for sign-off and hand-off
write_db $build/final/$level.odb
write_def $build/final/$level.def
write_verilog $build/final/$level.v
write_sdc $build/final/$level.sdc

# timing reports, with the partitions' budgets at the top after the constraints are written
if {[llength $blocks]} {
  source flow/budgets.tcl
}
source flow/report.tcl
foreach corner $corners {
  report_checks -path_delay max -corner $corner -format end -group_path_count 10 > $build/final/setup_$corner.txt
  report_checks -path_delay min -corner $corner -format end -group_path_count 10 > $build/final/hold_$corner.txt
}
close [open $build/final/slack.txt w]
foreach corner $corners {
  report_checks -path_delay max -corner $corner -format slack_only -digits 1 >> $build/final/slack.txt
  report_checks -path_delay min -corner $corner -format slack_only -digits 1 >> $build/final/slack.txt
}
report_clock_skew > $build/final/skew.txt
report_clock_latency > $build/final/latency.txt

if {[llength $blocks]} {
  source flow/macro_clock.tcl
  report_block_clocks [ord::get_db_block] $blocks
}

# register clock arrivals
if {[info exists clock_port_driver]} {
  set_driving_cell -lib_cell $clock_port_driver -pin Y [get_ports clk]
}
set clocks [open $build/final/clocks.tsv w]
puts $clocks "level\tpin\tlatency_ps"
foreach pin [sta::all_registers -clock_pins] {
  puts $clocks "$level\t[get_full_name $pin]\t[format %.1f [get_property $pin arrival_max_rise]]"
}
close $clocks
