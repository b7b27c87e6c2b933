# short nets from a partition pin to a port get no repair cells, because the top has no rows
# between the two.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $pass_through_um]
set kept 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set pin [lindex [$net getITerms] 0]
  if {![[[$pin getInst] getMaster] isBlock]} continue
  set port_box [$term getBBox]
  set pin_box [$pin getBBox]
  set dx [expr {max(0, max([$port_box xMin], [$pin_box xMin]) - min([$port_box xMax], [$pin_box xMax]))}]
  set dy [expr {max(0, max([$port_box yMin], [$pin_box yMin]) - min([$port_box yMax], [$pin_box yMax]))}]
  if {$dx + $dy > $reach} continue
  set_dont_touch [get_nets [$net getName]]
  incr kept
}
puts "pass-through: $kept nets kept free of repair cells"
