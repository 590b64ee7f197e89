# port registers' clock arrival, held near release 1.2's (release 1.4)
# sourced by the tree stage once the macros hang on the tree, before the chains are ordered again and before timing repair
#
# the chip's tree is balanced against release 1.2's insertion delay at the stream ports, so two means at SS must stay within
# 10 ps of layout S8's: that of the 80 registers that capture from the stream inputs (273.3 ps) and that of all 145
# registers at the stream ports (288.4 ps); the low-power trees put them 10 to 20 ps to either side from one netlist to the
# next, since the gated branches below the level gates are deeper than S8's
#
# the step moves whole leaf buffers that mostly clock capture registers one level up the tree, onto the net that feeds
# their parent, latest leaf first, then puts a buffer ahead of leaves that mostly clock port registers, earliest first,
# and keeps each change that lowers the larger of the two deviations; the means are read
# on placement parasitics, which at this stage read later than the routed layout's extraction, by port_capture_offset for
# the capture registers and port_all_offset for all of them
set port_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set port_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]

proc port_clock_pin {pin} {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    return ""
  }
  foreach candidate [get_pins -of_objects [$pin instance]] {
    if {[get_property $candidate lib_pin_name] eq "CLK"} {
      return [get_full_name $candidate]
    }
  }
  return ""
}

set port_capture {}
foreach port $port_inputs {
  foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    set name [port_clock_pin [$path_end pin]]
    if {$name ne ""} {
      dict set port_capture $name 1
    }
  }
}
set port_all $port_capture
foreach port $port_outputs {
  foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    set start [[[$path_end path] start_path] pin]
    if {![$start is_top_level_port]} {
      set name [port_clock_pin $start]
      if {$name ne ""} {
        dict set port_all $name 1
      }
    }
  }
}
if {[dict size $port_capture] == 0} {
  error "port trim: no register captures from the stream inputs"
}

# deviations of the two means from the references, on the routed layout's scale
proc port_deviations {} {
  global port_capture port_all port_capture_reference port_all_reference port_capture_offset port_all_offset
  set capture_sum 0.0
  set all_sum 0.0
  dict for {name flag} $port_all {
    set arrival [rise_arrival $name ss]
    set all_sum [expr {$all_sum + $arrival}]
    if {[dict exists $port_capture $name]} {
      set capture_sum [expr {$capture_sum + $arrival}]
    }
  }
  set capture_mean [expr {$capture_sum / [dict size $port_capture] - $port_capture_offset}]
  set all_mean [expr {$all_sum / [dict size $port_all] - $port_all_offset}]
  return [list [expr {$capture_mean - $port_capture_reference}] [expr {$all_mean - $port_all_reference}]]
}

# the larger deviation first, then their sum, so that a change may bring the smaller one in at the same largest
proc port_score {deviations} {
  set sizes [lmap value $deviations {expr {abs($value)}}]
  return [list [tcl::mathfunc::max {*}$sizes] [tcl::mathop::+ {*}$sizes]]
}

proc port_better {trial current} {
  lassign $trial trial_largest trial_sum
  lassign $current largest sum
  expr {$trial_largest < $largest - 0.1 || ($trial_largest < $largest + 0.1 && $trial_sum < $sum - 0.1)}
}

# leaves whose sinks are at least half capture registers, latest first
set leaves {}
dict for {name flag} $port_capture {
  set inst [$block findInst [file dirname $name]]
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  dict lappend leaves [$net getName] [rise_arrival $name ss]
}
set candidates {}
dict for {net_name arrivals} $leaves {
  set net [$block findNet $net_name]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {2 * [llength $arrivals] < $sinks} {
    continue
  }
  lappend candidates [list $net_name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals] $sinks]
}
set candidates [lsort -real -decreasing -index 1 $candidates]

set deviations [port_deviations]
set score [port_score $deviations]
set port_report [list [format "start: capture %+.1f ps, all %+.1f ps from the references (routed scale)" {*}$deviations]]
foreach candidate $candidates {
  lassign $candidate net_name arrival captures sinks
  set leaf [[driver_of [$block findNet $net_name]] getInst]
  set input [clock_input $leaf]
  set parent_net [$input getNet]
  set parent [driver_of $parent_net]
  if {$parent eq "NULL" || ![string match clkbuf_* [[$parent getInst] getName]]} {
    continue
  }
  set grand_net [[clock_input [$parent getInst]] getNet]
  $input disconnect
  $input connect $grand_net
  estimate_parasitics -placement
  set trial [port_deviations]
  set trial_score [port_score $trial]
  if {[port_better $trial_score $score]} {
    set deviations $trial
    set score $trial_score
    lappend port_report [format "moved %s (%d capture registers of %d sinks, %.1f ps) from %s to %s: capture %+.1f ps, all %+.1f ps" \
      [$leaf getName] $captures $sinks $arrival [$parent_net getName] [$grand_net getName] {*}$trial]
  } else {
    $input disconnect
    $input connect $parent_net
    estimate_parasitics -placement
    lappend port_report [format "kept %s (%d capture registers of %d sinks, %.1f ps): the move gives capture %+.1f ps, all %+.1f ps" \
      [$leaf getName] $captures $sinks $arrival {*}$trial]
  }
}
# leaves whose sinks are at least half port registers, each delayed by a buffer of its own kind ahead of it where the
# means came out early; leaves of the output registers go first, since they alone can close the gap between the two means,
# then the rest, earliest first in each group
set leaves {}
set leaf_captures {}
dict for {name flag} $port_all {
  set inst [$block findInst [file dirname $name]]
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  dict lappend leaves [$net getName] [rise_arrival $name ss]
  dict incr leaf_captures [$net getName] [dict exists $port_capture $name]
}
set output_leaves {}
set other_leaves {}
dict for {net_name arrivals} $leaves {
  set net [$block findNet $net_name]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {2 * [llength $arrivals] < $sinks} {
    continue
  }
  set entry [list $net_name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals] $sinks]
  if {2 * [dict get $leaf_captures $net_name] < [llength $arrivals]} {
    lappend output_leaves $entry
  } else {
    lappend other_leaves $entry
  }
}
set candidates [concat [lsort -real -increasing -index 1 $output_leaves] [lsort -real -increasing -index 1 $other_leaves]]

foreach candidate $candidates {
  lassign $candidate net_name arrival registers sinks
  set leaf [[driver_of [$block findNet $net_name]] getInst]
  set input [clock_input $leaf]
  set parent_net [$input getNet]
  lassign [$leaf getLocation] leaf_x leaf_y
  set buffer [insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [get_pins [$leaf getName]/[[$input getMTerm] getName]] \
    -buffer_name port_clock_buffer -net_name port_clock_net -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]]]
  estimate_parasitics -placement
  set trial [port_deviations]
  set trial_score [port_score $trial]
  if {[port_better $trial_score $score]} {
    set deviations $trial
    set score $trial_score
    lappend port_report [format "delayed %s (%d port registers of %d sinks, %.1f ps) by %s: capture %+.1f ps, all %+.1f ps" \
      [$leaf getName] $registers $sinks $arrival [get_full_name $buffer] {*}$trial]
  } else {
    set buffer_inst [$block findInst [get_full_name $buffer]]
    set buffer_net [[$buffer_inst findITerm Y] getNet]
    $input disconnect
    $input connect $parent_net
    odb::dbInst_destroy $buffer_inst
    odb::dbNet_destroy $buffer_net
    estimate_parasitics -placement
    lappend port_report [format "kept %s (%d port registers of %d sinks, %.1f ps): a buffer ahead gives capture %+.1f ps, all %+.1f ps" \
      [$leaf getName] $registers $sinks $arrival {*}$trial]
  }
}

lappend port_report [format "end: capture %+.1f ps, all %+.1f ps from the references (routed scale), %d and %d registers" \
  {*}$deviations [dict size $port_capture] [dict size $port_all]]
puts "port registers' clock:"
puts [join $port_report "\n"]
set handle [open $out/port_trim.txt w]
puts $handle [join $port_report "\n"]
close $handle
