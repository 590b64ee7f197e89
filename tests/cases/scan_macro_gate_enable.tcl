# openroad -exit tests/cases/scan_macro_gate_enable.tcl, with SCAN_DEF and SCAN_BROKEN in the environment
# the test enable of the first macro clock gate moves from its tie-low cell to scan_en, which would clock the macro in shift
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

set gate NULL
foreach inst [$block getInsts] {
  if {[string match *u_macro_gate.u_icg [$inst getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq "NULL"} {
  puts "no macro clock gate in the layout"
  exit 2
}
set iterm [$gate findITerm SE]
$iterm disconnect
$iterm connect [$block findNet scan_en]
puts "moved the test enable of [$gate getName] to scan_en"

write_def $::env(SCAN_BROKEN).def
