source flow/settings.tcl
set out $::env(FLOW_OUT)

read_db $out/4_place.odb
source flow/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# global routes of the placement, before the tree, to judge a floorplan or placement change
# congestion is allowed here so that an overcrowded placement still reports its tightest area
global_route -allow_congestion -verbose -guide_file $out/route_estimate.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
