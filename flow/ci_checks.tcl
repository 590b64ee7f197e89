source flow/settings.tcl
set out $::env(FLOW_OUT)

read_db $out/3_global.odb
source flow/libraries.tcl
set failures {}

# every constraint matches something, so the SDC reads without a warning
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    lappend failures "constraints: $line"
  }
}

# no endpoint or register left untimed
# an endpoint that a set_max_delay bounds counts as constrained, as sign-off counts the reset synchronizer's input
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint eq "" || [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
    lappend failures "unconstrained: $name"
  }
}
if {[regexp -nocase {unclocked|no clock} $messages]} {
  lappend failures "unclocked: [lindex [split [string trim $messages] "\n"] 0]"
}

# macros inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on its net, and every net joined to the block's pins
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend failures "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply grid $net: $message"
  }
}

# legal places for the floorplan check and the early sign-off run
if {[catch {detailed_placement} message]} {
  lappend failures "legalization: $message"
}
write_def $out/ci_place.def
write_verilog $out/ci_place.v

puts "placement checks: [llength $macros] macros, [llength $failures] failures"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
