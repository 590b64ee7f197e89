source flow/settings.tcl
set out $::env(FLOW_OUT)

# technology, cells and macros
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
source flow/libraries.tcl

read_verilog $::env(FLOW_NETLIST)
link_design mce_top

# scan flops in place of the plain ones, before the outline is sized
source flow/scan_swap.tcl

# outline from the netlist's area
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($macro_area + $cell_area) / $core_utilization}]
set core_height [expr {ceil(sqrt($core_area / $core_aspect) / $outline_grid) * $outline_grid}]
set core_width [expr {$core_aspect * $core_height}]
puts [format "outline: macros %.1f um2, cells %.1f um2, core %.2f x %.2f um" $macro_area $cell_area $core_width $core_height]
if {$core_width < $macro_row_width + 2 * $macro_halo_x} {
  error [format "the core (%.2f um) is narrower than the macro row (%.2f um)" $core_width $macro_row_width]
}

initialize_floorplan -die_area "0 0 $core_width $core_height" -core_area "0 0 $core_width $core_height" -site $site
source $platform/openRoad/make_tracks.tcl

# macro row
# the row is centred, and every macro's top is flush with the core's north edge
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set x [expr {round(($core_width - $macro_row_width) / 2.0 / $site_width) * $site_width}]
set pair_index 0
set row_bottom $core_height
foreach {pattern face} $macro_row {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$pattern.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro row: [llength $found] macros match $pattern"
  }
  set inst [lindex $found 0]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set orientation [expr {$face eq "east" ? "MY" : "R0"}]
  set row_bottom [expr {min($row_bottom, $core_height - $height)}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_height - $height}]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
  if {$face eq "east"} {
    set x [expr {$x + [lindex $channel_widths $pair_index]}]
    incr pair_index
  }
}

# line macro stacks
# each stack stands flush with the north edge and its own short edge, pin face toward the core
if {$macro_plan eq "sides"} {
  if {abs($core_width - $macro_frame_width) > 1e-6} {
    error [format "the core (%.2f um) is not the macro frame (%.2f um) that the slot map is drawn in" $core_width $macro_frame_width]
  }
  foreach {edge stack} $macro_stacks {
    set top $core_height
    set level 0
    foreach pattern $stack {
      set found {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$pattern.*" [$inst getName]]} {
          lappend found $inst
        }
      }
      if {[llength $found] != 1} {
        error "macro stack: [llength $found] macros match $pattern"
      }
      set inst [lindex $found 0]
      set master [$inst getMaster]
      set width [expr {[$master getWidth] / double($dbu)}]
      set height [expr {[$master getHeight] / double($dbu)}]
      set top [expr {$top - $height}]
      set x [expr {$edge eq "west" ? 0.0 : $core_width - $width}]
      set mirrored [expr {$level > 0 && $stack_lower_mirrored}]
      if {$edge eq "west"} {
        set orientation [expr {$mirrored ? "R180" : "MY"}]
      } else {
        set orientation [expr {$mirrored ? "MX" : "R0"}]
      }
      place_macro -macro_name [$inst getName] -location [list $x $top] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      set row_bottom [expr {min($row_bottom, $top)}]
      incr level
    }
  }
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# sweep lanes
# the lanes get a fence south of the level-1 pair, sized for their cells at the sweep density
set sweep_cells {}
set sweep_area 0.0
foreach inst [$block getInsts] {
  if {[string match $sweep_pattern [$inst getName]]} {
    lappend sweep_cells $inst
    set master [$inst getMaster]
    set sweep_area [expr {$sweep_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {[llength $sweep_cells] == 0} {
  error "no cells match $sweep_pattern"
}
set pair_left 1e9
set pair_right 0
set pair_bottom 1e9
foreach pattern $sweep_pair {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$pattern.*" [$inst getName]]} {
      set box [$inst getBBox]
      set pair_left [expr {min($pair_left, [$box xMin] / double($dbu))}]
      set pair_right [expr {max($pair_right, [$box xMax] / double($dbu))}]
      set pair_bottom [expr {min($pair_bottom, [$box yMin] / double($dbu))}]
    }
  }
}
set fence_top [expr {$pair_bottom - $macro_halo_y}]
set fence_width [expr {$pair_right - $pair_left}]
set fence_height [expr {$sweep_area / $sweep_density / $fence_width}]
if {$fence_height > $fence_top} {
  set fence_height $fence_top
  set fence_width [expr {min($core_width, $sweep_area / $sweep_density / $fence_height)}]
}
set fence_left [expr {max(0.0, ($pair_left + $pair_right - $fence_width) / 2.0)}]
set fence_box [list $fence_left [expr {$fence_top - $fence_height}] [expr {$fence_left + $fence_width}] $fence_top]
puts [format "sweep fence: %d cells, %.1f um2, box %.2f %.2f %.2f %.2f" [llength $sweep_cells] $sweep_area {*}$fence_box]
set region [odb::dbRegion_create $block sweep]
odb::dbBox_create $region {*}[lmap value $fence_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region sweep]
foreach inst $sweep_cells {
  $group addInst $inst
}

# pins
# south pins before clk_core form the west group and those after it the east group, each centred on its half
set handle [open $pin_order_file]
set south_west {}
set south_east {}
set west {}
set clock_seen 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge port
  if {$edge eq "south" && $port eq "clk_core"} {
    set clock_seen 1
  } elseif {$edge eq "south"} {
    if {$clock_seen} {
      lappend south_east $port
    } else {
      lappend south_west $port
    }
  } elseif {$edge eq "west"} {
    lappend west $port
  } else {
    error "pin order: unknown edge in '$line'"
  }
}
close $handle

set listed [concat $south_west clk_core $south_east $west]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $listed} {
    error "pin order: port [$bterm getName] is not listed"
  }
}

foreach {group centre} [list $south_west [expr {$core_width / 4.0}] $south_east [expr {3.0 * $core_width / 4.0}]] {
  set start [expr {$centre - ([llength $group] - 1) * $pin_pitch / 2.0}]
  foreach port $group {
    place_pin -pin_name $port -layer $south_pin_layer -location [list $start 0] -force_to_die_boundary
    set start [expr {$start + $pin_pitch}]
  }
}
place_pin -pin_name clk_core -layer $south_pin_layer -location [list [expr {$core_width / 2.0}] 0] -force_to_die_boundary

# west pins sit in the free part of the edge below the macros
set west_top [expr {$row_bottom - $macro_halo_y}]
set start [expr {$west_top / 2.0 - ([llength $west] - 1) * $west_pin_pitch / 2.0}]
if {[info exists west_pin_track]} {
  lassign $west_pin_track offset pitch
  set start [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
}
foreach port $west {
  place_pin -pin_name $port -layer $west_pin_layer -location [list 0 $start] -force_to_die_boundary
  set start [expr {$start + $west_pin_pitch}]
}

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
