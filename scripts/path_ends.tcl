# setup ends of a layout at one corner, each with its worst path's start, slack and stages, for the path-class table
# PATHS_ODB: database; PATHS_SPEF: extracted wires (empty: placement estimate, or global routes with PATHS_GRT=1)
# PATHS_CORNER: ss or ff; PATHS_SDC: constraints; PATHS_OUT: tab-separated list of every end under PATHS_LIMIT ps
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "ss"}]
set process [string toupper $corner]
set limit [expr {[info exists ::env(PATHS_LIMIT)] ? $::env(PATHS_LIMIT) : 0}]
set side [expr {$corner eq "ff" ? "min" : "max"}]
if {[info exists ::env(PATHS_SIDE)]} {
  set side $::env(PATHS_SIDE)
}

foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
if {[catch {read_db $::env(PATHS_ODB)} message]} {
  puts "path ends: cannot read the database: $message"
  exit 2
}
set ::clock_tree_built [expr {[info exists ::env(PATHS_IDEAL)] && $::env(PATHS_IDEAL) ? 0 : 1}]
read_sdc $::env(PATHS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} elseif {[info exists ::env(PATHS_GRT)] && $::env(PATHS_GRT)} {
  set_wire_rc -clock -layer M5
  global_route
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set handle [open $::env(PATHS_OUT) w]
puts $handle "# end\tstart\tslack_ps\tarrival_ps\tstages"
set count 0
foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max [expr {$limit}]] {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set stages [expr {[llength [$path pins]] / 2}]
  puts $handle [format "%s\t%s\t%.1f\t%.1f\t%d" [get_full_name [$path_end pin]] [get_full_name $start] \
    [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end data_arrival_time]] $stages]
  incr count
}
close $handle
puts "path ends: $count ends of the $side side under $limit ps at $corner written to $::env(PATHS_OUT)"
report_worst_slack -$side -digits 1
report_tns -$side -digits 1
