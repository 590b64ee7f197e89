# power in mode shift at TT, a vectorless estimate on the routed layout for the integration notes
# the sign-off command's power check runs the workload in mode func only; in shift, scan_en is high, every clock gate but
# the macros' is open by its test enable, and each flop takes its neighbour's bit at the tester's 5 ns: with random scan
# data a flop's output toggles in half the cycles, which is set here on every register output and scan input, and the
# rest of the logic takes what the timer propagates from them
# the macros' clock gates are shut by scan_en (their enable is an access with scan_en low), so their clock pins and the
# macro outputs are set still
# the figures are an estimate from activities set by hand, not a simulation
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
if {[catch {read_def $::env(POWER_DEF)} message]} {
  puts "shift power: cannot read the layout: $message"
  exit 2
}
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
read_spef $::env(POWER_SPEF)

set macros [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $macros] != 10} {
  puts "shift power: [llength $macros] macros, not 10"
  exit 2
}
set registers {}
foreach cell [all_registers -cells] {
  if {![string match fakeram* [get_property $cell ref_name]] && ![string match ICG* [get_property $cell ref_name]]} {
    lappend registers $cell
  }
}
set outputs [get_pins -of_objects $registers -filter "direction == output"]
set_power_activity -input -activity 0.5 -duty 0.5
set_power_activity -pins $outputs -activity 0.5 -duty 0.5
set_power_activity -pins [get_pins -of_objects $macros -filter "direction == output"] -activity 0 -duty 0
set_power_activity -pins [get_pins -of_objects $macros -filter "lib_pin_name == clk"] -activity 0 -duty 0
puts "shift power at TT: [llength $registers] registers at activity 0.5, clock period [get_property [get_clocks clk_core] period] ps"
report_power -digits 3
report_power -instances $macros -digits 4
