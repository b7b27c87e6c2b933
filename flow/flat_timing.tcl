set corner $::env(CORNER)
set mode func
if {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) ne ""} {
  set mode $::env(FLAT_MODE)
}
set out $::env(FLAT_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set partitions {u_slice0 hpm_slice u_slice1 hpm_slice u_slice2 hpm_slice u_slice3 hpm_slice u_copy hpm_copy}

# libraries
foreach flavour {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_${corner_tag}_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists and parasitics, from the release unless LEVEL_DIRS names another build of a level
set level_dirs {hpm_slice build/hpm_slice hpm_copy build/hpm_copy hpm_top build/hpm_top}
if {[info exists ::env(LEVEL_DIRS)]} {
  foreach pair $::env(LEVEL_DIRS) {
    dict set level_dirs {*}[split $pair =]
  }
}
foreach level {hpm_slice hpm_copy hpm_top} {
  read_verilog [dict get $level_dirs $level]/final/$level.v
}
link_design hpm_top

read_spef [dict get $level_dirs hpm_top]/final/hpm_top.spef
dict for {instance level} $partitions {
  read_spef -path $instance [dict get $level_dirs $level]/final/$level.spef
}

set ::clock_tree_built 1
read_sdc constraints/hpm_top_$mode.sdc
# the top's false path into the partitions' scan pins is carried on to the chains' first flops,
# which end those paths once the partitions are flat. Shift mode times these paths.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*] -through [get_pins {u_slice*/scan_in* u_copy/scan_in*}]
}
# the register files take the partitions' derates, since they have a typical view only
foreach level {hpm_slice hpm_copy} {
  set text [open constraints/${level}_$mode.sdc]
  foreach line [split [read $text] \n] {
    if {[string match "set_timing_derate *get_lib_cells*" $line]} { eval $line }
  }
  close $text
}

# the levels' files serve both corners and give the memories' hold checks the FF bound, so the SS one is
# applied here
if {$corner eq "slow"} {
  set_timing_derate -early 1.69 -cell_check [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x128 */fakeram_256x64}]
}

# path reports
report_checks -path_delay max -group_path_count 20 -format end > $out/setup_end.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_end.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/hold.txt

# driver of a load pin
proc driver_pin {pin} {
  set driver ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set driver [[$edge from] pin]
    }
  }
  $edges finish
  if {$driver eq ""} {
    error "flat timing: no driver for [get_full_name $pin]"
  }
  return $driver
}

# clock gate above a net
proc gate_above {driver} {
  global net_gate cell_kind
  set key [get_full_name $driver]
  if {[info exists net_gate($key)]} {
    return $net_gate($key)
  }
  if {[$driver is_top_level_port]} {
    return [set net_gate($key) -]
  }
  set instance [$driver instance]
  set master [get_property $instance ref_name]
  if {[string match ICG* $master]} {
    return [set net_gate($key) [get_full_name $instance]]
  }
  if {![info exists cell_kind($master)]} {
    set cell [lindex [get_lib_cells */$master] 0]
    set cell_kind($master) [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
  }
  if {!$cell_kind($master)} {
    error "flat timing: clock path through $master [get_full_name $instance], neither buffer, inverter nor clock gate"
  }
  set input [get_pins -of_objects $instance -filter "direction == input"]
  return [set net_gate($key) [gate_above [driver_pin $input]]]
}

# register clock arrivals
set clocks [open $out/clocks.tsv w]
puts $clocks "level\tpin\tlatency_ps\tgated\tgate"
# spare flops have their clock pins tied, and no arrival
set tied 0
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level top
  dict for {instance partition} $partitions {
    if {[string match $instance/* $name]} { set level $instance }
  }
  set driver [driver_pin $pin]
  if {![$driver is_top_level_port] && [string match TIE* [get_property [$driver instance] ref_name]]} {
    incr tied
    continue
  }
  set gate [gate_above $driver]
  set gated [expr {$gate ne "-"}]
  puts $clocks "$level\t$name\t[format %.1f [get_property $pin arrival_max_rise]]\t$gated\t$gate"
}
close $clocks
puts "flat timing: $tied register clock pins tied, left out of the clock table"

# partition pin timing
proc leaf_pins {net} {
  set leaves {}
  foreach leaf [get_pins -quiet -of_objects $net] {
    if {![get_property $leaf is_hierarchical]} {
      lappend leaves $leaf
    }
  }
  return $leaves
}

set ports [open $out/ports.tsv w]
puts $ports "instance\tpin\tdirection\tarrival_max\tslack_max"
dict for {instance level} $partitions {
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    set name [string range [get_full_name $pin] [string length $instance/] end]
    set arrival nan
    set slack nan
    if {$direction eq "input"} {
      set net [get_nets -quiet $instance/$name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    foreach leaf [leaf_pins $net] {
      set inside [string match $instance/* [get_full_name $leaf]]
      set leaf_direction [get_property $leaf direction]
      if {$direction eq "input" && $inside && $leaf_direction eq "input"} {
        set value [get_property $leaf arrival_max]
        if {$value ne "" && ($arrival eq "nan" || $value > $arrival)} {
          set arrival $value
          set slack [get_property $leaf slack_max]
        }
      }
      if {$direction eq "output" && !$inside && $leaf_direction eq "input"} {
        set value [get_property $leaf slack_max]
        if {$value ne "" && ($slack eq "nan" || $value < $slack)} {
          set slack $value
          set arrival [get_property $leaf arrival_max]
        }
      }
    }
    puts $ports "$instance\t$name\t$direction\t$arrival\t$slack"
  }
}
close $ports

# top port timing
set top_ports [open $out/top_ports.tsv w]
puts $top_ports "port\tdirection\tarrival_max\tarrival_min\tslack_max\tslack_min\tslew_max"
foreach port [concat [all_inputs] [all_outputs]] {
  set row [list [get_full_name $port] [get_property $port direction]]
  foreach property {arrival_max arrival_min slack_max slack_min slew_max} {
    lappend row [get_property $port $property]
  }
  puts $top_ports [join $row \t]
}
close $top_ports

# clock arrival at port loads
set clock_late {}
set clock_early {}
foreach leaf [leaf_pins [get_nets -of_objects [get_ports clk]]] {
  if {[get_property $leaf direction] eq "input"} {
    lappend clock_late [get_property $leaf arrival_max_rise]
    lappend clock_early [get_property $leaf arrival_min_rise]
  }
}

# summary
set summary [open $out/summary.txt w]
puts $summary "corner $corner"
puts $summary "mode $mode"
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $summary "clock_port_late_ps [format %.1f [tcl::mathfunc::max {*}$clock_late]]"
puts $summary "clock_port_early_ps [format %.1f [tcl::mathfunc::min {*}$clock_early]]"
close $summary
