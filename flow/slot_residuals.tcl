# share of sliced registers whose row lies within one row height of their slot, inside their channel
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set handle [open $out/slots.txt]
set total 0
set near 0
set missing 0
set worst 0.0
while {[gets $handle line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line name macro pin west east slot_y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  incr total
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set offset [expr {abs($centre_y - $slot_y)}]
  if {$centre_x >= $west && $centre_x <= $east && $offset <= $row_height} {
    incr near
  } else {
    set worst [expr {max($worst, $offset)}]
  }
}
close $handle
set share [expr {$total ? 100.0 * $near / $total : 0.0}]
puts [format "slot residuals: %d of %d sliced registers (%.1f%%) within one row of their slots, %d no longer in the netlist, largest miss %.2f um" $near $total $share $missing $worst]
