# openroad -exit tests/cases/scan_moved_si.tcl, with SCAN_DEF, SCAN_CHAINS and SCAN_BROKEN in the environment
# the SI of the 1000th flop of chain 3 moves one flop back, which cuts a flop out of the chain and leaves it hanging
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

set handle [open $::env(SCAN_CHAINS)]
set names {}
set chain -1
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    continue
  }
  if {$chain == 3} {
    lappend names [string trim $line]
  }
}
close $handle

set moved [$block findInst [lindex $names 999]]
set source [$block findInst [lindex $names 997]]
set iterm [$moved findITerm SI]
$iterm disconnect
$iterm connect [[$source findITerm QN] getNet]
puts "moved the SI of [$moved getName] to the QN of [$source getName]"

write_def $::env(SCAN_BROKEN).def
write_verilog $::env(SCAN_BROKEN).v
