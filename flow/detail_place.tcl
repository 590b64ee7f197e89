source flow/settings.tcl
set out $::env(FLOW_OUT)

read_db $out/3_global.odb
source flow/libraries.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# sliced registers may be resized now, so the legalizer gets them back
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# repair at the slow corner
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# results
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_design_area
source flow/slot_residuals.tcl

write_db $out/4_place.odb
write_def $out/4_place.def
