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

read_db $out/5_cts.odb
source $::env(LAYOUT_HOOK)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# global route
# overflow stops the stage here, with the congestion report written for the picture
global_route -congestion_report_file $out/6_congestion.rpt -verbose

# repair on global routes
# setup in the functional mode, hold with scan_en free, as after the tree
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
read_sdc $::env(SETUP_SDC)
set_propagated_clock [all_clocks]
set_opt_config -close_reachable 1
repair_timing -setup
unset_case_analysis [get_ports scan_en]
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 3
puts "hold buffers on global routes: [expr {[llength [$block getInsts]] - $before}]"
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/6_congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_tns -min -digits 1
read_sdc $::env(SETUP_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -max -digits 1

# detailed route
detailed_route \
  -output_drc $out/6_route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -verbose 1

# asap7 has no antenna rules, so this is expected to find nothing
check_antennas -report_file $out/6_antenna.rpt

write_db $out/6_route.odb
write_def $out/6_route.def
