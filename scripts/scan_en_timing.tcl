# switching of scan_en on the routed layout, in mode shift at one corner a session
# the sign-off modes hold scan_en still by case analysis, so neither times its edges; here it is free, with the shift
# mode's 1 ns of input delay (or SCAN_EN_INPUT_DELAY, ps), and every check that it reaches must meet: setup at SS and
# hold at FF, so that scan_en settles at every scan mux, clock gate test enable and macro gate enable within one 5 ns
# shift cycle of the tester
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SCAN_EN_CORNER)
set input_delay 1000
if {[info exists ::env(SCAN_EN_INPUT_DELAY)] && $::env(SCAN_EN_INPUT_DELAY) ne ""} {
  set input_delay $::env(SCAN_EN_INPUT_DELAY)
}
if {![string is double -strict $input_delay]} {
  puts "scan_en timing: SCAN_EN_INPUT_DELAY is not a number"
  exit 2
}
switch $corner {
  ss { set process SS; set check max }
  ff { set process FF; set check min }
  default {
    puts "scan_en timing: SCAN_EN_CORNER must be ss or ff"
    exit 2
  }
}

foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
if {[catch {read_def $::env(SCAN_EN_DEF)} message]} {
  puts "scan_en timing: cannot read the layout: $message"
  exit 2
}
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
read_spef $::env(SCAN_EN_SPEF)

# scan_en free
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max $input_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# every check that scan_en reaches, one path an endpoint
set paths [find_timing_paths -from [get_ports scan_en] -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  puts "scan_en timing: no timed path from scan_en"
  exit 2
}

set kinds [dict create]
set worst ""
set worst_path ""
set latest 0.0
set failing 0
foreach path $paths {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    puts "scan_en timing: no slack at [get_full_name $pin]"
    exit 2
  }
  set cell [get_property [$pin instance] ref_name]
  regsub {_ASAP7.*} $cell {} family
  regsub {x[0-9p]+$} $family {} family
  set kind "$family/[get_property $pin lib_pin_name]"
  dict incr kinds $kind
  set arrival [expr {[get_property [lindex [get_property $path points] end] arrival] - $input_delay}]
  if {$check eq "max" && $arrival > $latest} {
    set latest $arrival
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_path $path
  }
  if {$slack < 0} {
    incr failing
  }
}

puts "scan_en timing at $process, mode shift, scan_en free with [format %.0f $input_delay] ps of input delay"
dict for {kind count} $kinds {
  puts [format "  %-24s %6d endpoints" $kind $count]
}
if {$check eq "max"} {
  puts [format "setup: %d endpoints, worst slack %.1f ps at %s, latest arrival %.1f ps after the port" \
    [llength $paths] $worst [get_full_name [get_property $worst_path endpoint]] $latest]
} else {
  puts [format "hold: %d endpoints, worst slack %.1f ps at %s" [llength $paths] $worst [get_full_name [get_property $worst_path endpoint]]]
}
report_checks -from [get_ports scan_en] -path_delay $check -format full_clock_expanded -digits 1

if {$failing > 0} {
  puts "scan_en timing: $failing endpoints fail at $process"
  exit 1
}
puts "scan_en timing: every endpoint meets at $process"
