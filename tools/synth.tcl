# gatesyn tools/synth.tcl DESIGN_JSON OUT_DIR THREADS [SDC]
lassign $argv design_json out_dir threads sdc
if {$sdc eq ""} {
  set sdc constraints/func.sdc
}
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# sources from the design description
set handle [open $design_json]
set description [read $handle]
close $handle
if {![regexp {"top"\s*:\s*"([^"]+)"} $description -> top]} {
  error "no top in $design_json"
}
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> file_list]} {
  error "no file list in $design_json"
}
set sources [regexp -all -inline {"[^"]+"} $file_list]
set sources [lmap source $sources { string trim $source {"} }]
set missing [lmap source $sources { expr {[file exists $source] ? [continue] : $source} }]
if {[llength $missing]} {
  error "sources missing: $missing"
}

# slow corner, three thresholds
# RVT comes first because the first library sets the units and the default cells
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
  }
}
foreach library $libraries {
  read_liberty $library
}

# macros last, since their views are in ns and pF
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# cells
# weak and odd sizes are barred as in the platform, and flops are limited to DFFHQN so that each one has an SDFH twin for scan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_thread_count $threads

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# unit borders stay, so that every cell carries its unit's path
set units {mce_ingress mce_seq mce_pyramid mce_recon mce_banks mce_hist mce_sweep mce_blend mce_egress mce_sync}
set texts {}
foreach source $sources {
  set handle [open $source]
  append texts [read $handle] "\n"
  close $handle
}
set kept [lmap unit $units { expr {[regexp "\\m$unit\\M\\s*(#\\s*\\(|\\w+\\s*\\()" $texts] ? $unit : [continue]} }]
if {[llength $kept]} {
  set_keep_hierarchy {*}$kept
}

# defines of the design description, as NAME or NAME=VALUE; a description without them reads the sources as they stand
set define_args {}
if {[regexp {"defines"\s*:\s*\[([^\]]*)\]} $description -> define_list]} {
  foreach define [regexp -all -inline {"[^"]+"} $define_list] {
    lappend define_args -define [string trim $define {"}]
  }
}
read_rtl -top $top -arrays words {*}$define_args $sources
read_sdc -read_dir /opt/signoff $sdc

# the stages and hints guide the equivalence check
synthesize -stages $out_dir/hints
write_hints $out_dir/hints

# results
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt

# cells by unit
set prefixes {
  u_banks.u_hist0 u_banks.u_hist1 u_banks.u_hist2 u_banks.u_sweep
  u_banks.u_blend0 u_banks.u_blend1 u_banks.u_blend2 u_banks
  u_ingress u_seq u_pyramid u_recon u_egress u_sync
}
foreach prefix $prefixes {
  set count($prefix) 0
  set area($prefix) 0.0
}
set count(top) 0
set area(top) 0.0
foreach cell [get_cells *] {
  set name [string map {/ .} [get_full_name $cell]]
  set unit top
  foreach prefix $prefixes {
    if {[string first "$prefix." $name] == 0} {
      set unit $prefix
      break
    }
  }
  incr count($unit)
  set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}
set handle [open $out_dir/cells_by_unit.txt w]
puts $handle [format "%-18s %8s %12s" unit cells area_um2]
set total 0
set total_area 0.0
foreach unit [lsort [array names count]] {
  puts $handle [format "%-18s %8d %12.1f" $unit $count($unit) $area($unit)]
  incr total $count($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $handle [format "%-18s %8d %12.1f" total $total $total_area]
close $handle
