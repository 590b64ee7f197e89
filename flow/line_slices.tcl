# read-data registers and the pins they face
foreach entry $sliced {
  lassign $entry depth inst macro pin
  if {[string match rd_out* $pin]} {
    set read_register([$inst getName]) [list $macro $pin]
  }
}

# every read-data register that a data input is traced back to
proc read_registers_behind {iterm depth} {
  global read_register line_slice_trace_depth
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > $line_slice_trace_depth} {
    return {}
  }
  set found {}
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[info exists read_register([$inst getName])]} {
      lappend found $read_register([$inst getName])
      continue
    }
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[read_registers_behind $input [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# line words and the read pin each one is fed from
set line_words {}
set line_untraced 0
set line_deeper {}
set line_traced {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst isFixed]} {
    continue
  }
  set name [$inst getName]
  set wanted 0
  foreach pattern $line_slice_patterns {
    if {[string match $pattern $name]} {
      set wanted 1
    }
  }
  if {!$wanted} {
    continue
  }
  set candidates [read_registers_behind [$inst findITerm D] 0]
  if {![llength $candidates]} {
    lappend line_deeper $inst
    continue
  }
  lappend line_traced [list $inst $name $candidates]
}

# a register fed from both macros of a pair goes to the side that holds fewer so far
# where the settings ask, the registers fed from one macro are counted first, so that the split evens out the faces
if {$line_single_first} {
  set single {}
  set several {}
  foreach entry $line_traced {
    if {[llength [lindex $entry 2]] == 1} {
      lappend single $entry
    } else {
      lappend several $entry
    }
  }
  set line_traced [concat $single $several]
}
foreach entry $line_traced {
  lassign $entry inst name candidates
  set found {}
  foreach candidate $candidates {
    set macro [lindex $candidate 0]
    if {![info exists line_side_count($macro)]} {
      set line_side_count($macro) 0
    }
    if {![llength $found] || $line_side_count($macro) < $line_side_count([lindex $found 0])} {
      set found $candidate
    }
  }
  lassign $found macro pin
  incr line_side_count($macro)
  regexp {\[([0-9]+)\]} $pin -> bit
  lappend line_words [list $macro $bit $name $inst $pin]
}

# a word fed from other line words alone, such as a reader's output word behind its spare words, takes their pin
if {$line_slice_every_word} {
  foreach entry $line_words {
    lassign $entry macro bit name inst pin
    set read_register($name) [list $macro $pin]
  }
  foreach inst $line_deeper {
    set candidates [read_registers_behind [$inst findITerm D] 0]
    if {![llength $candidates]} {
      incr line_untraced
      continue
    }
    set found {}
    foreach candidate $candidates {
      set macro [lindex $candidate 0]
      if {![info exists line_side_count($macro)]} {
        set line_side_count($macro) 0
      }
      if {![llength $found] || $line_side_count($macro) < $line_side_count([lindex $found 0])} {
        set found $candidate
      }
    }
    lassign $found macro pin
    incr line_side_count($macro)
    regexp {\[([0-9]+)\]} $pin -> bit
    lappend line_words [list $macro $bit [$inst getName] $inst $pin]
  }
} else {
  incr line_untraced [llength $line_deeper]
}

# writer words, beside the write-word register that each one feeds
proc word_register_ahead {iterm depth} {
  global write_register line_slice_trace_depth
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > $line_slice_trace_depth} {
    return {}
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [$load isClocked]} {
      continue
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      if {[[$load getMTerm] getName] eq "D" && [info exists write_register([$inst getName])]} {
        return $write_register([$inst getName])
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set found [word_register_ahead $output [expr {$depth + 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

if {$line_slice_every_word} {
  foreach entry $sliced {
    lassign $entry depth inst macro pin
    if {[string match wd_in* $pin]} {
      set write_register([$inst getName]) [list $macro $pin]
    }
  }
  set write_untraced 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst isFixed]} {
      continue
    }
    set name [$inst getName]
    set wanted 0
    foreach pattern $line_write_patterns {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    set found {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set ahead [word_register_ahead $iterm 0]
        if {[llength $ahead]} {
          set found $ahead
        }
      }
    }
    if {![llength $found]} {
      incr write_untraced
      continue
    }
    lassign $found macro pin
    regexp {\[([0-9]+)\]} $pin -> bit
    lappend line_words [list $macro $bit $name $inst $pin]
  }
  puts "line slices: $write_untraced writer words matched by name but reach no write pin"
  incr line_untraced $write_untraced
}
puts "line slices: [llength $line_words] registers, $line_untraced matched by name but fed from no read-data register"
if {![llength $line_words]} {
  error "line slices: no register matches [join $line_slice_patterns] and is fed from a read-data register"
}

# slot placement of the line words
# each bit's registers go out together from the face, after its read-data register, so the sort must keep the order
# of macro, bit and name (lsort is stable). A register with no row within 40 of its slot is left to global placement
set line_placed 0
set line_near 0
foreach entry [lsort -index 0 [lsort -integer -index 1 [lsort -index 2 $line_words]]] {
  lassign $entry macro bit name inst pin
  lassign $channel_box($macro) west east side
  set slot_y [expr {$origin_y + round([lindex $slot($macro,$pin) 1] * $dbu)}]
  set home [expr {$rows_bottom + (($slot_y - $rows_bottom) / $row_height) * $row_height}]
  set width [[$inst getMaster] getWidth]
  set from [expr {$side eq "east" ? "west" : "east"}]
  lappend records [format "%s %s %s %.3f %.3f %.3f" $name $macro $pin [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] [expr {$slot_y / double($dbu)}]]
  set offsets {}
  for {set offset -40} {$offset <= 40} {incr offset} {
    lappend offsets [list $offset [expr {abs($home + $offset * $row_height + $row_height / 2 - $slot_y)}]]
  }
  foreach choice [lsort -integer -index 1 $offsets] {
    set key "$west,[expr {$home + [lindex $choice 0] * $row_height}]"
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
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend occupied($row) [list $x [expr {$x + $width}]]
    incr slice_used($key) $width
    incr line_placed
    if {abs([[$row getBBox] yMin] + $row_height / 2 - $slot_y) <= $row_height} {
      incr line_near
    }
    break
  }
}
puts "line slices: $line_placed of [llength $line_words] registers placed in their channels, $line_near within one row of their slots"
