set block [ord::get_db_block]

# scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count > $scan_chains * $scan_chain_max} {
  error "scan: $count flops do not fit in $scan_chains chains of $scan_chain_max"
}

# serpentine order by band
proc serpentine {flops band direction} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer -$direction [dict keys $rows]] {
    set sense [expr {$eastward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $sense -index 1 [dict get $rows $row]]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# drop the old scan_out driver
proc free_output {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { $term disconnect }
  }
}

set band [ord::microns_to_dbu $scan_band]
set scan_out_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set by_x [lsort -integer -index 1 $flops]
set longest 0
# each chain takes a vertical strip of flops, running away from the scan edge in the west half and
# back in the east half, to keep both of its ends near the scan pins.
set chain_report [open $build/$stage/scan_chains.tsv w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $by_x $first $last]
  set middle [expr {[llength $strip] / 2}]
  set away [expr {$scan_edge eq "north" ? "decreasing" : "increasing"}]
  set back [expr {$scan_edge eq "north" ? "increasing" : "decreasing"}]
  set order [concat [serpentine [lrange $strip 0 [expr {$middle - 1}]] $band $away] \
                    [serpentine [lrange $strip $middle end] $band $back]]
  set longest [expr {max($longest, [llength $order])}]

  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    puts $chain_report "$chain\t[$inst getName]"
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the chain ends in a buffer of its own to keep the port's load off the functional net.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_term getNet]
  $out_term disconnect
  if {[llength [$out_net getBTerms]] == 0} {
    free_output $out_net
    if {[llength [$out_net getITerms]] == 0} { odb::dbNet_destroy $out_net }
  }
  set end_net [$block findNet "scan_out\[$chain\]"]
  if {$end_net eq "NULL"} {
    set end_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  }
  set buffer [odb::dbInst_create $block $scan_out_buffer scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $end_net
  $out_term connect $end_net
}
close $chain_report

# cells left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} continue
    set loads 0
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL"} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
puts "scan stitch: $count flops in $scan_chains chains, the longest $longest"
