# both corners and the partitions' routed views, as in the routed stages, whose folder it writes
set ::env(STAGE) eco
source flow/common.tcl

read_db $::env(SPARE_START)
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom top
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

# spare groups from the plan's placement list
set file [open $build/spare/spares.tsv]
gets $file
set inserted {}
set spares {}
set ties {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] group name master_name x y orientation net_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spare: $name is in the start database"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orientation]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend inserted $inst
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend ties $net
  }
  if {[$master getType] eq "CORE_TIELOW"} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        $term connect $net
      }
    }
  } else {
    lappend spares $inst
    # every input to the group's tie net; outputs stay open
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} {
        $term connect $net
      }
    }
  }
}
close $file
global_connect
foreach inst $inserted {
  $inst setDoNotTouch 1
}
foreach net $ties {
  $net setDoNotTouch 1
}
puts "spare: [llength $spares] spare cells and [llength $ties] tie cells placed"

# open inputs would float
foreach inst $spares {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND}} continue
    if {[$term isInputSignal] && [$term getNet] eq "NULL"} {
      error "spare: [$inst getName]/[[$term getMTerm] getName] is open"
    }
  }
}
check_placement

# the tie nets, with every other wire kept
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top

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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
source flow/report.tcl
write_db $build/eco/$level.odb
