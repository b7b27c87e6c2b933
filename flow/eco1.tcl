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
# new loads on a start net hang behind a buffer of their own beside them, so that the start's paths keep
# their loads; without it the strobe's net to the slices took the intake's new gates and repair buffers,
# and the slices' cfg_epoch arrived 46 ps later than in the release, over the slice's input budget
proc pin_name {term} {
  return [string map {[ \\[ ] \\]} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}
set isolated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set start_driver 0
  set start_loads 0
  set new_loads {}
  foreach term [$net getITerms] {
    set name [[$term getInst] getName]
    if {[$term isOutputSignal]} {
      if {[dict exists $kept $name]} { set start_driver 1 }
    } elseif {[dict exists $added $name]} {
      lappend new_loads $term
    } else {
      incr start_loads
    }
  }
  if {!$start_driver || $start_loads == 0 || $new_loads eq {}} continue
  set x 0
  set y 0
  set pins {}
  foreach term $new_loads {
    lassign [[$term getInst] getLocation] lx ly
    incr x $lx
    incr y $ly
    lappend pins [get_pins [pin_name $term]]
  }
  set count [llength $new_loads]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins -buffer_name eco1_isolate -net_name eco1_isolate \
    -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  incr isolated
}
puts "eco1: new loads of $isolated start nets behind their own buffers"
detailed_placement
check_placement

# the repairs below may size start cells in place, but buffer only the new nets, so that the start's
# paths keep their wires
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set new_driver 0
  set start_loads 0
  foreach term [$net getITerms] {
    set start [dict exists $kept [[$term getInst] getName]]
    if {[$term isOutputSignal]} {
      if {!$start} { set new_driver 1 }
    } elseif {$start} {
      incr start_loads
    }
  }
  if {!$new_driver && $start_loads > 0} {
    $net setDoNotTouch 1
    lappend start_nets $net
  }
}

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

foreach net $start_nets {
  $net setDoNotTouch 0
}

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
