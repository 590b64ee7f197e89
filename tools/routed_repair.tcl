# repair on extracted wires after detailed routing, which routes and extracts again in each round and undoes a round that loses
# the hold margin covers sign-off's extraction, which reads hold paths up to 5.3 ps shorter than this one does, and leaves some 6 ps at FF
set margin_args {}
if {$routed_setup_margin > 0} {
  set margin_args [list -setup_margin $routed_setup_margin]
}
# -more_rounds adds rounds that turn to slew and load limits: with the port delays read on routed wires, grade 2's
# route left 22 pins past their slew limit in the L0/L3 channel, and the three plain rounds ended with 17 of them
repair_routed_timing \
  -rounds 3 \
  -more_rounds \
  {*}$margin_args \
  -hold_margin 9 \
  -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules] \
  -route_args [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
