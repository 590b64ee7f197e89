source flow/settings.tcl
set out $::env(FLOW_OUT)
set views $::env(VIEWS_OUT)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set process [string toupper $corner]

# one corner a session, or the timing model takes the slow corner's clock to output at every corner
foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_db $out/final.odb

# the model's constraints have no driving cell on the ports, which would count the clock port's driver into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $views/mce_top.spef

write_timing_model -library_name mce_top_$corner -cell_name mce_top $views/mce_top_$corner.lib
