# openroad -no_init -exit scripts/check_spares.tcl, with SPARES_DEF and SPARES_CHAINS in the environment
set failures 0
set checks 0

proc check {condition message} {
  global failures checks
  incr checks
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# the first few names, for failure messages
proc some {items} {
  if {![llength $items]} {
    return ""
  }
  set shown [lrange $items 0 2]
  if {[llength $items] > 3} {
    lappend shown "..."
  }
  return " ([join $shown {, }])"
}

# name and count pairs of a dictionary, in name order
proc counted {counts} {
  return [join [lmap {key count} [lsort -stride 2 $counts] {list $key $count}] {, }]
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / $dbu}]]
}

# the unit from a cell's name, one level down inside the u_banks wrapper
proc unit_of {name} {
  if {[regexp {^(u_banks\.u_[^.]+)\.} $name -> unit] || [regexp {^(u_[^.]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

# the tie cell that alone drives a net, or nothing
proc tie_of {net} {
  global spare_tie_cell
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return ""
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne $spare_tie_cell} {
    return ""
  }
  return [lindex $drivers 0]
}

# the net that a spare's output drives, or nothing while the output is open
proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return $net
    }
  }
  return ""
}

proc output_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# output pins and input ports on a net
proc driver_count {net} {
  set count [llength [output_pins $net]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      incr count
    }
  }
  return $count
}

# the input port behind a net through buffers and inverters, with the inversions on the way, or nothing
proc port_behind {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set drivers [output_pins $net]
    if {[llength $drivers] != 1} {
      return {}
    }
    set inst [[lindex $drivers 0] getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      return {}
    }
    incr inversions [regexp {^(INV|CKINV)} $master_name]
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

if {[catch {

source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
if {![file readable $::env(SPARES_DEF)]} {
  error "no layout at $::env(SPARES_DEF)"
}
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getRows]]} {
  error "no rows in $::env(SPARES_DEF)"
}
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]

# chain list
set handle [open $::env(SPARES_CHAINS)]
set chained {}
set chains 0
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^chain \d+ \d+$} $line]} {
    incr chains
  } elseif {$line ne "" && $chains} {
    dict set chained $line 1
  } elseif {$line ne ""} {
    error "$::env(SPARES_CHAINS) does not start with a chain line: $line"
  }
}
close $handle
if {!$chains} {
  error "no chains in $::env(SPARES_CHAINS)"
}

# plan
set planned {}
set tied_per_cluster 0
foreach {master_name count} $spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  dict set planned $master_name $count
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne $spare_clock_pin} {
      incr tied_per_cluster $count
    }
  }
}
set planned_ties [expr {($tied_per_cluster + $spare_tie_fanout - 1) / $spare_tie_fanout}]

# spares, logic cells and macros
set spares {}
set misnamed {}
set logic {}
set foot [$core yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set foot [expr {min($foot, [[$inst getBBox] yMin])}]
    continue
  }
  if {[string first $spare_prefix $name] == 0} {
    set tail [string range $name [string length $spare_prefix] end]
    if {![regexp {^(c\d+)_([a-z0-9]+)_\d+$} $tail -> cluster kind]
        || ![regexp {^([A-Z0-9]+?)x[0-9]+} [$master getName] -> short] || [string tolower $short] ne $kind} {
      lappend misnamed $name
      continue
    }
    lappend spares [list $inst $cluster $kind]
    continue
  }

  # logic cells of the units, which leaves out the repair buffers at the top level, fill and taps
  set unit [unit_of $name]
  if {$unit eq ""} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$inst getBBox]
      lappend logic [list $unit [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}
if {![llength $spares]} {
  error "no spare cells named $spare_prefix* in $::env(SPARES_DEF)"
}
if {![llength $logic]} {
  error "no logic cells in $::env(SPARES_DEF)"
}
check {![llength $misnamed]} "names: [llength $spares] spares named ${spare_prefix}cNN_kind_n after their master, [llength $misnamed] not[some $misnamed]"

# kinds per cluster
set counts {}
set totals {}
set members {}
foreach spare $spares {
  lassign $spare inst cluster kind
  dict update counts $cluster found {
    dict incr found [[$inst getMaster] getName]
  }
  dict lappend members $cluster $inst
  dict incr totals [[$inst getMaster] getName]
}
set clusters [lsort [dict keys $counts]]
set wrong_kinds {}
set wrong_ties {}
foreach cluster $clusters {
  set found [dict get $counts $cluster]
  foreach master_name [lsort -unique [concat [dict keys $planned] [dict keys $found]]] {
    if {$master_name eq $spare_tie_cell} {
      continue
    }
    set want [expr {[dict exists $planned $master_name] ? [dict get $planned $master_name] : 0}]
    set have [expr {[dict exists $found $master_name] ? [dict get $found $master_name] : 0}]
    if {$have != $want} {
      lappend wrong_kinds "$cluster has $have $master_name, $want planned"
    }
  }
  set ties [expr {[dict exists $found $spare_tie_cell] ? [dict get $found $spare_tie_cell] : 0}]
  if {$ties != $planned_ties} {
    lappend wrong_ties "$cluster has $ties"
  }
}
puts "kinds: [join [lmap {master_name count} [lsort -stride 2 $totals] {list $master_name $count}] {, }]"
check {![llength $wrong_kinds]} "kinds: [llength $clusters] clusters against the plan of [::tcl::mathop::+ {*}[dict values $planned]] cells, [llength $wrong_kinds] counts off[some $wrong_kinds]"

# spares in use, whose output drives a net, and the free rest of the pool
set used {}
set free {}
set used_kinds {}
set used_clusters {}
set free_kinds {}
foreach spare $spares {
  lassign $spare inst cluster
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $spare_tie_cell} {
    continue
  }
  if {[driven_net $inst] ne ""} {
    lappend used $spare
    dict incr used_kinds $master_name
    dict incr used_clusters $cluster
  } else {
    lappend free $spare
    dict incr free_kinds $master_name
  }
}
set summary "in use: [llength $used] spares"
if {[llength $used]} {
  append summary ", by kind [counted $used_kinds], by cluster [counted $used_clusters]"
}
puts $summary
puts "free: [llength $free] spares, [counted $free_kinds]"

# ties
set over_fanout {}
foreach spare $spares {
  lassign $spare inst cluster kind
  if {[[$inst getMaster] getName] ne $spare_tie_cell} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] - 1 > $spare_tie_fanout} {
      lappend over_fanout [[$iterm getNet] getName]
    }
  }
}
check {![llength $wrong_ties] && ![llength $over_fanout]} \
  "ties: $planned_ties $spare_tie_cell for the $tied_per_cluster tied inputs of each cluster, at most $spare_tie_fanout pins a net, [llength $wrong_ties] clusters off[some $wrong_ties], [llength $over_fanout] nets over[some $over_fanout]"

# cluster centres, from the centres of their cells
set centres {}
foreach cluster $clusters {
  set sum_x 0
  set sum_y 0
  foreach inst [dict get $members $cluster] {
    set box [$inst getBBox]
    incr sum_x [expr {[$box xMin] + [$box xMax]}]
    incr sum_y [expr {[$box yMin] + [$box yMax]}]
  }
  set count [llength [dict get $members $cluster]]
  dict set centres $cluster [list [expr {$sum_x / (2.0 * $count)}] [expr {$sum_y / (2.0 * $count)}]]
}

# a cluster near each unit, whose centroid is taken south of the macros as the flow takes it
set south [expr {$foot - round(($macro_halo_y + $spare_margin) * $dbu)}]
foreach unit $spare_units {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $logic {
    lassign $cell cell_unit x y
    if {$cell_unit eq $unit && $y < $south} {
      incr count
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {!$count} {
    check 0 "unit $unit: no cells south of the macros"
    continue
  }
  set unit_x [expr {$sum_x / $count}]
  set unit_y [expr {$sum_y / $count}]
  set best ""
  set best_distance 1e18
  dict for {cluster centre} $centres {
    set distance [expr {hypot([lindex $centre 0] - $unit_x, [lindex $centre 1] - $unit_y)}]
    if {$distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  check {$best_distance <= $spare_reach * $dbu} \
    "unit $unit: cluster $best [um $best_distance] um from the centroid of its $count cells at [um $unit_x] [um $unit_y] um, reach $spare_reach um"
}

# nearest unit of each spare, searched in a grid of logic cells
set bin [expr {round(5.0 * $dbu)}]
set bins {}
foreach cell $logic {
  lassign $cell unit x y
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $cell
}
set nearest_counts {}
foreach spare $spares {
  lassign $spare inst
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  set best ""
  set best_distance 1e18
  for {set ring 0} {$ring < 100 && ($ring - 1) * $bin < $best_distance} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bins "$i $j"]} {
          continue
        }
        foreach cell [dict get $bins "$i $j"] {
          set distance [expr {hypot([lindex $cell 1] - $x, [lindex $cell 2] - $y)}]
          if {$distance < $best_distance} {
            set best [lindex $cell 0]
            set best_distance $distance
          }
        }
      }
    }
  }
  dict incr nearest_counts $best
}
puts "nearest units: [join [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $nearest_counts] {list $unit $count}] {, }]"

# farthest logic cell from a cluster, where a cluster may stand
set farthest 0
set farthest_cell {"" 0 0}
set beyond 0
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach cell $logic {
  lassign $cell unit x y
  if {$y >= $south} {
    continue
  }
  set fenced 0
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set fenced 1
    }
  }
  if {$fenced} {
    continue
  }
  set distance 1e18
  dict for {cluster centre} $centres {
    set distance [expr {min($distance, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
  }
  if {$distance > $spare_reach * $dbu} {
    incr beyond
  }
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_cell $cell
  }
}
lassign $farthest_cell unit x y
puts "reach: $beyond logic cells south of the macros and out of the fences lie beyond $spare_reach um of a cluster centre, the farthest in $unit at [um $x] [um $y] um, [um $farthest] um away"

# inputs of the free spares tied low within the cluster, the flops' clock apart
set flops {}
foreach spare $spares {
  lassign $spare inst
  if {[[$inst getMaster] getName] ne $spare_tie_cell && [$inst findITerm $spare_clock_pin] ne "NULL"} {
    lappend flops $spare
  }
}
set floating {}
set foreign {}
foreach spare $free {
  lassign $spare inst cluster
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $spare_clock_pin} {
      continue
    }
    set pin "[$inst getName] [[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend floating $pin
      continue
    }
    set tie [tie_of $net]
    if {$tie eq "" || [string first "$spare_prefix${cluster}_" [$tie getName]] != 0} {
      lappend foreign "$pin on [$net getName]"
    }
  }
}
check {![llength $floating] && ![llength $foreign]} \
  "inputs: every input but $spare_clock_pin of the [llength $free] free spares tied by a $spare_tie_cell of its cluster alone, [llength $floating] floating[some $floating], [llength $foreign] on other nets[some $foreign]"

# inputs of the spares in use driven by logic alone
set inputs 0
set open_inputs {}
set tied_inputs {}
set undriven {}
foreach spare $used {
  lassign $spare inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $spare_clock_pin} {
      continue
    }
    incr inputs
    set pin "[$inst getName] [[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend open_inputs $pin
      continue
    }
    set drivers [driver_count $net]
    set cells [lmap iterm [output_pins $net] {[[$iterm getInst] getMaster] getName}]
    if {$drivers != 1} {
      lappend undriven "$pin on [$net getName] with $drivers drivers"
    } elseif {[string match TIE* [lindex $cells 0]]} {
      lappend tied_inputs "$pin on [$net getName]"
    }
  }
}
check {![llength $open_inputs] && ![llength $tied_inputs] && ![llength $undriven]} \
  "in use: [llength $used] spares drive a net, their $inputs inputs but $spare_clock_pin driven by logic, [llength $open_inputs] floating[some $open_inputs], [llength $tied_inputs] on tie nets[some $tied_inputs], [llength $undriven] without one driver[some $undriven]"

# tie nets feed spare inputs of their own cluster and nothing else
set tie_nets 0
set strays {}
foreach spare $spares {
  lassign $spare inst cluster
  if {[[$inst getMaster] getName] ne $spare_tie_cell} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    incr tie_nets
    foreach bterm [$net getBTerms] {
      lappend strays "port [$bterm getName] on [$net getName]"
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set load_name [[$load getInst] getName]
      if {![$load isInputSignal] || [string first "$spare_prefix${cluster}_" $load_name] != 0 || [[$load getMTerm] getName] eq $spare_clock_pin} {
        lappend strays "$load_name [[$load getMTerm] getName] on [$net getName]"
      }
    }
  }
}
check {![llength $strays]} "tie nets: $tie_nets nets, [llength $strays] pins other than spare inputs of the cluster[some $strays]"

# outputs open on the free spares, and the only driver of their net on the spares in use
set outputs 0
set driving 0
set shared {}
foreach spare [concat $used $free] {
  lassign $spare inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      continue
    }
    incr driving
    if {[driver_count $net] != 1} {
      lappend shared "[$inst getName] [[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
check {![llength $shared]} "outputs: $outputs outputs, $driving drive a net, [llength $shared] on a net with another driver[some $shared]"

# clock tree, from the port through buffers, inverters and clock gates
set clock_port [$block findBTerm $spare_clock_port]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "no port $spare_clock_port"
}
set tree [dict create [$clock_port getNet] 1]
set pending [list [$clock_port getNet]]
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} $master_name] || ([string match ICG* $master_name] && $pin eq "CLK")} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $tree [$output getNet]]} {
            dict set tree [$output getNet] 1
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set pending $next
}
set off_tree {}
set on_port 0
foreach spare $flops {
  lassign $spare inst
  set net [[$inst findITerm $spare_clock_pin] getNet]
  if {$net eq "NULL" || ![dict exists $tree $net]} {
    lappend off_tree [$inst getName]
  } elseif {$net eq [$clock_port getNet]} {
    incr on_port
  }
}
check {![llength $off_tree]} \
  "clock: [llength $flops] spare flops, [expr {[llength $flops] - [llength $off_tree] - $on_port}] on the $spare_clock_port tree of [dict size $tree] nets, $on_port on the port net, [llength $off_tree] elsewhere[some $off_tree]"

# placement
set unplaced {}
set outside {}
set fenced {}
set north {}
set highest [$core yMin]
foreach spare $spares {
  lassign $spare inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend unplaced [$inst getName]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  set in_fence [expr {[$inst getRegion] ne "NULL"}]
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set in_fence 1
    }
  }
  if {$in_fence} {
    lappend fenced [$inst getName]
  }
  if {[$box yMax] > $foot} {
    lappend north [$inst getName]
  }
  set highest [expr {max($highest, [$box yMax])}]
}
check {![llength $unplaced] && ![llength $outside]} \
  "placed: [llength $spares] spares placed or fixed inside the core, [llength $unplaced] not placed[some $unplaced], [llength $outside] outside[some $outside]"
check {![llength $fenced]} "fences: [llength $fences] fence boxes, [llength $fenced] spares in them[some $fenced]"
check {![llength $north]} \
  "channels: the highest spare reaches [um $highest] um, the macro row's foot is at [um $foot] um, [llength $north] spares north of it[some $north]"

# threshold voltage
set slvt {}
set other_vt {}
foreach spare $spares {
  lassign $spare inst
  set master_name [[$inst getMaster] getName]
  if {[string match *_SL $master_name]} {
    lappend slvt "[$inst getName] $master_name"
  } elseif {![string match *_R $master_name]} {
    lappend other_vt "[$inst getName] $master_name"
  }
}
check {![llength $slvt] && ![llength $other_vt]} \
  "vt: [llength $slvt] spares on SLVT masters[some $slvt], [llength $other_vt] on other non-regular masters[some $other_vt]"

# free flops out of the scan chains, and flops in use in a chain on scan_en
set in_chains {}
set out_of_chains {}
set used_flops 0
foreach spare $flops {
  lassign $spare inst cluster
  set reasons {}
  if {[driven_net $inst] ne ""} {
    incr used_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend reasons "not listed in a chain"
    }
    lassign [port_behind [[$inst findITerm SE] getNet]] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
      lappend reasons "SE off scan_en"
    }
    if {[llength $reasons]} {
      lappend out_of_chains "[$inst getName] [join $reasons { and }]"
    }
    continue
  }
  foreach pin {SI SE} {
    if {[tie_of [[$inst findITerm $pin] getNet]] eq ""} {
      lappend reasons "$pin not tied"
    }
  }
  if {[dict exists $chained [$inst getName]]} {
    lappend reasons "listed in a chain"
  }
  if {[llength $reasons]} {
    lappend in_chains "[$inst getName] [join $reasons { and }]"
  }
}
check {![llength $in_chains] && ![llength $out_of_chains]} \
  "chains: [llength $flops] spare flops, $used_flops in use, [dict size $chained] flops in $chains chains, [llength $in_chains] free spare flops with SI or SE not tied or listed[some $in_chains], [llength $out_of_chains] in use out of the chains or with SE off scan_en[some $out_of_chains]"

puts "spares: [llength $spares] cells in [llength $clusters] clusters, [llength $used] in use, [llength $logic] logic cells, $::env(SPARES_DEF)"

} message]} {
  puts "spare check could not run: $message"
  exit 2
}

puts "spare check: [expr {$checks - $failures}] of $checks passed"
exit [expr {$failures ? 1 : 0}]
