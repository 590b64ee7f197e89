# repair on extracted wires after detailed routing, which routes and extracts again in each round and undoes a round that loses
# the hold margin covers sign-off's extraction, which reads hold paths up to 5.3 ps shorter than this one does, and leaves some 6 ps at FF
set margin_args {}
if {$routed_setup_margin > 0} {
  set margin_args [list -setup_margin $routed_setup_margin]
}
repair_routed_timing \
  -rounds 3 \
  {*}$margin_args \
  -hold_margin 9 \
  -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules] \
  -route_args [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
