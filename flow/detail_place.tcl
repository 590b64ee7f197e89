source flow/settings.tcl
set out $::env(FLOW_OUT)

read_db $out/3_global.odb
source flow/libraries.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

if {$spare_pool eq "clusters"} {
  source flow/spares.tcl
}

# legal places first, with the sliced registers fixed so that the rest go around them
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# setup repair at the slow corner, from legal places
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
set block [ord::get_db_block]

# results
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_design_area
source flow/slot_residuals.tcl

# cell counts and the SLVT share, taps apart
set cells 0
set added 0
set slvt 0
set taps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getSourceType] eq "DIST"} {
    incr taps
    continue
  }
  incr cells
  if {[$inst getSourceType] eq "TIMING"} {
    incr added
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "cells: %d standard cells, %d of them added by repair, %d taps, SLVT %.1f%%" $cells $added $taps [expr {100.0 * $slvt / $cells}]]

# static drop, an estimate from default activity and the typical-only macro views, fed at the M9 straps
report_power
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS
}

write_db $out/4_place.odb
write_def $out/4_place.def
write_verilog $out/4_place.v
