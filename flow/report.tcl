# cell counts and areas
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set slvt 0
set flops 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} { incr slvt }
  if {[string match SDFH* $name] || [string match DFF* $name]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]

# stage figures
set figures [open $build/$stage/figures.txt w]
puts $figures "cells $cells"
puts $figures "flops $flops"
puts $figures "cell_area_um2 [format %.1f $cell_area]"
puts $figures "macro_area_um2 [format %.1f $macro_area]"
puts $figures "die_um [format %.3f [ord::dbu_to_microns [$die dx]]] [format %.3f [ord::dbu_to_microns [$die dy]]]"
puts $figures "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $figures "slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]"
puts $figures "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $figures "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $figures "slew_violations [sta::max_slew_violation_count]"
puts $figures "capacitance_violations [sta::max_capacitance_violation_count]"
close $figures

# worst paths
report_checks -path_delay max -group_path_count 20 -format end > $build/$stage/endpoints.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $build/$stage/worst_path.txt
report_check_types -max_slew -max_capacitance -violators > $build/$stage/electrical.txt
report_tns > $build/$stage/tns.txt
report_wns >> $build/$stage/tns.txt
