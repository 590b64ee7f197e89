set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count 8

# columns one SDFHx1 wide gave the shortest walk of the widths tried between 0.54 and 8.64 um
set column_width [expr {round(1.35 * $dbu)}]

# scan flops and where global placement left them
# the synchronizer's flops stay together, first stage ahead of the second, so that no chain ends on the first stage
set elements {}
set synchronizer {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  if {[string match u_sync.* [$inst getName]]} {
    lappend synchronizer $inst
    continue
  }
  set box [$inst getBBox]
  lappend elements [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [list $inst]]
}

if {[llength $synchronizer]} {
  set first {}
  # the first stage's wire from rst_core_n can carry repair's buffers or inverter pairs
  foreach inst $synchronizer {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      lappend first $inst
    }
  }
  if {[llength $first] != 1} {
    error "scan stitch: [llength $first] synchronizer flops take a port on D, one expected"
  }
  set first [lindex $first 0]
  set members [list $first]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $synchronizer] {
    if {$inst ne $first} {
      lappend members $inst
    }
  }
  set box [$first getBBox]
  lappend elements [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
}

# column serpentine over a set of elements, west to east or east to west
proc serpentine {elements column_width direction} {
  set keyed {}
  foreach element $elements {
    lassign $element x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $element]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  if {$direction eq "west"} {
    set order [lreverse $order]
  }
  return [lmap entry $order {lindex $entry 2}]
}

# eight bands of equal flop count, south to north, one chain each
# each chain runs east along the lower half of its band and back west along the upper half, so both ends lie near the scan pins on the west edge
set elements [lsort -integer -index 1 $elements]
set chains {}
set band {}
set weight 0
set chain_index 0
set remaining [llength $elements]
foreach element $elements {
  lappend band $element
  incr remaining -1
  incr weight [llength [lindex $element 2]]
  if {$weight >= round(($chain_index + 1) * $flop_count / double($chain_count)) || $remaining == 0} {
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [serpentine [lrange $band 0 [expr {$half - 1}]] $column_width east] \
      [serpentine [lrange $band $half end] $column_width west]]
    set flops {}
    foreach item $order {
      lappend flops {*}[lindex $item 2]
    }
    lappend chains $flops
    set band {}
    incr chain_index
  }
}
if {[llength $chains] != $chain_count} {
  error "scan stitch: [llength $chains] chains built, $chain_count expected"
}

# stitching
# every flop's SI takes the previous flop's QN, so the data inverts at each flop
set retired_nets {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set previous [$scan_in getNet]
  foreach inst [lindex $chains $index] {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out keeps the buffer that the synthesis left on the port, now fed by the last flop
  set port_net [$scan_out getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    $scan_out disconnect
    $scan_out connect $previous
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan stitch: scan_out\[$index\] is driven by [$driver getName], not a buffer"
  }
  set input [lindex $inputs 0]
  lappend retired_nets [$input getNet]
  $input disconnect
  $input connect $previous
}

# tie cells and nets that the old scan_out drivers leave without a load
foreach net [lsort -unique $retired_nets] {
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $ties {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# chain list, traced back from the database
set handle [open $::env(FLOW_OUT)/chains.txt w]
set lengths {}
set wire 0
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set names {}
  while {[llength $names] <= $flop_count} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    if {[llength $names]} {
      set box [$next getBBox]
      set wire [expr {$wire + abs([$box xMin] - [$previous xMin]) + abs([$box yMin] - [$previous yMin])}]
    }
    set previous [$next getBBox]
    lappend names [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  puts $handle "chain $index [llength $names]"
  puts $handle [join $names "\n"]
  lappend lengths [llength $names]
}
close $handle
puts [format "scan stitch: %d flops in %d chains of %s, %.0f um from flop to flop" $flop_count $chain_count [join $lengths {, }] [expr {$wire / double($dbu)}]]
