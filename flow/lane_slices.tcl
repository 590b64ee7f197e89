# lane columns from the slot map, keyed by lane, tile, field and bit
set handle [open $slot_map_file]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "lane"} {
    lassign $line - lane tile field bit west east y
    set lane_slot($lane,$tile,$field,$bit) [list $west $east $y]
  }
}
close $handle
if {![array size lane_slot]} {
  error "lane slices: no lane columns in the slot map"
}

# fence of the sweep, which the slices must not leave
set fence ""
foreach region [$block getRegions] {
  if {[$region getName] eq "sweep"} {
    set fence [lindex [$region getBoundaries] 0]
  }
}
if {$fence eq ""} {
  error "lane slices: no sweep fence"
}

# lane registers and their columns
# a field register's index counts the tile's bits first, so index i is bit i % bits of tile i / bits
set field_bits [dict create {*}$lane_fields]
set lane_registers {}
set lanes_seen {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![regexp $lane_register_pattern [string map {\\ {}} [$inst getName]] -> lane field index]} {
    continue
  }
  dict set lanes_seen $lane 1
  if {![dict exists $field_bits $field]} {
    continue
  }
  set bits [dict get $field_bits $field]
  set key "$lane,[expr {$index / $bits}],$field,[expr {$index % $bits}]"
  if {![info exists lane_slot($key)]} {
    error "lane slices: [$inst getName] has no column in the slot map"
  }
  lappend lane_registers [list $inst {*}$lane_slot($key) $lane "$field\[$index\]"]
}
if {[dict size $lanes_seen] != $lane_count} {
  error "lane slices: the netlist has [dict size $lanes_seen] lanes, the settings $lane_count"
}
if {[llength $lane_registers] != [array size lane_slot]} {
  error "lane slices: [llength $lane_registers] field registers in the netlist, [array size lane_slot] slots in the slot map"
}

# fixed cells in the fence rows, taps above all
set row_of {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax] && [$box xMin] <= [$fence xMin] && [$box xMax] >= [$fence xMax]} {
    dict set row_of [$box yMin] $row
    set taken([$box yMin]) {}
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [info exists taken([$box yMin])] && [$box xMax] > [$fence xMin] && [$box xMin] < [$fence xMax]} {
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
set lane_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lane_site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# each register takes the first free site from its column's west edge, in the fence row nearest its slot or the next
# one out; registers go west to east so that a tap pushes only the rest of its row
set lane_records {}
set lane_placed 0
set lane_near 0
foreach entry [lsort -real -index 1 $lane_registers] {
  lassign $entry inst west east slot_y lane pin
  set west [expr {$origin_x + round($west * $dbu)}]
  set east [expr {$origin_x + round($east * $dbu)}]
  set slot_y [expr {$origin_y + round($slot_y * $dbu)}]
  set width [[$inst getMaster] getWidth]
  lappend lane_records [format "%s lane%d %s %.3f %.3f %.3f" [$inst getName] $lane $pin [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] [expr {$slot_y / double($dbu)}]]
  set rows {}
  dict for {bottom row} $row_of {
    lappend rows [list $row $bottom [expr {abs($bottom + $lane_row_height / 2 - $slot_y)}]]
  }
  foreach candidate [lrange [lsort -integer -index 2 $rows] 0 4] {
    lassign $candidate row bottom
    set row_west [[$row getBBox] xMin]
    set x [expr {$row_west + (($west - $row_west + $lane_site_width - 1) / $lane_site_width) * $lane_site_width}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken($bottom) {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set x [expr {$row_west + (([lindex $span 1] - $row_west + $lane_site_width - 1) / $lane_site_width) * $lane_site_width}]
          set moved 1
        }
      }
    }
    if {2 * $x + $width > 2 * $east || $x + $width > [$fence xMax]} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
    lappend taken($bottom) [list $x [expr {$x + $width}]]
    incr lane_placed
    if {abs($bottom + $lane_row_height / 2 - $slot_y) <= $lane_row_height} {
      incr lane_near
    }
    break
  }
}
puts "lane slices: $lane_placed of [llength $lane_registers] field registers placed in their columns, $lane_near within one row of their slots"

set handle [open $out/slots.txt a]
puts $handle [join $lane_records "\n"]
close $handle
