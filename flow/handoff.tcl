set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
set work $out/work
set platform $::env(PLATFORM_DIR)
source flow/settings/$level.tcl

# the release's builds unless LEVEL_DIR and BLOCK_DIRS (NAME=DIR ...) name others, as for an ECO
set build build/$level
if {[info exists ::env(LEVEL_DIR)] && $::env(LEVEL_DIR) ne ""} {
  set build $::env(LEVEL_DIR)
}
set block_dirs {}
if {[info exists ::env(BLOCK_DIRS)]} {
  foreach pair $::env(BLOCK_DIRS) {
    lassign [split $pair =] name dir
    dict set block_dirs $name $dir
  }
}

# one corner a session, because with several the fast model took the slow corner's clock-to-output.
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_${corner_tag}_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach partition $blocks {
  set partition_dir build/$partition
  if {[dict exists $block_dirs $partition]} {
    set partition_dir [dict get $block_dirs $partition]
  }
  read_liberty $partition_dir/views/${partition}_$corner.lib
}

# one extraction serves every corner, since the kit has a single RC set.
read_db $build/final/$level.odb
read_spef $build/final/$level.spef
set ::clock_tree_built 1

# mode constraints are written back resolved, so that they read without the sign-off command's
# procedures.
if {[info exists ::env(MODE)]} {
  read_sdc constraints/${level}_$::env(MODE).sdc
  write_sdc $out/sdc/${level}_$::env(MODE).sdc
  return
}

# the driving cells are left out of the model's constraints, because it would fold them into every arc.
set text [open constraints/${level}_func.sdc]
set model [open $work/model_$corner.sdc w]
foreach line [split [read $text] \n] {
  if {![string match set_driving_cell* $line]} { puts $model $line }
}
close $text
close $model
read_sdc $work/model_$corner.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# abstract and macro boxes
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  set boxes [open $work/macros.tsv w]
  puts $boxes "instance\tmaster\tx0\ty0\tx1\ty1"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set corners {}
      foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend corners [format %.3f [ord::dbu_to_microns $value]]
      }
      puts $boxes [join [concat [list [$inst getName] [[$inst getMaster] getName]] $corners] \t]
    }
  }
  close $boxes
}

# clock arrival, port undriven
set late {}
set early {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]]] {
  if {[get_property $pin direction] eq "input"} {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
}
set clock [open $work/clock_$corner.txt w]
puts $clock "clock_port_late_ps [format %.1f [tcl::mathfunc::max {*}$late]]"
puts $clock "clock_port_early_ps [format %.1f [tcl::mathfunc::min {*}$early]]"
close $clock
