set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(INSERTION_CORNER)
set process [string toupper $corner]

# one corner a session
foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
if {[catch {read_db $::env(INSERTION_ODB)} message]} {
  puts "clock insertion: cannot read the layout: $message"
  exit 2
}
if {[catch {read_spef $::env(INSERTION_SPEF)} message]} {
  puts "clock insertion: cannot read the parasitics: $message"
  exit 2
}

# the functional constraints, so that the figures match the port budgets
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# rising edge at a clock pin, midway between the early and the late arrival
proc rising_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*clk_core ^*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

proc summary {label times} {
  if {![llength $times]} {
    puts "clock insertion: no $label reached by clk_core"
    exit 2
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%s %s: %d pins, min %.1f ps, max %.1f ps, mean %.1f ps, spread %.1f ps" \
    $label [string toupper $::corner] [llength $times] $low $high $mean [expr {$high - $low}]]
}

# every figure counts from the arrival at the pin, which the chip's tree sets
sta::find_timing
set pin_arrival [rising_arrival [sta::get_port_pin [get_ports clk_core]]]
if {$pin_arrival eq ""} {
  puts "clock insertion: clk_core has no arrival at its pin"
  exit 2
}
puts [format "pin clk_core %s: %.1f ps" [string toupper $corner] $pin_arrival]

# macros
# the macros' timing views carry no macro attribute, so they are found as blocks in the layout
set macro_names {}
set macros {}
foreach instance [[ord::get_db_block] getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set name [$instance getName]
  dict set macro_names $name 1
  set time [rising_arrival [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == clk"]]
  if {$time ne ""} {
    set time [expr {$time - $pin_arrival}]
    lappend macros $time
    puts [format "  %s %.1f ps" $name $time]
  }
}
summary macros $macros

# registers
# clock gates are left out, because their clock pin sits higher up the tree than the registers they feed
set registers {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set instance [$pin instance]
  if {[dict exists $macro_names [get_full_name $instance]] || [string match ICG* [get_property $instance ref_name]]} {
    continue
  }
  set time [rising_arrival $pin]
  if {$time ne ""} {
    lappend registers [expr {$time - $pin_arrival}]
  }
}
summary registers $registers
