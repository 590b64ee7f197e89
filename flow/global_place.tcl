source flow/settings.tcl
set out $::env(FLOW_OUT)

read_db $out/2_power_grid.odb
source flow/libraries.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# slot map
set handle [open $slot_map_file]
while {[gets $handle line] >= 0} {
  switch [lindex $line 0] {
    channel {
      lassign $line - index west east west_macro east_macro
      set channel_of($west_macro) [list $west $east east]
      set channel_of($east_macro) [list $west $east west]
    }
    apron {
      lassign $line - macro west east
      set face [dict get $macro_faces $macro]
      set channel_of($macro) [list $west $east $face]
      set apron($macro) 1
    }
    slot {
      lassign $line - macro pin face_x y
      set slot($macro,$pin) [list $face_x $y]
    }
  }
}
close $handle

# macro frame origin, from which the slot map counts
set macro_of {}
set origin_x 1e12
set origin_y 1e12
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach {pattern face} $macro_faces {
    if {[string match "*$pattern.*" [$inst getName]]} {
      dict set macro_of [$inst getName] $pattern
      set origin_x [expr {min($origin_x, [[$inst getBBox] xMin])}]
      set origin_y [expr {min($origin_y, [[$inst getBBox] yMin])}]
    }
  }
}
if {[dict size $macro_of] != [llength $macro_faces] / 2} {
  error "slot placement: [dict size $macro_of] of [expr {[llength $macro_faces] / 2}] macros found"
}

# the slot map must describe this floorplan, so every macro face is checked against it
foreach {name pattern} $macro_of {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set face [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
  set mapped [expr {$origin_x + round([lindex $slot($pattern,rd_out\[0\]) 0] * $dbu)}]
  if {abs($face - $mapped) > 1} {
    error "slot placement: the slot map puts the face of $pattern at [expr {$mapped / double($dbu)}] um, the floorplan at [expr {$face / double($dbu)}] um"
  }
}

# slice registers and the macro pin each one serves
# a slice register is a word register of a macro port: the read-data register on rd_out, or a write-word register that
# reaches wd_in through the write select alone. Registers further in follow their logic, because the channel's
# mouth cannot carry all their wires (run record "Channel slicing")
proc macro_pin_behind {iterm} {
  global macro_of
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] && [dict exists $macro_of [$inst getName]]} {
      return [list 0 [dict get $macro_of [$inst getName]] [[$driver getMTerm] getName]]
    }
  }
  return {}
}

proc macro_pin_ahead {iterm depth} {
  global macro_of slice_trace_depth
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > $slice_trace_depth} {
    return {}
  }
  set best {}
  set loads [$net getITerms]
  if {[llength $loads] > 32} {
    return {}
  }
  foreach load $loads {
    if {![$load isInputSignal] || [$load isClocked]} {
      continue
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[dict exists $macro_of [$inst getName]] && [string match wd_in* [[$load getMTerm] getName]]} {
        return [list $depth [dict get $macro_of [$inst getName]] [[$load getMTerm] getName]]
      }
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} {
        continue
      }
      set found [macro_pin_ahead $output [expr {$depth + 1}]]
      if {[llength $found] && ([llength $best] == 0 || [lindex $found 0] < [lindex $best 0])} {
        set best $found
      }
    }
  }
  return $best
}

set sliced {}
set untraced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$inst getName]
  set wanted 0
  foreach pattern $slice_patterns {
    if {[string match $pattern $name]} {
      set wanted 1
    }
  }
  if {!$wanted} {
    continue
  }
  set behind {}
  set ahead {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D"} {
      set behind [macro_pin_behind $iterm]
    } elseif {[$iterm isOutputSignal]} {
      set found [macro_pin_ahead $iterm 0]
      if {[llength $found]} {
        set ahead $found
      }
    }
  }
  if {[llength $ahead] && ([llength $behind] == 0 || [lindex $ahead 0] <= [lindex $behind 0])} {
    set found $ahead
  } else {
    set found $behind
  }
  if {[llength $found] == 0} {
    incr untraced
    continue
  }
  # the sweep's words serve all three bank pairs over shared buses, which come down the channel of the pair above the sweep
  lassign $found depth macro pin
  if {[string match $sweep_pattern $name] && [string match u_banks.* $macro]} {
    set macro [lindex $sweep_pair 0]
  }
  lappend sliced [list $depth $inst $macro $pin]
}
puts "slot placement: [llength $sliced] sliced registers, $untraced matched by name but reach no macro pin"

# spans of each channel or apron, keyed by its west edge and the row's lower edge
# a channel holds whole rows between its macros; an apron takes its width out of the core's rows beside the face
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_bottom [[$block getCoreArea] yMin]
foreach macro [array names channel_of] {
  lassign $channel_of($macro) west east side
  set channel_box($macro) [list [expr {$origin_x + round($west * $dbu)}] [expr {$origin_x + round($east * $dbu)}] $side]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro [array names channel_box] {
    lassign $channel_box($macro) west east
    if {[info exists apron($macro)]} {
      if {[$box xMin] >= $east || [$box xMax] <= $west} {
        continue
      }
      set low [expr {[$box xMin] + (max($west, [$box xMin]) - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
      set channel_row($west,[$box yMin]) [list $row $low [expr {min($east, [$box xMax])}] $apron_row_fill]
    } elseif {[$box xMin] >= $west && [$box xMax] <= $east} {
      set channel_row($west,[$box yMin]) [list $row [$box xMin] [$box xMax] $slice_row_fill]
    } else {
      continue
    }
    lappend rows_at([$box yMin]) $row
    set occupied($row) {}
    set slice_used($west,[$box yMin]) 0
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isFixed] || [[$inst getMaster] isBlock] || ![info exists rows_at([$box yMin])]} {
    continue
  }
  foreach row [lsort -unique $rows_at([$box yMin])] {
    set row_box [$row getBBox]
    if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
      lappend occupied($row) [list [$box xMin] [$box xMax]]
    }
  }
}

# first free site of a span from one end, or -1 when the span is full
proc free_site {span width from} {
  global occupied site_width
  lassign $span row low high
  set origin [[$row getBBox] xMin]
  if {$from eq "west"} {
    set x $low
    while {$x + $width <= $high} {
      set clear 1
      foreach taken $occupied($row) {
        if {$x < [lindex $taken 1] && $x + $width > [lindex $taken 0]} {
          set clear 0
          set x [expr {$origin + (([lindex $taken 1] - $origin + $site_width - 1) / $site_width) * $site_width}]
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  } else {
    set x [expr {$origin + (($high - $width - $origin) / $site_width) * $site_width}]
    while {$x >= $low} {
      set clear 1
      foreach taken $occupied($row) {
        if {$x < [lindex $taken 1] && $x + $width > [lindex $taken 0]} {
          set clear 0
          set x [expr {$origin + (([lindex $taken 0] - $width - $origin) / $site_width) * $site_width}]
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  return -1
}

# registers nearest their pin go first, so that a full row pushes the farther ones out
# a register that finds no row within 40 of its slot is left to global placement, and counts as a miss
set records {}
set placed 0
foreach macro [array names channel_of] {
  set channel_key [lindex $channel_of($macro) 0]
  set slice_count($channel_key) 0
  set inside($channel_key) 0
  set near($channel_key) 0
}
foreach entry [lsort -integer -index 0 $sliced] {
  lassign $entry depth inst macro pin
  lassign $channel_box($macro) west east side
  set channel_key [lindex $channel_of($macro) 0]
  incr slice_count($channel_key)
  set slot_y [expr {$origin_y + round([lindex $slot($macro,$pin) 1] * $dbu)}]
  set home [expr {$rows_bottom + (($slot_y - $rows_bottom) / $row_height) * $row_height}]
  set width [[$inst getMaster] getWidth]
  set from [expr {$side eq "east" ? "west" : "east"}]
  lappend records [format "%s %s %s %.3f %.3f %.3f" [$inst getName] $macro $pin [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] [expr {$slot_y / double($dbu)}]]
  set offsets {}
  for {set offset -40} {$offset <= 40} {incr offset} {
    lappend offsets [list $offset [expr {abs($home + $offset * $row_height + $row_height / 2 - $slot_y)}]]
  }
  foreach entry [lsort -integer -index 1 $offsets] {
    set key "$west,[expr {$home + [lindex $entry 0] * $row_height}]"
    if {![info exists channel_row($key)]} {
      continue
    }
    set span $channel_row($key)
    set row [lindex $span 0]
    if {$slice_used($key) + $width > [lindex $span 3] * ([lindex $span 2] - [lindex $span 1])} {
      continue
    }
    set x [free_site $span $width $from]
    if {$x < 0} {
      continue
    }
    # a sliced register of the sweep leaves the sweep's fence for its channel
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend occupied($row) [list $x [expr {$x + $width}]]
    incr slice_used($key) $width
    incr inside($channel_key)
    if {abs([[$row getBBox] yMin] + $row_height / 2 - $slot_y) <= $row_height} {
      incr near($channel_key)
    }
    incr placed
    break
  }
}
puts "slot placement: $placed of [llength $sliced] registers placed in their channels"
foreach channel_key [lsort -real [array names slice_count]] {
  puts [format "slot placement: channel at %.2f um, %d registers, %d in the channel, %d within one row of their slots" \
    $channel_key $slice_count($channel_key) $inside($channel_key) $near($channel_key)]
}

# line words behind the read-data registers, when the settings ask for them
if {$line_slices} {
  source flow/line_slices.tcl
}

set handle [open $out/slots.txt w]
puts $handle "# register macro pin channel_west channel_east slot_y"
puts $handle [join $records "\n"]
close $handle

# lane slices of the sweep, added to the slot list
source flow/lane_slices.tcl

# the rest, timing-driven
global_placement -timing_driven -density $place_density

# reset synchronizer beside the handshake registers of the two streams
# its second stage gates s_axis_tready and m_axis_tvalid, so it is a port register: placed here, the tree clocks it with
# the other port registers, and the reset's paths to both ports stay short; the wire from rst_core_n is bounded by its
# maximum delay
set handshake {}
foreach pattern {u_ingress.ready_q* u_egress.valid_q*} {
  set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "synchronizer: [llength $found] registers match $pattern, one expected"
  }
  lappend handshake [$block findInst [lindex $found 0]]
}
set sync_x 0
set sync_y 0
foreach inst $handshake {
  lassign [$inst getLocation] x y
  incr sync_x [expr {$x / 2}]
  incr sync_y [expr {$y / 2}]
}
set moved {}
foreach inst [$block getInsts] {
  if {[string match u_sync.* [$inst getName]]} {
    lappend moved $inst
  }
}
if {[llength $moved] < 2} {
  error "synchronizer: [llength $moved] cells, two stages expected"
}
set x $sync_x
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $moved] {
  $inst setLocation $x $sync_y
  incr x [[$inst getMaster] getWidth]
}
puts [format "synchronizer: %d cells moved to %.2f um, %.2f um" [llength $moved] [expr {double($sync_x) / $dbu}] [expr {double($sync_y) / $dbu}]]

# scan chains, stitched by where the flops landed
source flow/scan_stitch.tcl

write_db $out/3_global.odb
write_def $out/3_global.def
