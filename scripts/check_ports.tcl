# skew and insertion delay at the port registers, on the routed layout at the slow and fast corners
# every register that a stream port reaches or is reached from must see the clock within 5% of the period of their mean
# with PORTS_MEAN_SS (ps), the mean at the slow corner of the registers that capture from the stream inputs must also stay
# within PORTS_MEAN_BOUND (ps, default 10) of it, and with PORTS_MEAN_ALL_SS that of every register at the stream ports,
# output registers included, so that the chip's tree, balanced against another release's insertion delay, still fits
# this one
set platform $::env(FLOW_HOME)/platforms/asap7
set share_limit 0.05
set mean_reference ""
set mean_all_reference ""
set mean_bound 10.0
if {[info exists ::env(PORTS_MEAN_BOUND)] && $::env(PORTS_MEAN_BOUND) ne ""} {
  set mean_bound $::env(PORTS_MEAN_BOUND)
}
foreach {name variable} {PORTS_MEAN_SS mean_reference PORTS_MEAN_ALL_SS mean_all_reference} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
    if {![string is double -strict $::env($name)]} {
      puts "port registers: $name is not a number"
      exit 2
    }
  }
}
if {![string is double -strict $mean_bound]} {
  puts "port registers: PORTS_MEAN_BOUND is not a number"
  exit 2
}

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
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
if {[catch {read_def $::env(PORTS_DEF)} message]} {
  puts "port registers: cannot read the layout: $message"
  exit 2
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {ss ff} {
  read_spef -corner $corner $::env(PORTS_SPEF)
}

# registers behind the stream ports
# clock gates that a port enables are no registers, and their clock comes from higher up the tree
proc clock_pin_of {pin} {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    return ""
  }
  foreach candidate [get_pins -of_objects [$pin instance]] {
    if {[get_property $candidate lib_pin_name] eq "CLK"} {
      return $candidate
    }
  }
  return ""
}

set clock_pins {}
foreach port [get_ports -filter "direction == input" {s_axis_* m_axis_*}] {
  foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    set clock_pin [clock_pin_of [$path_end pin]]
    if {$clock_pin ne ""} {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
}
set capture_pins [dict keys $clock_pins]
foreach port [get_ports -filter "direction == output" {s_axis_* m_axis_*}] {
  foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    set start [[[$path_end path] start_path] pin]
    if {![$start is_top_level_port]} {
      set clock_pin [clock_pin_of $start]
      if {$clock_pin ne ""} {
        dict set clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
}
if {[dict size $clock_pins] == 0} {
  puts "port registers: none found"
  exit 2
}

# arrival of the rising edge at each corner, midway between early and late
set period [get_property [get_clocks clk_core] period]
set limit [expr {$share_limit * $period}]
set failures 0
foreach corner {ss ff} {
  set times {}
  dict for {name pin} $clock_pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising clk_core $corner]} {
      lappend times [list $name [sta::time_sta_ui [dict get $rising clk_core $corner]]]
    }
  }
  set values [lmap entry $times {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set outside [lmap entry $times {expr {abs([lindex $entry 1] - $mean) > $limit ? [lindex $entry 0] : [continue]}}]
  puts [format "port registers at %s: %d, insertion delay mean %.1f ps, from %.1f to %.1f, skew %.1f ps, %d beyond %.1f ps of the mean" \
    $corner [llength $values] $mean $low $high [expr {$high - $low}] [llength $outside] $limit]
  foreach name [lrange $outside 0 9] {
    puts "  beyond the limit: $name"
  }
  incr failures [llength $outside]
  if {$corner ne "ss"} {
    continue
  }
  set captures [lmap entry $times {expr {[lindex $entry 0] in $capture_pins ? [lindex $entry 1] : [continue]}}]
  set capture_mean [expr {[llength $captures] ? [tcl::mathop::+ {*}$captures] / [llength $captures] : 0.0}]
  foreach {label count value reference} [list "capturing from the stream inputs" [llength $captures] $capture_mean $mean_reference \
      "at the stream ports, outputs included" [llength $values] $mean $mean_all_reference] {
    if {$reference eq ""} {
      puts [format "port registers at ss, %d %s: mean %.1f ps" $count $label $value]
      continue
    }
    set shift [expr {$value - $reference}]
    set verdict [expr {abs($shift) <= $mean_bound ? "within" : "beyond"}]
    puts [format "port registers at ss, %d %s: mean %.1f ps is %+.1f ps from the reference %.1f ps, %s %.1f ps" \
      $count $label $value $shift $reference $verdict $mean_bound]
    if {$verdict eq "beyond"} {
      incr failures
    }
  }
}
exit [expr {$failures ? 1 : 0}]
