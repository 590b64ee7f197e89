set out $::env(FLOW_OUT)
set views $::env(VIEWS_OUT)
set mode $::env(VIEW_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

# one mode a session, because a second mode's constraints would add to the first's
foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_db $out/final.odb
read_spef $views/mce_top.spef

# the port budgets name the register nearest the mean clock arrival, which the written file keeps as a reference pin
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/mce_top_$mode.sdc
