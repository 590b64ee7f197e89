source flow/settings.tcl
set out $::env(ECO_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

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

proc fail {code message} {
  puts "eco: $message"
  exit $code
}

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

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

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

# patch
set cells {}
set moves {}
set handle [open $::env(ECO_PATCH)]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cell {
      lassign $words - label kind group
      set pins {}
      foreach word [lrange $words 4 end] {
        if {![regexp {^(\w+)=(\S+)$} $word -> pin net]} {
          fail 2 "patch line not understood: $line"
        }
        dict set pins $pin $net
      }
      lappend cells [list $label $kind $group $pins]
    }
    move {
      if {[llength $words] != 3} {
        fail 2 "patch line not understood: $line"
      }
      lappend moves [lrange $words 1 2]
    }
    default {
      fail 2 "patch line not understood: $line"
    }
  }
}
close $handle
if {[llength $cells] == 0} {
  fail 2 "the patch $::env(ECO_PATCH) has no cell"
}

# tapped nets and moved pins
# every net that the patch names outside new: must be a net of the layout, with a driver
set missing {}
set tapped [dict create]
foreach cell $cells {
  lassign $cell label kind group pins
  dict for {pin name} $pins {
    if {[string match new:* $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_driver $net] eq "NULL"} {
      lappend missing "net $name ($label/$pin)"
    } else {
      dict lappend tapped $group $net
    }
  }
}
set moved_pins {}
foreach move $moves {
  lassign $move pin_path name
  set slash [string last / $pin_path]
  set inst [$block findInst [string range $pin_path 0 [expr {$slash - 1}]]]
  set iterm NULL
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm [string range $pin_path [expr {$slash + 1}] end]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend missing "pin $pin_path"
  } else {
    lappend moved_pins [list $iterm $name [$iterm getNet]]
  }
}
if {[llength $missing] > 0} {
  fail 1 "FAIL, absent from the layout: [join $missing {, }]"
}
puts "eco: [llength $cells] cells, [llength $moved_pins] moved pins, every tapped net present"

# free spares
# a spare is free while its inputs hang on its cluster's tie nets and its output on nothing; a flop keeps its clock
set free [dict create]
set centres [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(c\[0-9\]+)_" [$inst getName] -> cluster]} {
    continue
  }
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  dict lappend centres $cluster [list $x $y]
  if {[string match TIE* $master]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    set iterm_net [$iterm getNet]
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && ($iterm_net eq "NULL" || ![string match ${spare_prefix}${cluster}_lo_* [$iterm_net getName]])} {
      set unused 0
    }
    if {[$iterm isOutputSignal] && $iterm_net ne "NULL"} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free "$cluster $master" $inst
  }
}
dict for {cluster points} $centres {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  dict set centres $cluster [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# clusters of the groups
# a group goes to the nearest cluster that still has free spares of every kind it needs, measured from the mean of
# the drivers of the nets it taps
set groups {}
foreach cell $cells {
  set group [lindex $cell 2]
  if {$group ni $groups} {
    lappend groups $group
  }
}
set chosen [dict create]
set taken [dict create]
foreach group $groups {
  set needs [dict create]
  foreach cell $cells {
    if {[lindex $cell 2] eq $group} {
      dict incr needs [lindex $cell 1]
    }
  }
  set xs {}
  set ys {}
  if {[dict exists $tapped $group]} {
    foreach net [dict get $tapped $group] {
      lassign [iterm_point [net_driver $net]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    fail 2 "group $group taps no net of the layout, so it has no place"
  }
  set ax [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set ay [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  foreach cluster [lsort [dict keys $centres]] {
    set fits 1
    dict for {kind count} $needs {
      set left 0
      if {[dict exists $free "$cluster $kind"]} {
        set left [llength [dict get $free "$cluster $kind"]]
      }
      if {[dict exists $taken "$cluster $kind"]} {
        incr left -[dict get $taken "$cluster $kind"]
      }
      if {$left < $count} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    lassign [dict get $centres $cluster] cx cy
    set distance [expr {abs($cx - $ax) + abs($cy - $ay)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $cluster $distance]
    }
  }
  if {$best eq ""} {
    fail 1 "FAIL, no cluster has free spares for group $group ($needs)"
  }
  lassign $best cluster distance
  dict set chosen $group $cluster
  dict for {kind count} $needs {
    dict incr taken "$cluster $kind" $count
  }
  puts [format "eco: group %-10s cluster %s, %.1f um from its taps at (%.1f, %.1f)" $group $cluster \
    [expr {double($distance) / $dbu}] [expr {double($ax) / $dbu}] [expr {double($ay) / $dbu}]]
}

# spares of the cells, in name order within each cluster and kind
set spare_of [dict create]
set used [dict create]
foreach cell $cells {
  lassign $cell label kind group
  set cluster [dict get $chosen $group]
  set pool [lsort -dictionary [lmap inst [dict get $free "$cluster $kind"] {$inst getName}]]
  set index 0
  if {[dict exists $used "$cluster $kind"]} {
    set index [dict get $used "$cluster $kind"]
  }
  dict set used "$cluster $kind" [expr {$index + 1}]
  dict set spare_of $label [$block findInst [lindex $pool $index]]
  puts [format "eco: %-14s %-22s %s" $label $kind [lindex $pool $index]]
}

# scan
# each flop of the change goes into the chain ahead of the nearest chain flop on its own clock net, or else the nearest
# one, and takes that flop's scan input and scan enable
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    incr chain_count
  }
}
set chain_lists [dict create]
set handle [open $::env(ECO_CHAINS)]
set index -1
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^chain (\d+) (\d+)$} $line -> index length]} {
    dict set chain_lists $index {}
  } elseif {$line ne "" && $index >= 0} {
    dict lappend chain_lists $index $line
  }
}
close $handle
if {[dict size $chain_lists] != $chain_count} {
  fail 2 "$::env(ECO_CHAINS) lists [dict size $chain_lists] chains, $chain_count expected"
}
set chain_flops {}
dict for {index names} $chain_lists {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail 2 "chain $index lists $name, which the layout lacks"
    }
    lappend chain_flops [list $inst $index]
  }
}
set scan_places [dict create]
foreach cell $cells {
  lassign $cell label kind
  if {![string match SDF* $kind]} {
    continue
  }
  set spare [dict get $spare_of $label]
  set clock [[$spare findITerm CLK] getNet]
  lassign [$spare getLocation] sx sy
  set best ""
  foreach entry $chain_flops {
    lassign $entry inst index
    if {[dict exists $scan_places $label] || [lsearch -exact [dict values $scan_places] [$inst getName]] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    set rank [list [expr {[[$inst findITerm CLK] getNet] eq $clock ? 0 : 1}] $distance]
    if {$best eq "" || [lindex $rank 0] < [lindex $best 0 0] || ([lindex $rank 0] == [lindex $best 0 0] && $distance < [lindex $best 0 1])} {
      set best [list $rank $inst $index]
    }
  }
  lassign $best rank next index
  dict set scan_places $label [$next getName]
  puts [format "eco: %-14s scan into chain %d ahead of %s, %.1f um away%s" $label $index [$next getName] \
    [expr {double([lindex $rank 1]) / $dbu}] [expr {[lindex $rank 0] ? ", on another clock net" : ", same clock net"}]]
}

# slack before, at the ends that the change reaches
set watched {}
foreach entry $moved_pins {
  lassign $entry iterm
  lappend watched [pin_name $iterm]
}
foreach corner {ss tt ff} {
  foreach pin $watched {
    puts [format "eco: before %-2s %-40s setup %7.1f hold %7.1f" $corner $pin \
      [worst_slack max $corner [get_pins $pin]] [worst_slack min $corner [get_pins $pin]]]
  }
}

# state of the start
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [cell_print $inst]
}
set wires [dict create]
foreach net [$block getNets] {
  dict set wires [$net getName] [wire_print $net]
}

# netlist edit
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && $net ni $touched} {
    lappend touched $net
  }
}

set new_nets [dict create]
proc net_of {name} {
  global block new_nets
  if {[string match new:* $name]} {
    set name eco_clamp_[string range $name 4 end]
    if {![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
  }
  return [$block findNet $name]
}

foreach entry $moved_pins {
  lassign $entry iterm name old
  touch $old
  $iterm disconnect
}

set tie_nets {}
foreach cell $cells {
  lassign $cell label kind group pins
  set spare [dict get $spare_of $label]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {$old ni $tie_nets} {
        lappend tie_nets $old
      }
      $old setDoNotTouch 0
      $iterm disconnect
    }
  }
  dict for {pin name} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      fail 2 "$kind has no pin $pin ($label)"
    }
    set net [net_of $name]
    $iterm connect $net
    touch $net
  }
}

# chain order, with each flop of the change ahead of its chain flop
foreach cell $cells {
  lassign $cell label kind
  if {![dict exists $scan_places $label]} {
    continue
  }
  set spare [dict get $spare_of $label]
  set next [$block findInst [dict get $scan_places $label]]
  set scan_in [[$next findITerm SI] getNet]
  set enable [[$next findITerm SE] getNet]
  set output [[$spare findITerm QN] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $output
  [$spare findITerm SI] connect $scan_in
  [$spare findITerm SE] connect $enable
  foreach net [list $scan_in $enable $output] {
    touch $net
  }
  dict for {index names} $chain_lists {
    set at [lsearch -exact $names [$next getName]]
    if {$at >= 0} {
      dict set chain_lists $index [linsert $names $at [$spare getName]]
    }
  }
}

foreach entry $moved_pins {
  lassign $entry iterm name
  $iterm connect [net_of $name]
}
foreach tie $tie_nets {
  $tie setDoNotTouch 1
  touch $tie
}
foreach cell $cells {
  [dict get $spare_of [lindex $cell 0]] setDoNotTouch 1
}

# every net of the change has one driver
foreach net $touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1} {
    fail 1 "FAIL, net [$net getName] has $drivers drivers after the edit"
  }
}

check_placement -verbose

# wires of every touched net
set touched_names [lmap net $touched {$net getName}]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets touched by the edit, [dict size $new_nets] of them new"
global_route -end_incremental

detailed_route \
  -output_drc $out/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
  -verbose 1

global_connect

# cells and wires against the start
set created 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr created
    puts "eco: new cell $name"
  } elseif {[dict get $places $name] ne [cell_print $inst]} {
    incr changed
    puts "eco: cell $name changed from [dict get $places $name] to [cell_print $inst]"
  }
}
set removed [expr {[dict size $places] + $created - [llength [$block getInsts]]}]
set rerouted 0
set moved_by_router {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $wires $name] && [dict get $wires $name] eq [wire_print $net]} {
    continue
  }
  incr rerouted
  if {$name ni $touched_names} {
    lappend moved_by_router $name
  }
}
set added 0
dict for {name net} $new_nets {
  incr added [lindex [wire_print $net] 0]
}
puts "eco: [llength $cells] spares taken into use, $created cells created, $removed removed, $changed moved or resized"
puts "eco: nets_rerouted $rerouted, [llength $touched] touched by the edit and [llength $moved_by_router] others that the router moved"
puts [format "eco: wire of the new nets %.1f um" [expr {double($added) / $dbu}]]

# outputs, written ahead of extraction as the final stage writes them
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
set handle [open $out/chains.txt w]
dict for {index names} $chain_lists {
  puts $handle "chain $index [llength $names]"
  foreach name $names {
    puts $handle $name
  }
}
close $handle
set handle [open $out/spares_used.txt w]
foreach cell $cells {
  lassign $cell label kind group
  puts $handle "[[dict get $spare_of $label] getName] $label $group"
}
close $handle

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $out/final.spef
read_spef $out/final.spef

# slack after, through every output of the change and at the ends it reaches
foreach corner {ss tt ff} {
  foreach cell $cells {
    lassign $cell label kind
    set spare [dict get $spare_of $label]
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [pin_name $iterm]]
        puts [format "eco: after  %-2s %-14s %-24s setup %7.1f hold %7.1f" $corner $label [pin_name $iterm] \
          [worst_slack max $corner $pin] [worst_slack min $corner $pin]]
      }
    }
  }
  foreach pin $watched {
    puts [format "eco: after  %-2s %-40s setup %7.1f hold %7.1f" $corner $pin \
      [worst_slack max $corner [get_pins $pin]] [worst_slack min $corner [get_pins $pin]]]
  }
  puts [format "eco: after  %-2s design setup %7.1f hold %7.1f" $corner [worst_slack max $corner] [worst_slack min $corner]]
}
