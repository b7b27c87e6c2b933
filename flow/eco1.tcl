source flow/common.tcl

read_db build/$level/final/$level.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
if {!$noise_cures} {
  no_noise_cures
}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom top
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]

# the start's cells stay where they are
set kept {}
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# the patched netlist, with the start's scan chains
take_netlist $build/eco1/$level.v

# new registers beside their anchor flop, new gates amid the cells they connect
proc pin_centre {inst added} {
  set x 0
  set y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [dict exists $added [$neighbour getName]]} continue
      lassign [$neighbour getLocation] nx ny
      incr x $nx
      incr y $ny
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# a gate of the patched netlist may take the name of a start gate that it replaces; the update creates it
# anew, unlocked, and it is renamed so that it counts as added and the start gate as removed
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept $name] && [$inst getPlacementStatus] ne "LOCKED"
      && ![string match SDFH* [[$inst getMaster] getName]]} {
    $inst rename eco1_$name
    dict unset kept $name
    set name eco1_$name
  }
  if {![dict exists $kept $name]} {
    dict set added $name $inst
  }
}
set anchors {}
set file [open $build/eco1/anchors.tsv]
foreach line [split [string trim [read $file]] \n] {
  if {$line ne ""} {
    dict set anchors {*}[split $line \t]
  }
}
close $file
dict for {name inst} $added {
  set place {}
  if {[dict exists $anchors $name]} {
    set anchor [$block findInst [dict get $anchors $name]]
    if {$anchor eq "NULL"} {
      error "eco1: anchor of $name is not in the layout"
    }
    set place [$anchor getLocation]
  } else {
    set place [pin_centre $inst $added]
  }
  if {$place ne {}} {
    $inst setLocation {*}$place
  }
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

# new gates by name; registers keep the names of the RTL
proc name_new_cells {block kept} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name] || [string match eco1_* $name]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst rename eco1_$name
    }
  }
}
name_new_cells $block $kept
puts "eco1: [dict size $added] cells added"

# electrical repair and a first timing repair of the new logic on its global routes
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
check_placement
global_route -end_incremental
name_new_cells $block $kept

# the new nets, then setup and hold on extracted parasitics
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top
routed_repair $eco_setup_margin $eco_hold_margin $rules $bottom $top
name_new_cells $block $kept

# fill, checks and files as the release's final stage
set fillers {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement
file mkdir $build/eco
detailed_route -check_only -output_drc $build/eco/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept $name]} {
    $inst setPlacementStatus [dict get $kept $name]
  }
}

extract_parasitics -ext_model_file $rules
source flow/report.tcl
write_db $build/eco/$level.odb
