set failures {}
set checks 0
set skipped ""

proc expect {condition message} {
  global failures checks
  incr checks
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $message
  }
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

if {[catch {

source $::env(CHECK_SETTINGS)

# release 1.0's settings name no plan, and stand every macro in the row
if {![info exists macro_plan]} {
  set macro_plan row
}
if {![info exists macro_faces]} {
  set macro_faces $macro_row
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# outline
expect {[$die xMin] == [$core xMin] && [$die yMin] == [$core yMin] && [$die xMax] == [$core xMax] && [$die yMax] == [$core yMax]} \
  "outline: the core is not the die"
expect {[near [expr {$core_width / $core_height}] $core_aspect 0.005]} \
  [format "outline: %.2f x %.2f um is not %.1f:1" $core_width $core_height $core_aspect]
expect {$core_width > $core_height} "outline: the long edge is not south"
expect {[near [expr {$core_height / $outline_grid}] [expr {round($core_height / $outline_grid)}] 1e-6]} \
  [format "outline: the height %.3f um is off the %.2f um grid" $core_height $outline_grid]

# utilization
# the starting figure counts the netlist's own cells and the macros, without the taps and repair buffers that the flow adds
set macro_area 0.0
set netlist_area 0.0
set placed_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # fillers and decaps would make a filled layout read as full
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    lappend cells $inst
    if {[$inst getSourceType] ni {DIST TIMING}} {
      set netlist_area [expr {$netlist_area + $area}]
    }
  }
}
set core_area [expr {$core_width * $core_height}]
set starting [expr {($macro_area + $netlist_area) / $core_area}]
set placed [expr {$placed_area / $core_area}]
expect {$starting >= $core_utilization - 0.03 && $starting <= $core_utilization + 0.01} \
  [format "utilization: %.1f%% from the netlist, against %.0f%%" [expr {100 * $starting}] [expr {100 * $core_utilization}]]
expect {$placed <= $placed_utilization_limit} \
  [format "utilization: %.1f%% placed, over %.0f%%" [expr {100 * $placed}] [expr {100 * $placed_utilization_limit}]]

# macro halos in database units
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]

# macro order, faces, abutment and channels
expect {[llength $macros] == [llength $macro_faces] / 2} "macros: [llength $macros] in the layout, [expr {[llength $macro_faces] / 2}] planned"
set row_top [$core yMax]
set row_bottom ""
set previous ""
set pair_index 0
set row_west ""
foreach {pattern face} $macro_row {
  set found [lmap inst $macros {expr {[string match "*$pattern.*" [$inst getName]] ? $inst : [continue]}}]
  expect {[llength $found] == 1} "macros: [llength $found] match $pattern"
  if {[llength $found] != 1} {
    set previous ""
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set wanted [expr {$face eq "east" ? "MY" : "R0"}]
  expect {[$inst getOrient] eq $wanted} "macros: $pattern is [$inst getOrient], not $wanted"
  expect {[$inst isFixed]} "macros: $pattern is not fixed"
  expect {[$box yMax] == $row_top} "macros: $pattern is not flush with the north edge"
  if {$row_bottom eq ""} {
    set row_bottom [$box yMin]
    set row_west [$box xMin]
  }
  expect {[$box yMin] == $row_bottom} "macros: $pattern is not aligned with the row"
  if {$previous ne ""} {
    lassign $previous previous_name previous_face previous_east
    set gap [expr {([$box xMin] - $previous_east) / $dbu}]
    if {$previous_face eq "east"} {
      set channel [lindex $channel_widths $pair_index]
      expect {[near $gap $channel 0.06]} [format "macros: the channel west of %s is %.3f um, not %.1f" $pattern $gap $channel]
      incr pair_index
    } else {
      expect {[near $gap 0.0 0.001]} [format "macros: %s does not abut its western neighbour (gap %.3f um)" $pattern $gap]
    }
  }
  set previous [list $pattern $face [$box xMax]]
  set row_east [$box xMax]
}
if {$row_west ne ""} {
  set row_width [expr {($row_east - $row_west) / $dbu}]
  expect {[near $row_width $macro_row_width 0.06]} [format "macros: the row is %.3f um, not %.2f" $row_width $macro_row_width]
}

# line macro stacks
if {$macro_plan eq "sides"} {
  expect {[near $core_width $macro_frame_width 0.001]} \
    [format "macros: the core is %.3f um wide, not the macro frame's %.2f um" $core_width $macro_frame_width]

  # the row is centred to the nearest site
  if {$row_west ne ""} {
    set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
    set west_margin [expr {($row_west - [$core xMin]) / $dbu}]
    set east_margin [expr {([$core xMax] - $row_east) / $dbu}]
    expect {abs($west_margin - $east_margin) <= $site_width + 0.001} \
      [format "macros: the row is off centre, %.3f um from the west edge and %.3f um from the east edge" $west_margin $east_margin]
  }

  # each stack hangs from the north edge on its own edge, every macro right under the one above it
  # the lower macros are mirrored north to south when the settings ask for it, so the read pins of a stack meet at the joint
  if {![dict exists $macro_stacks west]} {
    error "the settings have no west stack, under which the west pins go"
  }
  set stacked {}
  foreach {edge stack} $macro_stacks {
    if {$edge ni {west east}} {
      error "macro stack on an unknown edge $edge"
    }
    set above ""
    set stack_level 0
    foreach pattern $stack {
      set found [lmap inst $macros {expr {[string match "*$pattern.*" [$inst getName]] ? $inst : [continue]}}]
      expect {[llength $found] == 1} "macros: [llength $found] match $pattern"
      if {[llength $found] != 1} {
        set above ""
        incr stack_level
        continue
      }
      set inst [lindex $found 0]
      set box [$inst getBBox]
      set mirrored [expr {$stack_level > 0 && $stack_lower_mirrored}]
      if {$edge eq "west"} {
        set wanted [expr {$mirrored ? "R180" : "MY"}]
        expect {[$box xMin] == [$core xMin]} "macros: $pattern is not flush with the west edge"
      } else {
        set wanted [expr {$mirrored ? "MX" : "R0"}]
        expect {[$box xMax] == [$core xMax]} "macros: $pattern is not flush with the east edge"
      }
      expect {[$inst getOrient] eq $wanted} "macros: $pattern is [$inst getOrient], not $wanted"
      expect {[$inst isFixed]} "macros: $pattern is not fixed"
      if {$stack_level == 0} {
        expect {[$box yMax] == $row_top} "macros: $pattern is not flush with the north edge"
      } elseif {$above ne ""} {
        lassign $above above_pattern above_bottom
        set gap [expr {($above_bottom - [$box yMax]) / $dbu}]
        if {$gap < 0} {
          set message [format "macros: %s overlaps %s above it by %.3f um" $pattern $above_pattern [expr {-$gap}]]
        } else {
          set message [format "macros: %s stands %.3f um below %s instead of touching it" $pattern $gap $above_pattern]
        }
        expect {$gap == 0} $message
      }
      set above [list $pattern [$box yMin]]
      lappend stacked $pattern $edge $inst
      lappend members($edge) $inst
      incr stack_level
    }
  }

  # aprons of the slot map
  # the slot map counts from the south-west corner of the macros, and each apron must start at its macro's face and
  # keep clear of every macro outside its own stack
  set origin_x ""
  foreach inst $macros {
    set left [[$inst getBBox] xMin]
    if {$origin_x eq "" || $left < $origin_x} {
      set origin_x $left
    }
  }
  set handle [open $slot_map_file]
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    if {![string match apron* $line]} {
      continue
    }
    if {![regexp {^apron\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> pattern west east] || $west > $east} {
      error "line $line_number of $slot_map_file does not parse: $line"
    }
    lappend aprons($pattern) [list [expr {$origin_x + round($west * $dbu)}] [expr {$origin_x + round($east * $dbu)}]]
  }
  close $handle
  foreach {pattern edge inst} $stacked {
    set records [expr {[info exists aprons($pattern)] ? [llength $aprons($pattern)] : 0}]
    expect {$records == 1} "aprons: $records for $pattern in the slot map"
    if {$records != 1} {
      continue
    }
    lassign [lindex $aprons($pattern) 0] west east
    set box [$inst getBBox]
    if {$edge eq "west"} {
      set face [$box xMax]
      set start $west
    } else {
      set face [$box xMin]
      set start $east
    }
    expect {abs($start - $face) <= 1} \
      [format "aprons: the slot map puts the face of %s at %.3f um, the layout at %.3f um" $pattern [expr {$start / $dbu}] [expr {$face / $dbu}]]
    expect {$west >= [$core xMin] && $east <= [$core xMax]} "aprons: the apron of $pattern leaves the core"
    set crossed {}
    foreach macro $macros {
      if {$macro in $members($edge)} {
        continue
      }
      set keep [$macro getBBox]
      if {$west < [$keep xMax] + $halo_x && $east > [$keep xMin] - $halo_x && [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
        lappend crossed [$macro getName]
      }
    }
    expect {[llength $crossed] == 0} "aprons: the apron of $pattern runs into the halo of [join $crossed {, }]"
  }
}

# keep-outs around the macros
set intruders 0
foreach inst $cells {
  if {[$inst getSourceType] eq "DIST"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x && [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      incr intruders
      break
    }
  }
}
expect {$intruders == 0} "keep-outs: $intruders cells inside a macro halo"
set bad_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x && [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      incr bad_rows
      break
    }
  }
}
expect {$bad_rows == 0} "keep-outs: $bad_rows rows inside a macro halo"

# sweep lanes south of the level-1 pair
set sweep_box ""
foreach region [$block getRegions] {
  if {[$region getName] eq "sweep"} {
    set sweep_box [lindex [$region getBoundaries] 0]
  }
}
expect {$sweep_box ne ""} "sweep: no fence for the sweep lanes"
if {$sweep_box ne ""} {
  set pair_west 1e12
  set pair_east 0
  foreach pattern $sweep_pair {
    foreach inst $macros {
      if {[string match "*$pattern.*" [$inst getName]]} {
        set pair_west [expr {min($pair_west, [[$inst getBBox] xMin])}]
        set pair_east [expr {max($pair_east, [[$inst getBBox] xMax])}]
      }
    }
  }
  set centre [expr {([$sweep_box xMin] + [$sweep_box xMax]) / 2}]
  expect {$centre >= $pair_west && $centre <= $pair_east && [$sweep_box yMax] <= $row_bottom} "sweep: the fence is not south of the level-1 pair"
}

# pin sides, layers and order
set handle [open $pin_order_file]
set order(south) {}
set order(west) {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge port
  lappend order($edge) $port
}
close $handle
set listed [concat $order(south) $order(west)]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    expect {$layers eq [list $supply_pin_layer]} "pins: supply $name on $layers, not $supply_pin_layer"
    continue
  }
  expect {$name in $listed} "pins: $name is not in the pin order"
  if {[llength $pins] != 1} {
    expect 0 "pins: $name has [llength $pins] shapes"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set place($name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName] [$box yMin] [$box xMin] [$box yMax]]
}
set half [expr {([$core xMin] + [$core xMax]) / 2}]
set last -1
foreach port $order(south) {
  if {![info exists place($port)]} {
    expect 0 "pins: $port is not in the layout"
    continue
  }
  lassign $place($port) x y layer bottom left
  expect {$bottom == [$die yMin]} "pins: $port is not on the south edge"
  expect {$layer eq $south_pin_layer} "pins: $port is on $layer"
  expect {$x > $last} "pins: $port is out of order"
  set last $x
  if {[string match s_axis_* $port]} {
    expect {$x < $half} "pins: $port is not in the west half"
  } elseif {[string match m_axis_* $port]} {
    expect {$x > $half} "pins: $port is not in the east half"
  }
}
if {[info exists place(clk_core)]} {
  expect {abs([lindex $place(clk_core) 0] - $half) <= $pin_pitch * $dbu} "pins: clk_core is not at the centre of the south edge"
}
set last -1
foreach port $order(west) {
  if {![info exists place($port)]} {
    expect 0 "pins: $port is not in the layout"
    continue
  }
  lassign $place($port) x y layer bottom left
  expect {$left == [$die xMin]} "pins: $port is not on the west edge"
  expect {$layer eq $west_pin_layer} "pins: $port is on $layer"
  expect {$y > $last} "pins: $port is out of order"
  set last $y
}

# west pins under the west stack
if {$macro_plan eq "sides" && [info exists members(west)]} {
  set stack_bottom [tcl::mathfunc::min {*}[lmap inst $members(west) {[$inst getBBox] yMin}]]
  set pin_limit [expr {$stack_bottom - $halo_y}]
  foreach port $order(west) {
    if {[info exists place($port)]} {
      expect {[lindex $place($port) 5] <= $pin_limit} \
        [format "pins: %s reaches %.3f um, into the west stack's halo from %.3f um" $port [expr {[lindex $place($port) 5] / $dbu}] [expr {$pin_limit / $dbu}]]
    }
  }
}

# routing layers
set top_signal [$tech findLayer M7]
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  foreach name $layers {
    set layer [$tech findLayer $name]
    expect {$layer ne "NULL" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= [$top_signal getRoutingLevel]} "routing: $kind layer $name is outside M1 to M7"
  }
}
expect {[lindex $signal_layers end] eq "M7"} "routing: signals end at [lindex $signal_layers end], not M7"
foreach port [array names place] {
  set layer [$tech findLayer [lindex $place($port) 2]]
  expect {[$layer getRoutingLevel] <= [$top_signal getRoutingLevel]} "routing: pin $port on [$layer getName]"
}
# routed wires and vias of every signal net
# the wire is decoded step by step because this build's dbWire has no shape list
set top_level [$top_signal getRoutingLevel]
set decoder [odb::dbWireDecoder]
set routed_nets 0
set high_nets {}
set high_segments 0
set high_vias 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  incr routed_nets
  set high 0
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_VIA} {
      if {[[[$decoder getVia] getTopLayer] getRoutingLevel] > $top_level} {
        incr high_vias
        set high 1
      }
    } elseif {$step == $odb::dbWireDecoder_TECH_VIA} {
      if {[[[$decoder getTechVia] getTopLayer] getRoutingLevel] > $top_level} {
        incr high_vias
        set high 1
      }
    } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
      set layer [$decoder getLayer]
      if {![info exists level($layer)]} {
        set level($layer) [$layer getRoutingLevel]
      }
      if {$level($layer) > $top_level} {
        incr high_segments
        set high 1
      }
    }
  }
  if {$high} {
    lappend high_nets [$net getName]
  }
}
if {$routed_nets} {
  expect {[llength $high_nets] == 0} \
    "routing: [llength $high_nets] signal nets above M7 ($high_segments wire steps, $high_vias vias), first [lindex $high_nets 0]"
} else {
  set skipped "routing: no routed wires in the layout, so the signal wire layers were not checked"
}

puts [format "floorplan: %.2f x %.2f um, %.1f%% from the netlist, %.1f%% placed, %d macros, %d pins, %d routed nets" \
  $core_width $core_height [expr {100 * $starting}] [expr {100 * $placed}] [llength $macros] [array size place] $routed_nets]

} message]} {
  puts "floorplan check could not run: $message"
  exit 2
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {$skipped ne ""} {
  puts "SKIP $skipped"
}
puts "floorplan check: [expr {$checks - [llength $failures]}] of $checks passed"
exit [expr {[llength $failures] ? 1 : 0}]
