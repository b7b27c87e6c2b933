source flow/common.tcl

# technology and abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach partition $blocks {
  read_lef build/$partition/abstract/$partition.lef
}

read_verilog $build/synth/$level.v
link_design $level
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl

# objects for the planner
set block [ord::get_db_block]
set objects [open $build/floorplan/objects.tsv w]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    puts $objects "macro\t[$inst getName]\t[$master getName]\t$width\t$height"
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
puts $objects "cell_area\t$cell_area"
foreach term [$block getBTerms] {
  puts $objects "port\t[$term getName]\t[$term getIoType]"
}
close $objects

exec python3 flow/floorplan.py $level $build/floorplan >@ stdout 2>@ stderr

# die, rows and tracks
source $build/floorplan/die.tcl
source $platform/openRoad/make_tracks.tcl

# macros, keep-outs and pins
source $build/floorplan/plan.tcl

# tap cells
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# power grid and scan flops
source flow/grid.tcl
source flow/scan_swap.tcl

write_db $build/floorplan/$level.odb
write_def $build/floorplan/$level.def
