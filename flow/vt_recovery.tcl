# Vt recovery on extracted wires (release 1.4), sourced by the route stage after the repair
# logic cells whose paths keep more setup slack than the repair's aim move one Vt up (SLVT to LVT, LVT to RVT) in passes of
# falling thresholds; a pass that leaves an end under the aim gives back the moves on that end's paths, and the whole
# pass if that is not enough
# the footprints and pins of the three flavours are the same, so the routing stands
set platform $::env(FLOW_HOME)/platforms/asap7
set block [ord::get_db_block]
set db [ord::get_db]
set vt_aim $routed_setup_margin
set vt_thresholds {240 160 110 75 50 30 18 10}
set vt_next {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules

proc vt_output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_slacks {} {
  with_output_to_variable text {report_worst_slack -max -digits 2}
  regexp {([-0-9.]+)} $text -> setup
  with_output_to_variable text {report_worst_slack -min -digits 2}
  regexp {([-0-9.]+)} $text -> hold
  return [list $setup $hold]
}

# candidates: logic cells in SLVT or LVT, off the clock network and the spare pool
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![regexp {_ASAP7_75t_(SL|L)$} $master]} {
    continue
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|FILL|TAP)} $master]} {
    continue
  }
  set name [$inst getName]
  if {[string match clkbuf_* $name] || [string match macro_clock_buffer* $name] || [string match spare_* $name]} {
    continue
  }
  lappend candidates $inst
}

lassign [vt_slacks] setup hold
puts [format "vt recovery: %d candidates, setup %.1f ps at SS and hold %.1f ps before, aim %.1f ps" [llength $candidates] $setup $hold $vt_aim]

set moved_total 0
foreach threshold $vt_thresholds {
  set moves {}
  foreach inst $candidates {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)(_ASAP7_75t_(SL|L))$} $master -> base flavour]} {
      continue
    }
    if {[vt_output_slack $inst] <= $vt_aim + $threshold} {
      continue
    }
    set slower [$db findMaster $base[string map $vt_next $flavour]]
    if {$slower eq "NULL"} {
      continue
    }
    lappend moves [list $inst $master]
    $inst swapMaster $slower
  }

  # ends under the aim give back the moves on their paths, then the pass if they still miss
  for {set round 0} {$round < 4} {incr round} {
    lassign [vt_slacks] setup hold
    if {$setup >= $vt_aim} {
      break
    }
    set kept {}
    foreach move $moves {
      lassign $move inst master
      if {[vt_output_slack $inst] < $vt_aim} {
        $inst swapMaster [$db findMaster $master]
      } else {
        lappend kept $move
      }
    }
    set moves $kept
  }
  lassign [vt_slacks] setup hold
  if {$setup < $vt_aim} {
    foreach move $moves {
      lassign $move inst master
      $inst swapMaster [$db findMaster $master]
    }
    set moves {}
    lassign [vt_slacks] setup hold
  }
  incr moved_total [llength $moves]
  puts [format "vt recovery: threshold %3d ps, %5d cells one Vt up, setup %.1f ps at SS, hold %.1f ps at FF" \
    $threshold [llength $moves] $setup $hold]
}

set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILL|TAP)} $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "vt recovery: %d moves in all, SLVT %.1f%% of %d cells" $moved_total [expr {100.0 * $slvt / $cells}] $cells]
