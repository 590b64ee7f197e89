# openroad -no_init -exit tests/cases/spares_channel.tcl, with SPARES_DEF and SPARES_BROKEN in the environment
# a spare OR4 moves into the widest gap between two macros of the row, halfway up the macros
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set macros [lsort -integer -index 0 $macros]
set widest 0
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
  if {[lindex $east 0] - [lindex $west 1] > $widest} {
    set widest [expr {[lindex $east 0] - [lindex $west 1]}]
    set x [expr {([lindex $east 0] + [lindex $west 1]) / 2}]
    set y [expr {([lindex $west 2] + [lindex $west 3]) / 2}]
  }
}

set spare [$block findInst spare_c00_or4_0]
set site [[lindex [$block getRows] 0] getSite]
$spare setLocation [expr {$x / [$site getWidth] * [$site getWidth]}] [expr {$y / [$site getHeight] * [$site getHeight]}]
puts "moved [$spare getName] to [$spare getLocation], in a gap of [expr {double($widest) / [$block getDefUnits]}] um between macros"
write_def $::env(SPARES_BROKEN)
