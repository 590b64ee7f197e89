source flow/settings.tcl
set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# slow and fast corners
# the macros have a typical view only, which the constraints derate, so both corners read it
define_corners ss ff
foreach {corner process} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
}

read_db $out/4_place.odb
source $::env(LAYOUT_HOOK)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# clock wires are routed on M5 and above, where the platform's clock estimate of 51 ohm/um is well over M5's 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# macro clock pins off the tree
# the tree builder would put the macros on a tree of their own, far from their slice registers, so they join the register tree afterwards
# where a macro has a clock gate of its own (release 1.4), the gate's clock pin joins the tree in its place, so that the
# gate heads the macro's branch and its delay is taken out of the tree above it
set macro_net {}
set macro_attach {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set attach $iterm
  set loads 0
  set gate_pin NULL
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
      set gate_pin [[$pin getInst] findITerm CLK]
    } elseif {[$pin isInputSignal]} {
      incr loads
    }
  }
  if {$gate_pin ne "NULL" && $loads == 1} {
    set attach $gate_pin
  }
  dict set macro_net [$inst getName] [[$attach getNet] getName]
  dict set macro_attach [$inst getName] [list [[$attach getInst] getName] [[$attach getMTerm] getName]]
  $attach disconnect

  # the gate beside the macro's clock pin, in SLVT at four times the drive, so that the wire it drives is short and the
  # pin's 25 fF cost it little delay: an ICGx1 where the placer had left it gave 95 ps and a 161 ps slew at FF
  if {$attach ne $iterm} {
    set gate [$attach getInst]
    $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set gate_x [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $pin_x + 2 * $dbu : $pin_x - 2 * $dbu - [[$gate getMaster] getWidth]}]
    $gate setLocation $gate_x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [[$gate getMaster] getHeight]}]
    $gate setPlacementStatus PLACED
  }
}

# clock gates in SLVT, as the tree's buffers below
# with LVT the tree reached 500 ps at SS, and OCV charges 5% of every path's own part of it on both sides
set fast_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $fast_gate
  }
}

# register tree
# the slew bound is set at SS so that the registers see under 60 ps at TT
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew 25 \
  -max_sink_slew 70 \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  -no_inverters
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macros on the register tree
# each macro hangs on the net of the register tree that feeds the clock gates of its own slice registers, or a net above it
# a buffer of its own at the clock pin sets the edge 30 to 40 ps ahead of those registers at the fast corner, where hold at the macro inputs binds
proc rise_arrival {name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $name]]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge at $name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

set slice_registers {}
set handle [open $out/slots.txt]
while {[gets $handle line] >= 0} {
  if {![string match #* $line]} {
    dict lappend slice_registers [lindex $line 1] [lindex $line 0]
  }
}
close $handle

set macro_offset_low 30.0
set macro_offset_high 40.0
# single buffers from the fastest, then chains of the slowest, so the first fit is the one with the least delay
set macro_buffers {
  BUFx6f_ASAP7_75t_L
  BUFx4_ASAP7_75t_L
  BUFx3_ASAP7_75t_R
  BUFx2_ASAP7_75t_R
  {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
  {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
  {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
  {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
}
set macro_report {}
foreach {macro_name net_name} $macro_net {
  set macro [$block findInst $macro_name]
  lassign [dict get $macro_attach $macro_name] attach_inst attach_pin
  set clock_pin [[$block findInst $attach_inst] findITerm $attach_pin]
  set gated [expr {$attach_inst ne $macro_name}]
  foreach {pattern face} $macro_faces {
    if {[string match "*$pattern.*" $macro_name]} {
      set registers [dict get $slice_registers $pattern]
    }
  }

  # nets of the macro's own clock, from its old net down through the tree buffers
  set domain [dict create $net_name 0]
  set queue [list [$block findNet $net_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
        set next [[$inst findITerm Y] getNet]
        dict set domain [$next getName] [expr {[dict get $domain [$net getName]] + 1}]
        lappend queue $next
      }
    }
  }

  # where the slice registers' clock enters that domain, and their mean arrival at each corner
  set entries {}
  set sum(ss) 0.0
  set sum(ff) 0.0
  set counted 0
  foreach name $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![dict exists $domain [$net getName]]} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        set net NULL
        break
      }
      set input [clock_input [$driver getInst]]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    if {$net eq "NULL"} {
      continue
    }
    dict incr entries [$net getName]
    if {$counted < 200} {
      foreach corner {ss ff} {
        set sum($corner) [expr {$sum($corner) + [rise_arrival $name/CLK $corner]}]
      }
      incr counted
    }
  }
  if {$counted == 0} {
    error "macro clock: no slice register of $macro_name is clocked from $net_name"
  }
  set register_ss [expr {$sum(ss) / $counted}]
  set register_ff [expr {$sum(ff) / $counted}]
  set entry [lindex [lsort -stride 2 -index 1 -integer -decreasing $entries] 0]

  # candidate nets from the entry up to the root, each tried with every buffer
  set candidates {}
  set net [$block findNet $entry]
  while {1} {
    lappend candidates $net
    if {[$net getName] eq $net_name} {
      break
    }
    set net [[clock_input [[driver_of $net] getInst]] getNet]
  }

  set box [[$macro findITerm clk] getBBox]
  set macro_box [$macro getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set away [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu ? 2.0 : -2.0}]
  set buffer_x [expr {$pin_x + $away}]
  set buffer_y $pin_y
  set chains $macro_buffers
  if {$gated} {
    # buffers go ahead of the gate, beside it, and the gate alone is tried first
    set gate_box [[$block findInst $attach_inst] getBBox]
    set buffer_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2.0 / $dbu}]
    set buffer_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2.0 / $dbu}]
    set chains [linsert $macro_buffers 0 {}]
  }
  set load_pin $attach_inst/$attach_pin
  set best {}
  foreach net $candidates {
    foreach chain $chains {
      $clock_pin connect $net
      set inserted {}
      foreach cell $chain {
        lappend inserted [insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pin] \
          -buffer_name macro_clock_buffer -net_name macro_clock_net -location [list $buffer_x $buffer_y]]
      }
      estimate_parasitics -placement
      set offset [expr {$register_ff - [rise_arrival $macro_name/clk ff]}]
      set score [expr {$offset < $macro_offset_low ? $macro_offset_low - $offset : ($offset > $macro_offset_high ? $offset - $macro_offset_high : 0.0)}]
      if {![llength $best] || $score < [lindex $best 0]} {
        set best [list $score [$net getName] $chain $offset]
      }

      # taken back before the next try
      $clock_pin disconnect
      foreach buffer $inserted {
        set buffer_inst [$block findInst [get_full_name $buffer]]
        set buffer_net [[$buffer_inst findITerm Y] getNet]
        odb::dbInst_destroy $buffer_inst
        odb::dbNet_destroy $buffer_net
      }
      if {$score == 0.0} {
        break
      }
    }
    if {[lindex $best 0] == 0.0} {
      break
    }
  }

  lassign $best score chosen_net chain
  $clock_pin connect [$block findNet $chosen_net]
  foreach cell $chain {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pin] \
      -buffer_name macro_clock_buffer -net_name macro_clock_net -location [list $buffer_x $buffer_y]
  }
  estimate_parasitics -placement
  set macro_ss [rise_arrival $macro_name/clk ss]
  set macro_ff [rise_arrival $macro_name/clk ff]
  lappend macro_report [format "%-36s %-40s %-36s %6.1f %6.1f %6.1f %6.1f %5.1f %5.1f" $macro_name $chosen_net [join $chain +] \
    $macro_ss $register_ss $macro_ff $register_ff [expr {$register_ss - $macro_ss}] [expr {$register_ff - $macro_ff}]]
}

# port registers' clock toward release 1.2's means
if {$port_trim} {
  source flow/port_trim.tcl
}

# scan chains ordered again along the built tree
if {$low_power} {
  source flow/scan_reorder.tcl
}

# timing with the built tree
# scan_en is free in the layout constraints, with 0 ps of input delay, so that hold repair sees the shift paths; its setup paths
# run through a tree of about a nanosecond into the scan muxes, the clock gates' test enables and the macro gates' enables, which
# one functional period cannot hold, and a repair that sees ends out of reach trades slack on every other path for area
# so from the tree on the flow times no setup from scan_en; its switching is timed on the routed layout in mode shift, at 5 ns
# with 1 ns of input delay and scan_en free of case analysis, by make scan-en-timing (scripts/scan_en_timing.tcl)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "tree:"
foreach corner {ss ff} {
  report_clock_latency -corner $corner -digits 1
}
puts "macro clock (ps): macro, net, buffer, macro and slice register arrival at SS, the same at FF, lead at SS and FF"
puts [join $macro_report "\n"]
set handle [open $out/macro_clock.txt w]
puts $handle [join $macro_report "\n"]
close $handle

# setup at the slow corner, then hold at both
repair_timing -setup
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
detailed_placement
check_placement

# results
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1
report_clock_skew -corner ss -digits 1
report_clock_skew -hold -corner ff -digits 1
puts "hold buffers: $hold_buffers"
report_design_area

write_db $out/5_cts.odb
write_def $out/5_cts.def
