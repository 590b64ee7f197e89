source flow/settings.tcl
set out $::env(FLOW_OUT)
set views $::env(VIEWS_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_db $out/final.odb

# abstract and netlist
write_abstract_lef -bloat_occupied_layers $views/mce_top.lef
write_verilog $views/mce_top.v

# parasitics, one set for every corner, as the platform has one rules file
# a route that has not closed leaves shorts, which extraction would refuse
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $views/mce_top.spef

# functional constraints as the layout resolves them, with the reference pin of the port budgets
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/mce_top.sdc
