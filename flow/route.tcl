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

# as after the tree, no setup from scan_en is timed here (0 ps of input delay in the layout constraints); its switching is timed
# on the routed layout in mode shift at 5 ns with 1 ns of input delay, by make scan-en-timing
set_false_path -setup -from [get_ports scan_en]

# the port delays count from the clock arrival at a register near the mean (at_mean_arrival), which the constraints choose
# when they are read; read above, with no wires in the session, they chose one whose arrival with wires lies about 9 ps after
# the mean at FF, so the hold of the paths from input ports read that much long here and stayed unrepaired (layout S13: +9.4 ps
# in the flow's final timing, +0.9 ps in sign-off, on scan_in[3], m_axis_tready and s_axis_tdata[0] to [2]); the constraints
# are read again each time the session's parasitics change kind, so that the reference lies at the mean of the wires timed
proc read_constraints_again {} {
  read_sdc $::env(FLOW_SDC)
  set_false_path -setup -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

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
global_route -start_incremental
estimate_parasitics -global_routing
read_constraints_again
repair_design
repair_timing -setup
# only the ends that miss get buffers here: with slack kept in hand everywhere, 62 missing ends took 2,507 buffers
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 3 -hold_missed_only
puts "hold buffers on global routes: [expr {[llength [$block getInsts]] - $before}]"
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# detailed route
# the L0/L3 channel is crowded, so the router gets time for further starts once its first rounds slow down
detailed_route \
  -output_drc $out/6_route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
  -verbose 1

# repair on extracted wires
# the constraints are read again on this extraction first, so that the repair's rounds time the ports against the routed mean
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults -for_timing
read_constraints_again
# with the pool the tree that the spare flops join left the blend paths at +7.1 ps after a repair to zero slack, and a
# repair to 20 ps read +21.1 ps here and +26.7 ps in sign-off; an aim of 27 ps kept layout S6's +31.8 ps until release 1.5,
# where grade 1's layout S13 read +27.0 ps here and +22.1 ps in sign-off, 4.9 ps less on a path into the reconstruction's
# clock gate enable, so the repair aims for 31 ps at SS (trial U6: +36.9 ps in sign-off); release 1.0 was repaired to zero
set routed_setup_margin [expr {$spare_pool eq "clusters" ? 31 : 0}]
source $::env(ROUTED_REPAIR)

# slack above the aim goes back into leakage
if {$low_power} {
  source flow/vt_recovery.tcl
}

# asap7 has no antenna rules, so this is expected to find nothing
check_antennas -report_file $out/6_antenna.rpt

write_db $out/6_route.odb
write_def $out/6_route.def
