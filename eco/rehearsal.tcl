source flow/settings.tcl
set out $::env(ECO_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# change
# an empty net or cluster is chosen below from timing, the net nearest to a free inverter pair among those that pass
# every filter, at least the first and at most the second reach away; a net that is named must pass them too
# the least reach keeps the pair off nets that pass right beside a cluster, so that the change routes a real detour
set eco_net ""
set eco_cluster ""
set eco_inverter INVx2_ASAP7_75t_R
set eco_setup_floor 200.0
set eco_hold_floor 50.0
set eco_max_loads 2
set eco_max_span 10.0
set eco_reach {10.0 15.0}
set eco_control_roots {clk_core rst_core_n scan_en scan_in* u_sync.*}
set eco_control_names {*clk* *rst_* *reset* *scan*}

# corners, as sign-off times them
define_corners ss tt ff
foreach {corner process} {ss SS tt TT ff FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
}

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# slack of the worst path through a pin, or of the design with no pin
proc worst_slack {side corner {pin ""}} {
  set through {}
  if {$pin ne ""} {
    set through [list -through $pin]
  }
  set worst ""
  foreach end [find_timing_paths {*}$through -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_table {label pin} {
  foreach corner {ss tt ff} {
    set line [format "eco: %-6s %s" $label $corner]
    foreach side {max min} {
      append line [format "  %s design %7.1f path %7.1f" [expr {$side eq "max" ? "setup" : "hold"}] \
        [worst_slack $side $corner] [worst_slack $side $corner $pin]]
    }
    puts $line
  }
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# state of the start
# every cell's master and place, every spare's output and every net's wire, to show afterwards what the change moved
proc cell_print {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set places [dict create]
set spare_outputs [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [cell_print $inst]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    dict set spare_outputs [$inst getName] $output
  }
}
set wires [dict create]
foreach net [$block getNets] {
  dict set wires [$net getName] [wire_print $net]
}
puts "eco: start has [dict size $places] cells and [dict size $wires] nets"

# free inverter pairs
# a spare is free while its input hangs on its cluster's tie net and its output on nothing
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(c\[0-9\]+)_" [$inst getName] -> cluster] || [[$inst getMaster] getName] ne $eco_inverter} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    set iterm_net [$iterm getNet]
    if {[$iterm isInputSignal] && ($iterm_net eq "NULL" || ![string match ${spare_prefix}${cluster}_lo_* [$iterm_net getName]])} {
      set unused 0
    }
    if {[$iterm isOutputSignal] && $iterm_net ne "NULL"} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free $cluster $inst
  }
}
set pairs [dict create]
dict for {cluster cells} $free {
  if {[llength $cells] >= 2 && ($eco_cluster eq "" || $cluster eq $eco_cluster)} {
    set names [lsort -dictionary [lmap inst $cells {$inst getName}]]
    set pair [lmap name [lrange $names 0 1] {$block findInst $name}]
    set x 0
    set y 0
    foreach inst $pair {
      set box [$inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 4}]
      incr y [expr {([$box yMin] + [$box yMax]) / 4}]
    }
    dict set pairs $cluster [list $pair $x $y]
  }
}
if {[dict size $pairs] == 0} {
  error "eco: no cluster [expr {$eco_cluster eq "" ? "" : "$eco_cluster "}]has a free pair of $eco_inverter"
}
puts "eco: [dict size $pairs] clusters with a free pair of $eco_inverter"

# where the change may go
# the slice channels lie north of the macro row's foot, and the sweep fence is kept clear as the spare pool keeps it
set foot [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set foot [expr {min($foot, [[$inst getBBox] yMin] - round($macro_halo_y * $dbu))}]
  }
}
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set margin [expr {round($spare_margin * $dbu)}]
    lappend fences [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
proc in_channel_or_fence {x y} {
  global foot fences
  if {$y >= $foot} {
    return 1
  }
  foreach box $fences {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# clock, reset and scan trees
# nets are followed from the roots through buffers and inverters, so that a repeater of such a tree counts as the tree
set control {}
set queue {}
foreach bterm [$block getBTerms] {
  foreach root $eco_control_roots {
    if {[string match $root [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
}
foreach inst [$block getInsts] {
  foreach root $eco_control_roots {
    if {[string match $root [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $control [$net getName]]} {
    continue
  }
  dict set control [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      continue
    }
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend queue [$other getNet]
      }
    }
  }
}
puts "eco: [dict size $control] nets in the clock, reset and scan trees"

# candidate nets
# one driver and one or two loads, all standard cells outside the channels and the fence, no control or spare net,
# no sliced or fenced register, and no load on a clock or scan pin
set candidates {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$eco_net ne "" && $name ne $eco_net} {
    continue
  }
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [dict exists $control $name]} {
    continue
  }
  if {[llength [$net getBTerms]] > 0 || [string match ${spare_prefix}* $name]} {
    continue
  }
  set skip 0
  foreach pattern $eco_control_names {
    if {[string match -nocase $pattern $name]} {
      set skip 1
    }
  }
  set iterms [$net getITerms]
  if {$skip || [llength $iterms] < 2 || [llength $iterms] > $eco_max_loads + 1} {
    continue
  }
  set driver ""
  set loads {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set inst_name [$inst getName]
    if {[$master isBlock] || [$inst isDoNotTouch] || [string match ${spare_prefix}* $inst_name]} {
      set skip 1
      break
    }
    foreach pattern [list {*}$slice_patterns $sweep_pattern] {
      if {[string match $pattern $inst_name]} {
        set skip 1
      }
    }
    if {[$iterm isOutputSignal]} {
      if {$driver ne "" || [string match TIE* [$master getName]]} {
        set skip 1
      }
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {SE SI CLK}} {
        set skip 1
      }
      lappend loads $iterm
    } else {
      set skip 1
    }
    lassign [iterm_point $iterm] x y
    if {[in_channel_or_fence $x $y]} {
      set skip 1
    }
    lappend xs $x
    lappend ys $y
  }
  if {$skip || $driver eq ""} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  if {($x1 - $x0) + ($y1 - $y0) > $eco_max_span * $dbu} {
    continue
  }
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  dict for {cluster place} $pairs {
    lassign $place - px py
    set distance [expr {abs($px - $cx) + abs($py - $cy)}]
    if {$distance >= [lindex $eco_reach 0] * $dbu && $distance <= [lindex $eco_reach 1] * $dbu} {
      lappend candidates [list $distance $name $cluster $driver $loads]
    }
  }
}
puts [format "eco: %d nets and pairs %.1f to %.1f um apart that pass the netlist filters" [llength $candidates] {*}$eco_reach]

# the nearest candidate whose slack is large at every corner
set chosen {}
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate distance name cluster driver loads
  set pin [get_pins [pin_name $driver]]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup > 1e6 || $hold > 1e6} {
    continue
  }
  if {$setup < $eco_setup_floor || $hold < $eco_hold_floor} {
    continue
  }
  set chosen $candidate
  break
}
if {$chosen eq ""} {
  error "eco: no net passes the filters with setup slack over $eco_setup_floor ps and hold slack over $eco_hold_floor ps"
}
lassign $chosen distance eco_net eco_cluster driver loads
set net [$block findNet $eco_net]
lassign [dict get $pairs $eco_cluster] pair
lassign $pair first second
set driver_pin [get_pins [pin_name $driver]]
puts "eco: net $eco_net, driver [pin_name $driver], loads [join [lmap iterm $loads {pin_name $iterm}] {, }]"
puts [format "eco: cluster %s, pair %s and %s, %.2f um from the net" $eco_cluster [$first getName] [$second getName] [expr {double($distance) / $dbu}]]
set before_length [lindex [wire_print $net] 0]
slack_table before $driver_pin

# netlist edit
# dont_touch is cleared on the pair, which now carries logic, and on its tie nets only while their pins move, since
# they still tie the cluster's other spares
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

set tie_nets {}
foreach inst $pair {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      $iterm disconnect
      if {$tie ni $tie_nets} {
        lappend tie_nets $tie
      }
      dict set inputs $inst $iterm
    } elseif {[$iterm isOutputSignal]} {
      dict set outputs $inst $iterm
    }
  }
}

set middle [odb::dbNet_create $block eco_${eco_cluster}_middle]
set tail [odb::dbNet_create $block eco_${eco_cluster}_tail]
foreach iterm $loads {
  $iterm disconnect
}
[dict get $inputs $first] connect $net
[dict get $outputs $first] connect $middle
[dict get $inputs $second] connect $middle
[dict get $outputs $second] connect $tail
foreach iterm $loads {
  $iterm connect $tail
}
foreach tie $tie_nets {
  $tie setDoNotTouch 1
}
puts "eco: [pin_name $driver] -> [$first getName] -> [$second getName] -> [llength $loads] loads, spare inputs off [join [lmap tie $tie_nets {$tie getName}] {, }]"

check_placement -verbose

# wires of every touched net
# a tie net that lost pins but kept its wire can stop the detailed router on a pin without an access point (DRT-1231)
set touched [list $net $middle $tail {*}$tie_nets]
set touched_names [lmap touched_net $touched {$touched_net getName}]
foreach touched_net $touched {
  set wire [$touched_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# detailed route, around the wires that stay
detailed_route \
  -output_drc $out/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
  -verbose 1

# supplies, with the fill kept as placed
global_connect

# cells and wires against the start
set created 0
set changed 0
set taken 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr created
    puts "eco: new cell $name"
  } elseif {[dict get $places $name] ne [cell_print $inst]} {
    incr changed
    puts "eco: cell $name changed from [dict get $places $name] to [cell_print $inst]"
  }
  if {[string match ${spare_prefix}* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne [dict get $spare_outputs $name]} {
        incr taken
      }
    }
  }
}
set removed [expr {[dict size $places] + $created - [llength [$block getInsts]]}]
set rerouted 0
set moved_by_router {}
foreach routed_net [$block getNets] {
  set name [$routed_net getName]
  if {[dict exists $wires $name] && [dict get $wires $name] eq [wire_print $routed_net]} {
    continue
  }
  incr rerouted
  if {$name ni $touched_names} {
    lappend moved_by_router $name
  }
}
puts "eco: cells_added $taken spares taken into use, $created cells created, $removed removed, $changed moved or changed"
puts "eco: nets_rerouted $rerouted, [llength $touched] touched by the edit and [llength $moved_by_router] others that the router moved"
if {[llength $moved_by_router] > 0} {
  puts "eco: moved by the router: [join [lrange $moved_by_router 0 19] {, }][expr {[llength $moved_by_router] > 20 ? ", ..." : ""}]"
}
set after_length 0
foreach routed_net [list $net $middle $tail] {
  incr after_length [lindex [wire_print $routed_net] 0]
}
puts [format "eco: wire from the driver to the loads %.2f um before, %.2f um after, %.2f um added" \
  [expr {double($before_length) / $dbu}] [expr {double($after_length) / $dbu}] [expr {double($after_length - $before_length) / $dbu}]]

# router violations
# the report holds one entry a violation, and none once the route is clean
if {![file exists $out/route_drc.rpt]} {
  puts "eco: the detailed router wrote no report"
  exit 2
}
set report [open $out/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco: $violations router violations"

# outputs, written ahead of extraction as the final stage writes them
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $out/final.spef
read_spef $out/final.spef

# slack after
slack_table after $driver_pin
report_checks -through $driver_pin -path_delay max -scenes ss -format full_clock_expanded -digits 1
report_checks -through $driver_pin -path_delay min -scenes ff -format full_clock_expanded -digits 1

if {$created > 0 || $removed > 0 || $changed > 0 || $violations > 0} {
  puts "eco: FAIL, the change is not metal-only or not routed clean"
  exit 1
}
