if {[catch {

# slot list
set handle [open $::env(SLOTS_FILE)]
set slots {}
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  # split on blanks, not as a Tcl list, so that the escaped brackets stay in the names
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields name macro pin west east slot_y
  if {[llength $fields] != 6 || ![string is double -strict $west] || ![string is double -strict $east] || ![string is double -strict $slot_y] || $west > $east} {
    error "line $line_number of $::env(SLOTS_FILE) does not parse: $line"
  }
  lappend slots [list $name $west $east $slot_y [string match lane* $macro]]
}
close $handle
if {![llength $slots]} {
  error "no registers in $::env(SLOTS_FILE)"
}

# layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(SLOTS_DEF)

set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getRows]]} {
  error "no rows in $::env(SLOTS_DEF)"
}
set dbu [expr {double([$block getDefUnits])}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]

# registers against their slots
# coordinates are absolute, as slot placement wrote them, with the die origin at 0 0
set near 0
set lane_total 0
set lane_near 0
set missing {}
set worst_name ""
set worst 0.0
set worst_x 0.0
set worst_y 0.0
foreach slot $slots {
  lassign $slot name west east slot_y in_lane
  incr lane_total $in_lane
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set outside [expr {max($west - $centre_x, $centre_x - $east, 0.0)}]
  set offset [expr {abs($centre_y - $slot_y)}]
  if {$outside == 0.0 && $offset <= $row_height} {
    incr near
    incr lane_near $in_lane
  } elseif {max($outside, $offset) > $worst} {
    set worst [expr {max($outside, $offset)}]
    set worst_name $name
    set worst_x $outside
    set worst_y $offset
  }
}

set total [llength $slots]
set share [expr {double($near) / $total}]
puts [format "slots: %d of %d sliced registers (%.1f%%) in their channels or lane columns and within %.2f um of their slots, %d no longer in the netlist" \
  $near $total [expr {100 * $share}] $row_height [llength $missing]]
puts [format "slots: %d of the %d lane registers at their slots" $lane_near $lane_total]
foreach name [lrange $missing 0 9] {
  puts "slots: $name is not in the layout"
}
if {[llength $missing] > 10} {
  puts "slots: [expr {[llength $missing] - 10}] more are not in the layout"
}
if {$worst_name ne ""} {
  puts [format "slots: largest miss %s, %.2f um outside its channel or column and %.2f um from its slot" $worst_name $worst_x $worst_y]
}

} message]} {
  puts "slot check could not run: $message"
  exit 2
}

set required_share 0.95
if {$share < $required_share} {
  puts [format "FAIL slots: %.1f%% within one row of their slots, under %.0f%%" [expr {100 * $share}] [expr {100 * $required_share}]]
  exit 1
}
puts "slot check passed"
exit 0
