# scan chains ordered again after the clock tree (release 1.4), sourced by the tree stage before timing repair
# each chain keeps its flops, its ports and its halves (east along the lower half of its band, back west along the upper),
# and within a half the flops follow the clock tree depth first, children in the half's direction by their mean x, so that
# neighbours in a chain share as much of their clock path as placement allows: a shift path between registers of one leaf
# buffer needs no hold buffer, and one between far branches of the tree carries the tree's own spread and its derates
# the chains were stitched in placement order before the tree, and 890 shift paths of layout S8 took hold buffers
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count 8

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock nets from the root down to a flop's clock pin, through tree buffers and clock gates
proc reorder_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set path [linsert $path 0 [$net getName]]
    set driver [reorder_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return $path
}

# the chains as stitched, traced from the scan_in ports
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    error "scan reorder: no port scan_in\[$index\]"
  }
  set net [$port getNet]
  set flops {}
  set seen {}
  while {1} {
    # the next flop is the one whose SI lies on this net, or behind repeaters that serve only the shift
    set next NULL
    set pending [list $net]
    while {[llength $pending] && $next eq "NULL"} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          set next $load
          break
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          lappend pending [[$load findITerm Y] getNet]
        }
      }
    }
    if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
      break
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $flops] < 2} {
    error "scan reorder: chain $index traced to [llength $flops] flops"
  }
  lappend chains $flops
}

# the first net of each chain, from its port
# the last flop stays last, so that its path to scan_out, which repair may share with its functional loads, is not touched
set heads {}
foreach flops $chains {
  lappend heads [[[lindex $flops 0] findITerm SI] getNet]
}

# depth-first order over the clock paths of a set of flops
# items are {flops x}; children of a tree node sort by their mean x, east or west
proc reorder_tree {entries depth direction} {
  # entries: {name x path unit}
  set groups [dict create]
  set items {}
  foreach entry $entries {
    lassign $entry name x path unit
    if {$depth >= [llength $path]} {
      lappend items [list $unit $x]
    } else {
      dict lappend groups [lindex $path $depth] $entry
    }
  }
  if {![llength $items] && [dict size $groups] == 1} {
    return [reorder_tree [lindex [dict values $groups] 0] [expr {$depth + 1}] $direction]
  }
  dict for {node members} $groups {
    set sum 0.0
    foreach entry $members {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    lappend items [list [reorder_tree $members [expr {$depth + 1}] $direction] [expr {$sum / [llength $members]}]]
  }
  set items [lsort -real -index 1 [expr {$direction eq "east" ? "-increasing" : "-decreasing"}] $items]
  set order {}
  foreach item $items {
    lappend order {*}[lindex $item 0]
  }
  return $order
}

set wire_before 0
set wire_after 0
proc reorder_wire {flops} {
  set wire 0
  set previous {}
  foreach inst $flops {
    set box [$inst getBBox]
    if {[llength $previous]} {
      set wire [expr {$wire + abs([$box xMin] - [lindex $previous 0]) + abs([$box yMin] - [lindex $previous 1])}]
    }
    set previous [list [$box xMin] [$box yMin]]
  }
  return $wire
}

set new_chains {}
foreach flops $chains {
  set wire_before [expr {$wire_before + [reorder_wire $flops]}]
  # units: the synchronizer's flops stay together, first stage ahead, as the stitch left them
  set units {}
  set sync_unit {}
  set last [lindex $flops end]
  foreach inst [lrange $flops 0 end-1] {
    if {[string match u_sync.* [$inst getName]]} {
      lappend sync_unit $inst
    } else {
      lappend units [list $inst]
    }
  }
  if {[llength $sync_unit]} {
    lappend units $sync_unit
  }
  # halves by height, as the stitch cut them
  set keyed {}
  foreach unit $units {
    set box [[lindex $unit 0] getBBox]
    lappend keyed [list $unit [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {east west} {
    set entries {}
    foreach item $part {
      lassign $item unit x
      lappend entries [list [[lindex $unit 0] getName] $x [reorder_clock_path [lindex $unit 0]] $unit]
    }
    foreach unit [reorder_tree $entries 0 $direction] {
      lappend order {*}$unit
    }
  }
  lappend order $last
  if {[llength $order] != [llength $flops]} {
    error "scan reorder: [llength $order] flops ordered of [llength $flops]"
  }
  set wire_after [expr {$wire_after + [reorder_wire $order]}]
  lappend new_chains $order
}

# stitching again: each SI onto the previous flop's QN net and the first onto the port's net
# repeaters that served only the old shift paths are left without loads and removed
set retired {}
foreach flops $new_chains head $heads {
  set previous $head
  foreach inst $flops {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      lappend retired $old
    }
    set previous [[$inst findITerm QN] getNet]
  }
}

# repeaters whose output now drives nothing, repeated up their inputs
set removed 0
set pending [lsort -unique $retired]
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    set driver [reorder_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    lappend next $input
  }
  set pending [lsort -unique $next]
}

# chain list, as the stitch writes it
set handle [open $::env(FLOW_OUT)/chains.txt w]
set lengths {}
set index 0
foreach flops $new_chains {
  puts $handle "chain $index [llength $flops]"
  foreach inst $flops {
    puts $handle [$inst getName]
  }
  lappend lengths [llength $flops]
  incr index
}
close $handle
puts [format "scan reorder: %d chains of %s ordered by the clock tree, %.0f um from flop to flop (%.0f um before), %d repeaters removed" \
  $chain_count [join $lengths {, }] [expr {$wire_after / double($dbu)}] [expr {$wire_before / double($dbu)}] $removed]
