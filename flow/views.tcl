source flow/common.tcl
set corner [lindex $corners 0]

# the abstract that the top is placed with comes from the placement, with an ideal clock like the top's;
# the views for the top's clock tree, routing and sign-off come from the final database and its extracted
# parasitics, so that the model's arcs hold the partition's own clock latency
set source $::env(VIEW_SOURCE)
set out $build/$::env(VIEW_DIR)
read_db $build/$source/$level.odb
source $platform/setRC.tcl
if {$source ne "place"} {
  set ::clock_tree_built 1
}

# the model's arcs must not hold the driver that the constraints put on the clock port, so it is read
# from a copy of the constraints without the driving cells
set text [open constraints/${level}_func.sdc]
set model [open $out/model_$corner.sdc w]
foreach line [split [read $text] \n] {
  if {![string match set_driving_cell* $line]} { puts $model $line }
}
close $text
close $model
read_sdc $out/model_$corner.sdc
if {$source eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $build/$source/$level.spef
}

# one corner a session, since a session with several gives every view the slow corner's delays
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
