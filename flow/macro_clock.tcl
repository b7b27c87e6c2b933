# macro clock pins leave the clock net while the tree is built, because the tree builder would
# give them a balanced tree of their own.
proc detach_macro_clocks {block macros} {
  set detached {}
  set clock_net [[$block findBTerm clk] getNet]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $macros} continue
    lappend detached $iterm
  }
  foreach iterm $detached {
    $iterm disconnect
  }
  return $detached
}

# non-inverted tree nets
proc tree_nets {block} {
  set found {}
  set queue [list [list [[$block findBTerm clk] getNet] 0 ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted driver
    if {!$inverted && $driver ne ""} {
      lappend found [list $net $driver]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      # pin buffers are skipped, because a buffer that picked its own output net would drive itself.
      if {[string match *_clock_buffer_* [[$iterm getInst] getName]]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {![regexp {^(BUF|CKINV|INV)} $name]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set flip [expr {[string match *INV* $name] ? !$inverted : $inverted}]
        lappend queue [list [$output getNet] $flip $output]
      }
    }
  }
  return $found
}

# candidate tree nets
proc tree_candidates {block} {
  set candidates {}
  foreach item [tree_nets $block] {
    lassign $item net driver
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lassign [$driver getAvgXY] found x y
    lappend candidates [list $net [get_property $pin arrival_max_rise] $x $y]
  }
  return $candidates
}

# nearest arrival within reach
proc nearest_arrival {candidates px py reach delay target} {
  set best ""
  set best_cost 1e30
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    if {abs($x - $px) + abs($y - $py) > $reach} continue
    set cost [expr {abs($arrival + $delay - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

# each macro gets a clock buffer of its own beside its clock pins, because both pins of a
# register file load 50 fF.
proc attach_macro_clocks {block detached lead reach buffer buffer_delay} {
  set target [expr {[mean_clock_arrival clk slow] - $lead}]
  set candidates [tree_candidates $block]
  set pins_of {}
  foreach iterm $detached {
    dict lappend pins_of [[$iterm getInst] getName] $iterm
  }
  set master [[ord::get_db] findMaster $buffer]
  set reach [ord::microns_to_dbu $reach]
  set index 0
  dict for {name iterms} $pins_of {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found px py
      incr sum_x $px
      incr sum_y $py
    }
    set px [expr {$sum_x / [llength $iterms]}]
    set py [expr {$sum_y / [llength $iterms]}]
    set best [nearest_arrival $candidates $px $py $reach $buffer_delay $target]
    if {$best eq ""} {
      error "macro clock: no tree net within reach of $name"
    }
    set inst [odb::dbInst_create $block $master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $best
    [$inst findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    incr index
  }
  puts "macro clock: $index macros fed by buffers of their own, aiming at [format %.1f $target] ps"
}

# retarget with measured delays
proc retarget_macro_clocks {block lead reach} {
  set target [expr {[mean_clock_arrival clk slow] - $lead}]
  set candidates [tree_candidates $block]
  set reach [ord::microns_to_dbu $reach]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]]} continue
    set input [$inst findITerm A]
    set output_net [[$inst findITerm Y] getNet]
    set source [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    set load [lindex [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set arrival [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise]
    lassign [$inst getLocation] px py
    set best [nearest_arrival $candidates $px $py $reach [expr {$arrival - $source}] $target]
    if {$best ne "" && $best ne [$input getNet]} {
      $input disconnect
      $input connect $best
      incr moved
    }
  }
  puts "macro clock: $moved buffers moved to other tree nets"
}

proc report_macro_clocks {block macros lead} {
  set target [expr {[mean_clock_arrival clk slow] - $lead}]
  set least 1e30
  set most -1e30
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    foreach iterm [$inst getITerms] {
      if {![string match macro_clock_* [[$iterm getNet] getName]]} continue
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      set least [expr {min($least, $arrival)}]
      set most [expr {max($most, $arrival)}]
    }
  }
  puts "macro clock: macros' clock pins at [format %.1f $least] to [format %.1f $most] ps, aim [format %.1f $target] ps"
}

# partition latency from its own clock report, because the timing model's clock path holds only the
# early register-file and clock-gate pins.
proc block_clock_inside {master} {
  set own {}
  set file [open [block_dir $master]/final/clocks.tsv]
  gets $file
  while {[gets $file line] >= 0} {
    lappend own [lindex [split $line \t] 2]
  }
  close $file
  return [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
}

proc report_block_clocks {block blocks} {
  set target [mean_clock_arrival clk slow]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $blocks} continue
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set registers [expr {$arrival + [block_clock_inside $master]}]
    puts "block clock: [$inst getName] registers at [format %.1f $registers] ps, [format %+.1f [expr {$registers - $target}]] ps from the top's mean"
  }
}
