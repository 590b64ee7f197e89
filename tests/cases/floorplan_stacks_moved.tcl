# openroad -exit tests/cases/floorplan_stacks_moved.tcl, with CHECK_DEF and CHECK_MOVED in the environment, on a layout of the sides plan
# L3 moves 1 um off the west edge, L0 is placed rather than fixed, L2 stands unmirrored, L1 moves 2.16 um south into L2,
# and the bank row moves 5.4 um east of the centre
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$pattern.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# a fixed macro is released while it changes
proc change {inst args} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst {*}$args
  $inst setPlacementStatus $status
}

proc move {inst dx dy} {
  lassign [$inst getLocation] x y
  change $inst setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]
}

move [macro u_line3] 1.0 0.0
[macro u_line0] setPlacementStatus PLACED
# a new orientation turns the macro about its origin, so it is put back in its place
set inst [macro u_line2]
lassign [$inst getLocation] x y
change $inst setOrient R0
change $inst setLocation $x $y
move [macro u_line1] 0.0 -2.16
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_banks.* [$inst getName]]} {
    move $inst 5.4 0.0
  }
}

write_def $::env(CHECK_MOVED)
