source flow/common.tcl

# one corner a session, because with several every view took the slow corner's delays.
set corner [lindex $corners 0]

# views of the placement keep an ideal clock, as the top has when it is placed.
set source $::env(VIEW_SOURCE)
set out $build/$::env(VIEW_DIR)
read_db $build/$source/$level.odb
source $platform/setRC.tcl
if {$source ne "place"} {
  set ::clock_tree_built 1
}

# the driving cells are left out of the model's constraints, because its arcs must not hold the
# clock port's driver.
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

# abstract and timing model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
