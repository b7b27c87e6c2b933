# output nets take the cell's name with _y, because a net and a cell of one name clash in the netlist.
proc clock_cell {block master name net x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_y]
  $output setSigType CLOCK
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc build_clock_trunk {block blocks trunk_cell pin_cell strip_top} {

  set clock_net [[$block findBTerm clk] getNet]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set core [$block getCoreArea]
  set core_bottom [ord::dbu_to_microns [$core yMin]]

  # loads off the port net
  set loads {}
  foreach iterm [$clock_net getITerms] {
    lappend loads $iterm
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set root [clock_cell $block $trunk_cell clock_trunk_root $clock_net $port_x $core_bottom]

  # loads sorted by place
  set slices {}
  set copy {}
  set north {}
  set centre {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $blocks} {
      if {[[$inst getMaster] getName] eq "hpm_copy"} {
        set copy $iterm
      } else {
        lappend slices $iterm
      }
      continue
    }
    lassign [pin_place $iterm] x y
    if {$y > $strip_top} {
      lappend north $iterm
    } else {
      lappend centre $iterm
    }
  }

  # west and east branches
  set west {}
  set east {}
  foreach iterm $slices {
    lassign [pin_place $iterm] x y
    if {$x < $port_x} { lappend west [list $x $y $iterm] } else { lappend east [list $x $y $iterm] }
  }
  set index 0
  foreach {side pins} [list west $west east $east] {
    set xs [lmap pin $pins {lindex $pin 0}]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set branch [clock_cell $block $trunk_cell clock_trunk_$side $root $middle $core_bottom]
    foreach pin $pins {
      lassign $pin x y iterm
      set net [clock_cell $block $pin_cell block_clock_buffer_$index $branch $x $core_bottom]
      $iterm connect $net
      incr index
    }
  }

  # north branch and taps
  lassign [pin_place $copy] copy_x copy_y
  set branch [clock_cell $block $trunk_cell clock_trunk_north $root $port_x [expr {$copy_y + 1.0}]]
  set net [clock_cell $block $pin_cell block_clock_buffer_$index $branch $copy_x [expr {$copy_y + 1.0}]]
  $copy connect $net
  set taps {}
  foreach {group sinks} [list centre $centre north $north] {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [pin_place $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    set tap [clock_cell $block $trunk_cell clock_tap_$group $branch $x $y]
    foreach iterm $sinks {
      $iterm connect $tap
    }
    lappend taps $tap
    puts "clock trunk: tap $group with [llength $sinks] sinks at ([format %.1f $x], [format %.1f $y])"
  }
  return $taps
}

# gated nets behind the taps
proc gated_clock_nets {taps} {
  set nets {}
  foreach tap $taps {
    foreach iterm [$tap getITerms] {
      set inst [$iterm getInst]
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return $nets
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# registers behind a net
proc tap_registers {tap_name {through_gates 0}} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      if {[$net getName] eq $tap_name} {
        lappend pins $pin
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      if {[string match ICG* [[$driver getMaster] getName]]} {
        if {!$through_gates} break
        set input [$driver findITerm CLK]
      } else {
        set input [$driver findITerm A]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
  }
  return $pins
}

# mean arrival of each group
proc clock_groups {block blocks} {
  set groups {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $blocks} continue
    set pin [get_pins [$inst getName]/clk]
    dict set groups [$inst getName] [expr {[get_property $pin arrival_max_rise] + [block_clock_inside $master]}]
  }
  foreach group {centre north} {
    dict set groups $group [mean_arrival [tap_registers clock_tap_${group}_y]]
  }
  return $groups
}

# delay a group's clock
proc delay_clock_group {block group cells master} {
  if {$group in {centre north}} {
    set cell [$block findInst clock_tap_$group]
  } else {
    set net [[[$block findInst $group] findITerm clk] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
    }
  }
  set input [$cell findITerm A]
  lassign [$cell getLocation] x y
  for {set index 0} {$index < $cells} {incr index} {
    set net [$input getNet]
    set name clock_delay_[incr ::clock_delay_count]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_y]
    $output setSigType CLOCK
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $input disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $output
    $input connect $output
  }
}

# balance to the latest group
proc balance_clock_groups {block blocks coarse coarse_ps fine fine_ps tolerance} {
  set ::clock_delay_count 0
  set target ""
  for {set round 0} {$round < 8} {incr round} {
    set groups [clock_groups $block $blocks]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $groups]]
    }
    set added 0
    dict for {group arrival} $groups {
      set lag [expr {$target - $arrival}]
      puts "clock trunk: $group at [format %.1f $arrival] ps, [format %+.1f [expr {-$lag}]] ps from the aim"
      if {$lag <= $tolerance} continue
      set cells [expr {int($lag / $coarse_ps)}]
      if {$cells > 0} {
        delay_clock_group $block $group $cells $coarse
      } else {
        delay_clock_group $block $group [expr {max(1, int($lag / $fine_ps + 0.5))}] $fine
      }
      incr added
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
  }
  puts "clock trunk: $::clock_delay_count delay cells, aim [format %.1f $target] ps"
}

# each clock gate is moved to the tree net that brings its registers nearest the free-running mean,
# because the tree builder does not balance gated branches against the rest.
proc rehang_clock_gates {block reach} {
  set free {}
  foreach group {centre north} {
    set free [concat $free [tap_registers clock_tap_${group}_y]]
  }
  set target [mean_arrival $free]
  set reach [ord::microns_to_dbu $reach]
  foreach pass {1 2} {
    set candidates [tree_candidates $block]
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set input [$inst findITerm CLK]
      set gated [tap_registers [[[$inst findITerm GCLK] getNet] getName]]
      if {![llength $gated]} continue
      set offset [expr {[mean_arrival $gated] - [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      lassign [$inst getLocation] x y
      set best [nearest_arrival $candidates $x $y $reach $offset $target]
      if {$best ne "" && $best ne [$input getNet]} {
        $input disconnect
        $input connect $best
      }
    }
    estimate_parasitics -placement
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [tap_registers [[[$inst findITerm GCLK] getNet] getName]]
    if {![llength $gated]} continue
    puts "clock trunk: [$inst getName] registers at [format %.1f [mean_arrival $gated]] ps, free-running ones at [format %.1f $target] ps"
  }
}

# a group's delay cells
proc clock_delay_chain {block group} {
  if {$group in {centre north}} {
    set cell [$block findInst clock_tap_$group]
  } else {
    set net [[[$block findInst $group] findITerm clk] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
    }
  }
  set chain {}
  while 1 {
    set net [[$cell findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clock_delay_* [$driver getName]]} break
    lappend chain $driver
    set cell $driver
  }
  return $chain
}

# rebalance on extracted parasitics, because routing moves the groups apart again.
proc rebalance_routed_clock {block blocks coarse coarse_ps fine fine_ps tolerance} {
  set ::clock_delay_count 0
  foreach inst [$block getInsts] {
    if {[regexp {^clock_delay_(\d+)$} [$inst getName] -> index]} {
      set ::clock_delay_count [expr {max($::clock_delay_count, $index)}]
    }
  }
  # the groups without delay cells (the slices) set the aim.
  set groups [clock_groups $block $blocks]
  set target 0.0
  dict for {group arrival} $groups {
    if {![llength [clock_delay_chain $block $group]]} { set target [expr {max($target, $arrival)}] }
  }
  set touched {}
  dict for {group arrival} $groups {
    set lag [expr {$target - $arrival}]
    puts "clock trunk: routed, $group at [format %.1f $arrival] ps, [format %+.1f [expr {-$lag}]] ps from the aim"
    if {abs($lag) <= $tolerance} continue
    set chain [clock_delay_chain $block $group]
    if {$lag > 0} {
      set cells [expr {int($lag / $coarse_ps)}]
      set master $coarse
      if {$cells == 0} {
        set cells [expr {max(1, int($lag / $fine_ps + 0.5))}]
        set master $fine
      }
      set first [expr {$::clock_delay_count + 1}]
      if {$group in {centre north}} {
        set head [$block findInst clock_tap_$group]
      } else {
        foreach iterm [[[[$block findInst $group] findITerm clk] getNet] getITerms] {
          if {[$iterm isOutputSignal]} { set head [$iterm getInst] }
        }
      }
      lappend touched [[[$head findITerm A] getNet] getName]
      delay_clock_group $block $group $cells $master
      for {set index $first} {$index <= $::clock_delay_count} {incr index} {
        lappend touched clock_delay_${index}_y
      }
      continue
    }
    # late group sheds delay cells
    set excess [expr {-$lag}]
    foreach cell $chain {
      set delay [expr {[[$cell getMaster] getName] eq $coarse ? $coarse_ps : $fine_ps}]
      if {$delay > $excess + $tolerance} continue
      set input [[$cell findITerm A] getNet]
      set output [[$cell findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      lappend touched [$input getName]
      set excess [expr {$excess - $delay}]
      if {$excess <= $tolerance} break
    }
  }
  return [lmap name [lsort -unique $touched] {
    set net [$block findNet $name]
    expr {$net eq "NULL" ? [continue] : $net}
  }]
}

# reroute changed clock nets
proc route_clock_changes {block nets bottom top} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_delay_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top
}

# routed balance rounds
proc balance_routed_clock {block blocks spef corners rules bottom top} {
  global clock_delay_cells clock_tolerance
  foreach round {1 2 3} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    global_route -start_incremental
    set nets [rebalance_routed_clock $block $blocks {*}$clock_delay_cells $clock_tolerance]
    if {![llength $nets]} {
      global_route -end_incremental
      return
    }
    route_clock_changes $block $nets $bottom $top
  }
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  dict for {group arrival} [clock_groups $block $blocks] {
    puts "clock trunk: routed, left with $group at [format %.1f $arrival] ps"
  }
}
