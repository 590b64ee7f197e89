source flow/settings.tcl
set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# slow and fast corners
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

read_db $out/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# as after the tree, no setup from scan_en is timed here (0 ps of input delay in the layout constraints); its switching is timed
# on the routed layout in mode shift at 5 ns with 1 ns of input delay, by make scan-en-timing
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]

# fill
# plain fillers of each threshold, because decaps placed after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# final database, written ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

# counts
set cells 0
set fillers 0
set taps 0
set clock_buffers 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name]} {
    incr fillers
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[string match clkbuf_* [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
puts [format "cells: %d standard cells, %d clock buffers, %d taps, %d fillers, SLVT %.1f%%" $cells $clock_buffers $taps $fillers [expr {100.0 * $slvt / $cells}]]
report_design_area

# timing on extracted wires, at both corners
# a route that has not closed leaves shorts, which extraction would refuse, and these figures would then be lost
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $out/final.spef
read_spef $out/final.spef
# the port delays' reference register is chosen again on these wires, as in the route stage (flow/route.tcl)
read_sdc $::env(FLOW_SDC)
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1
report_clock_skew -corner ss -digits 1
report_clock_skew -hold -corner ff -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
