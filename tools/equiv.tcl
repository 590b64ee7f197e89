#!/usr/bin/env tclsh
# tclsh tools/equiv.tcl rtl DESIGN_JSON NETLIST OUT_DIR THREADS HINTS_DIR
# tclsh tools/equiv.tcl netlist GOLDEN_NETLIST NETLIST OUT_DIR THREADS
# tclsh tools/equiv.tcl eco GOLDEN_NETLIST NETLIST OUT_DIR THREADS [NAMES]
lassign $argv kind golden netlist out_dir threads hints
set names [expr {$kind eq "eco" ? $hints : ""}]
set platform $env(FLOW_HOME)/platforms/asap7

proc slurp {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc spill {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# scan_out becomes an inner wire, and taps, fill and decap go, since they have no Liberty view
proc copy_netlist {from to} {
  set text [slurp $from]
  if {![regexp -indices {module\s+\w+\s*\([^;]*\);} $text header]} {
    puts stderr "equiv: no module header in $from"
    exit 5
  }
  lassign $header first last
  set head [string range $text $first $last]
  regsub {,\s*scan_out\s*\)} $head ")" head
  regsub {\(\s*scan_out\s*,} $head "(" head
  regsub {,\s*scan_out\s*,} $head "," head
  set text [string replace $text $first $last $head]
  regsub {output\s+(\[[^\]]+\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text
  regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);$} $text {} text
  spill $to $text
}

if {$kind ni {rtl netlist eco}} {
  puts stderr "equiv: the first word is rtl, netlist or eco"
  exit 5
}
foreach input [list $golden $netlist design.json] {
  if {![file isfile $input]} {
    puts stderr "equiv: $input is missing"
    exit 5
  }
}

# sources from the design description
set description [slurp [expr {$kind eq "rtl" ? $golden : "design.json"}]]
regexp {"top"\s*:\s*"([^"]+)"} $description -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> file_list
set sources [lmap source [regexp -all -inline {"[^"]+"} $file_list] { file normalize [string trim $source {"}] }]
set define_flags {}
if {[regexp {"defines"\s*:\s*\[([^\]]*)\]} $description -> define_list]} {
  foreach define [regexp -all -inline {"[^"]+"} $define_list] {
    lappend define_flags -D [string trim $define {"}]
  }
}

# the checker refuses links and inputs in its own folder, so it runs in the real folder with inputs one level down
file mkdir $out_dir
set work [exec realpath $out_dir]
file delete -force $work/in
file mkdir $work/in

# slow libraries as in synthesis, macros last
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x256.lib
set library_flags {}
foreach library $libraries {
  lappend library_flags --lib $library
}
set quoted [lmap library $libraries { format '%s' $library }]

copy_netlist $netlist $work/in/net.v

# under eco, NAMES lists a spare flop and the golden register it stands for on each line, and the copy of the netlist
# takes the golden names, which lets the search pair them; a name that the copy lacks stops the run
if {$names ne ""} {
  set text [slurp $work/in/net.v]
  foreach {spare register} [slurp $names] {
    set pattern "(\\s)[string map {. \\.} $spare](\\s+\\()"
    if {![regsub $pattern $text "\\1\\\\$register \\2" text]} {
      puts stderr "equiv: $spare is not a cell of $netlist"
      exit 5
    }
  }
  spill $work/in/net.v $text
}

set job [list \
  "verilog_design1_top: '$top'" \
  "verilog_design2_top: '$top'" \
  "liberty_files: \[[join $quoted {, }]\]" \
  "clock: \['clk_core'\]" \
  "constants: {scan_en: 0}" \
  "threads: $threads" \
  "report_json: report.json" \
  "log_file: eqcheck.log"]

if {$kind eq "rtl"} {

  # reference of the RTL without the scan outputs, which only the layout drives
  if {[catch {exec gatesyn ref --top $top {*}$library_flags --threads $threads --remove-port scan_out \
    --findings $work/in/findings.txt -o $work/in/ref.v {*}$define_flags {*}$sources >& $work/ref.log}]} {
    puts stderr "equiv: the RTL reference could not be written, see $work/ref.log"
    exit 4
  }
  if {$hints ne "" && [file isdirectory $hints]} {
    exec cp -rL $hints $work/in/hints
    lappend job "hints: \['in/hints'\]"
  }

  # an x of the RTL may take any value where the reference has one
  set golden_x free
  if {[regexp -line {^\s*(x|undriven|full_case|parallel_case)\s} [slurp $work/in/findings.txt]]} {
    set golden_x dont_care
  }
  lappend job \
    "input_paths:" \
    "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
    "  - \['in/net.v', 'in/ref.v.boxes'\]" \
    "mode: replace" \
    "reset: {rst_core_n: 0}" \
    "reset_cycles: 4" \
    "golden_x: $golden_x" \
    "coarse_cells: true" \
    "clock_gates: as_enables" \
    "budget_wall_s: 1200"

} elseif {$kind eq "eco"} {

  # a change wired on spares against the resynthesized RTL: the spare flops keep their own names, so registers are
  # matched by function from the reset, and the spares left unused drive nothing
  copy_netlist $golden $work/in/golden.v
  lappend job \
    "input_paths: \['in/golden.v', 'in/net.v'\]" \
    "mode: reset" \
    "reset: {rst_core_n: 0}" \
    "reset_cycles: 4" \
    "clock_gates: as_enables" \
    "registers: free" \
    "unset_registers: chosen_after_reset" \
    "golden_x: free" \
    "three_state: refuse" \
    "control_rule: off" \
    "budget_wall_s: 2400"

} else {

  # two netlists of one synthesis keep their register names, so they pair one to one
  # the pulse rule is off because it takes a scan mux whose select is held at 0 for a new pulse on the data pin, and pulses are a matter for timing
  copy_netlist $golden $work/in/golden.v
  lappend job \
    "input_paths: \['in/golden.v', 'in/net.v'\]" \
    "registers: paired" \
    "control_rule: off" \
    "budget_wall_s: 1200"
}
spill $work/job.yaml "[join $job \n]\n"

cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
if {$status} {
  set code [lindex [dict get $options -errorcode] 2]
  puts stderr "equiv: not proved (exit $code), see $work/eqcheck.log"
  exit [expr {$code eq "" ? 5 : $code}]
}
puts "equiv: $netlist equals [expr {$kind eq "rtl" ? "the RTL" : $golden}]"
