# Partition budgets at the top. Each partition meets its own side of a port against its budget, and the
# top is held here to the rest, as flat timing's budget check counts it (scripts/flat_budgets.py): an
# output of a partition starts at the partition's mean register clock arrival plus the period, less the
# uncertainty and the budget, and an input of a partition must arrive by that mean plus the budget. The
# mean is the arrival at the partition's clock pin plus the mean of its own clock report at the slow
# corner; before the tree the clock is ideal and the mean is 0. An output counts from the clock pin at
# each corner, so that the fast corner, where the top's hold cells stand on these paths, does not start
# them at the slow corner's arrival; an input is bound at the slow corner's mean, which is later than the
# fast one's. These are setup bounds only (-max) and come on top of the partitions' timing models. The
# flow alone reads them: sign-off times the top with the models, and flat timing judges the budgets. The
# launch of an output counts here from a point of no common clock path, so the bound is the clock's
# reconvergence credit (about 10 ps) tighter than flat timing's.
# the budgets of the release's build, which other builds of the top share
source build/$level/budgets.tcl

# mean clock arrival of a partition's registers in its own clock report; spare flops, whose clock pins
# are tied, have none and are left out
proc budget_clock_inside {master} {
  set own {}
  set file [open [block_dir $master]/final/clocks.tsv]
  gets $file
  while {[gets $file line] >= 0} {
    set latency [lindex [split $line \t] 2]
    if {[string is double -strict $latency] && $latency > -1e30 && $latency < 1e30} {
      lappend own $latency
    }
  }
  close $file
  if {![llength $own]} {
    error "budgets: no register clock arrival in [block_dir $master]/final/clocks.tsv"
  }
  return [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
}

set budget_tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set budget_count 0
foreach budget_inst [[ord::get_db_block] getInsts] {
  set budget_master [[$budget_inst getMaster] getName]
  if {$budget_master ni $blocks} continue
  if {![dict exists $partition_budgets $budget_master]} {
    error "budgets: no budgets for partition $budget_master"
  }
  set budget_name [$budget_inst getName]
  set budget_mean 0.0
  set budget_inside 0.0
  set budget_reference {}
  if {$budget_tree} {
    set budget_inside [budget_clock_inside $budget_master]
    set budget_mean [expr {[get_property [get_pins $budget_name/clk] arrival_max_rise] + $budget_inside}]
    set budget_reference [list -reference_pin [get_pins $budget_name/clk]]
  }
  # pins of each group, the first group that matches a port holding it
  set budget_pins {}
  foreach pin [get_pins $budget_name/*] {
    set port [regsub {\[[0-9]+\]$} [string range [get_full_name $pin] [string length $budget_name/] end] {}]
    if {[lsearch -exact [lmap pattern $budget_skipped {string match $pattern $port}] 1] >= 0} continue
    set group -1
    set entries [dict get $partition_budgets $budget_master]
    for {set index 0} {$index < [llength $entries]} {incr index} {
      if {[lsearch -exact [lmap pattern [lindex $entries $index 0] {string match $pattern $port}] 1] >= 0} {
        set group $index
        break
      }
    }
    if {$group < 0} {
      error "budgets: no budget covers $budget_name/$port"
    }
    dict lappend budget_pins [list $group [get_property $pin direction]] $pin
  }
  dict for {key pins} $budget_pins {
    lassign $key group direction
    lassign [lindex [dict get $partition_budgets $budget_master] $group] patterns input output
    if {$direction eq "output"} {
      set delay [expr {$budget_inside + $budget_period - $budget_uncertainty - $output}]
      set_input_delay -clock clk -max $delay {*}$budget_reference $pins
    } elseif {$direction eq "input"} {
      set delay [expr {$budget_period - $budget_uncertainty - $budget_mean - $input}]
      set_output_delay -clock clk -max $delay $pins
    } else {
      error "budgets: $budget_name pin of direction $direction"
    }
    incr budget_count [llength $pins]
  }
  puts "budgets: $budget_name, mean clock arrival [format %.1f $budget_mean] ps"
}
puts "budgets: $budget_count partition pins bounded"
