# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pins
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# straps, layer by layer
set lower M2
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset cut_pitch
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $layer]
  } else {
    add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch $cut_pitch
  }
  set lower $layer
}

# memory supply pins
define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# partition supply pins
foreach {cell layers} $grid_blocks {
  define_pdn_grid -name $cell -macro -cells $cell -voltage_domains CORE
  if {[llength $layers] > 2} {
    add_pdn_connect -grid $cell -layers [lrange $layers 0 1] -cut_pitch [lindex $layers 2]
  } else {
    add_pdn_connect -grid $cell -layers $layers
  }
}

pdngen

# straps are cut out over the partitions' north bands, where the top's buses run. A cut spans
# neighbouring partitions and channels, so that no short floating piece is left.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 8.5]
set core [$block getCoreArea]
foreach band $grid_free_bands {
  lassign $band cell layer_name depth
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} continue
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    set band_top [$box yMax]
    set band_bottom [expr {[$box yMax] - [ord::microns_to_dbu $depth]}]
  }
  set runs {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low - [$core xMin] < $reach} { set low [$core xMin] }
    if {[$core xMax] - $high < $reach} { set high [$core xMax] }
    if {[llength $runs] && $low - [lindex $runs end 1] < $reach} {
      lset runs end 1 [expr {max([lindex $runs end 1], $high)}]
    } else {
      lappend runs [list $low $high]
    }
  }
  set removed 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMax] <= $band_bottom || [$box yMin] >= $band_top} continue
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {$layer_name ni $layers} continue
          set middle [expr {([$box xMin] + [$box xMax]) / 2}]
          foreach run $runs {
            if {$middle > [lindex $run 0] && $middle < [lindex $run 1]} {
              odb::dbSBox_destroy $box
              incr removed
              break
            }
          }
          continue
        }
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach run $runs {
          set kept {}
          foreach piece $pieces {
            lassign $piece low high
            if {$high <= [lindex $run 0] || $low >= [lindex $run 1]} {
              lappend kept $piece
              continue
            }
            if {$low < [lindex $run 0]} { lappend kept [list $low [lindex $run 0]] }
            if {$high > [lindex $run 1]} { lappend kept [list [lindex $run 1] $high] }
          }
          set pieces $kept
        }
        if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} continue
        set shape [$box getWireShapeType]
        set layer [$box getTechLayer]
        lassign [list [$box yMin] [$box yMax]] low_y high_y
        odb::dbSBox_destroy $box
        incr removed
        foreach piece $pieces {
          odb::dbSBox_create $swire $layer [lindex $piece 0] $low_y [lindex $piece 1] $high_y $shape
        }
      }
    }
  }
  puts "grid: $removed shapes on $layer_name left out over the north bands of $cell"
}
