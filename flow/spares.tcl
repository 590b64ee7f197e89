# spare pool, placed after global placement and legalized with the rest
# clusters stand at the logic's centroid in each grid square that holds enough of it, one more at each unit that a
# late change is most likely to touch, and more where a logic cell is still out of reach

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# where clusters may stand
# the slice channels run between the macros, so every cluster stays south of the lowest macro's halo, and out of the
# sweep fence
set top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set top [expr {min($top, [[$inst getBBox] yMin] - round(($macro_halo_y + $spare_margin) * $dbu))}]
  }
}
set keep_out {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set margin [expr {round($spare_margin * $dbu)}]
    lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set left [expr {[$core xMin] + round($spare_margin * $dbu)}]
set right [expr {[$core xMax] - round($spare_margin * $dbu)}]
set bottom [expr {[$core yMin] + round($spare_margin * $dbu)}]

proc spare_site {x y} {
  global left right bottom top keep_out
  set x [expr {min(max($x, $left), $right)}]
  set y [expr {min(max($y, $bottom), $top)}]
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list $x0 $y [expr {$x - $x0}]] [list $x1 $y [expr {$x1 - $x}]] [list $x $y0 [expr {$y - $y0}]]]
      if {$y1 < $top} {
        lappend moves [list $x $y1 [expr {$y1 - $y}]]
      }
      set best [lindex [lsort -real -index 2 $moves] 0]
      set x [lindex $best 0]
      set y [lindex $best 1]
    }
  }
  return [list $x $y]
}

# logic cells, taps and the macros aside
set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getSourceType] eq "DIST"} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# grid clusters
set pitch [expr {round($spare_pitch * $dbu)}]
set clusters {}
for {set x0 [$core xMin]} {$x0 < [$core xMax]} {incr x0 $pitch} {
  for {set y0 [$core yMin]} {$y0 < $top} {incr y0 $pitch} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach cell $logic {
      lassign $cell name x y
      if {$x >= $x0 && $x < $x0 + $pitch && $y >= $y0 && $y < min($y0 + $pitch, $top)} {
        incr count
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {$count < $spare_min_cells} {
      continue
    }

    # a square whose centroid is pushed out of the fence can land beside its neighbour's cluster
    lassign [spare_site [expr {$sum_x / $count}] [expr {$sum_y / $count}]] cx cy
    set near 0
    foreach cluster $clusters {
      if {hypot($cx - [lindex $cluster 1], $cy - [lindex $cluster 2]) < $pitch / 3} {
        set near 1
      }
    }
    if {!$near} {
      lappend clusters [list grid $cx $cy]
    }
  }
}

# unit clusters, at each unit's centroid south of the macros
foreach unit $spare_units {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach cell $logic {
    lassign $cell name x y
    if {[string match $unit.* $name] && $y < $top} {
      incr count
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$count == 0} {
    error "spares: no cells of $unit south of the macros"
  }
  lappend clusters [list $unit {*}[spare_site [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
}

# reach
# a cell farther than the reach from every cluster gets one of its own, and the farthest goes first
# cells in the fence, the channels or beside the macros, where no cluster may stand, only have their distance reported,
# and a cell at the core's edge gets a cluster a margin inside it
set reach [expr {round($spare_reach * $dbu)}]
set nearest {}
set free {}
foreach cell $logic {
  lassign $cell name x y
  set distance 1e18
  foreach cluster $clusters {
    lassign $cluster - cx cy
    set distance [expr {min($distance, hypot($x - $cx, $y - $cy))}]
  }
  lappend nearest $distance
  set is_free [expr {$y < $top}]
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set is_free 0
    }
  }
  lappend free $is_free
}
while 1 {
  set worst 0
  set worst_index -1
  set index 0
  foreach distance $nearest is_free $free {
    if {$is_free && $distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $reach} {
    break
  }
  set cluster [list reach {*}[spare_site {*}[lrange [lindex $logic $worst_index] 1 2]]]
  lassign $cluster - cx cy
  set nearest [lmap cell $logic distance $nearest {
    expr {min($distance, hypot([lindex $cell 1] - $cx, [lindex $cell 2] - $cy))}
  }]
  lappend clusters $cluster
}
set north 0
set north_worst 0
set fenced 0
set fenced_worst 0
foreach cell $logic distance $nearest is_free $free {
  if {$is_free} {
    continue
  }
  if {[lindex $cell 2] >= $top} {
    incr north
    set north_worst [expr {max($north_worst, $distance)}]
  } else {
    incr fenced
    set fenced_worst [expr {max($fenced_worst, $distance)}]
  }
}
puts [format "spares: every logic cell where a cluster may stand within %.1f um of one" $spare_reach]
puts [format "spares: %d logic cells in the channels and halos north of the macro row's foot, the farthest %.1f um from a cluster" $north [expr {$north_worst / $dbu}]]
puts [format "spares: %d logic cells in the fences, the farthest %.1f um from a cluster" $fenced [expr {$fenced_worst / $dbu}]]

# cells of each cluster
# every input but the flops' clock is tied low, so each output is constant, and the flops hang on the clock net to
# join the register tree
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clusters [lsort -integer -index 1 $clusters]
set index 0
set added 0
foreach cluster $clusters {
  lassign $cluster kind cx cy
  set tag [format "c%02d" $index]
  set cells {}
  foreach {master_name count} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    regexp {^([A-Z0-9]+?)x[0-9]+} $master_name -> short
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [odb::dbInst_create $block $master "$spare_prefix${tag}_[string tolower $short]_$n"]
    }
  }

  # ties
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq $spare_clock_pin} {
        $iterm connect $clock_net
      } else {
        lappend pins $iterm
      }
    }
  }
  set tie_master [[ord::get_db] findMaster $spare_tie_cell]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_output [$mterm getName]
    }
  }
  set ties 0
  for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master "$spare_prefix${tag}_tielo_$ties"]
    set net [odb::dbNet_create $block "$spare_prefix${tag}_lo_$ties"]
    [$tie findITerm $tie_output] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $tie
    incr ties
  }

  # a block of rows at the cluster's place, which the legalizer then fits in among the logic
  set row_width [expr {([::tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]] + $spare_rows - 1) / $spare_rows}]
  set x [expr {$cx - $row_width / 2}]
  set y [expr {$cy - $spare_rows * $row_height / 2}]
  set row 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $cx + $row_width / 2 && $row < $spare_rows - 1} {
      incr row
      set x [expr {$cx - $row_width / 2}]
    }
    $inst setLocation $x [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr x $width

    # a spare flop left free, since the tree builder stops on a flop that must not be touched
    if {[$inst findITerm $spare_clock_pin] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "spares: cluster %s (%s) at %.2f %.2f um, %d cells, %d ties" $tag $kind [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $cells] $ties]
  incr added [llength $cells]
  incr index
}

# supplies of the new cells, by the rules that the power grid stage set
global_connect
puts "spares: $added cells in $index clusters, [llength $logic] logic cells placed"
