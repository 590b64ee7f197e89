#!/usr/bin/env tclsh
# tclsh tools/unit_equiv.tcl TOP GOLDEN_SV CANDIDATE_SV OUT_DIR THREADS
#
# Proves that two versions of one combinational unit compute the same outputs for every input. The candidate is
# synthesized, and the netlist is proved equal both to the golden RTL's reference and to the candidate RTL's own
# reference, so that the claim holds for the candidate RTL whatever the synthesis did.
# Exit 0: equal. Otherwise the exit of the step that failed: 1 a difference, 2 no answer, 3 to 5 a refused input
# or a tool that could not run, 6 a sequential unit (this script compares combinational units alone).
lassign $argv top golden candidate out_dir threads
set platform $env(FLOW_HOME)/platforms/asap7

proc spill {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc slurp {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

if {[llength $argv] != 5} {
  puts stderr "unit_equiv: TOP GOLDEN_SV CANDIDATE_SV OUT_DIR THREADS"
  exit 5
}
foreach input [list $golden $candidate] {
  if {![file isfile $input]} {
    puts stderr "unit_equiv: $input is missing"
    exit 5
  }
}

# slow libraries as in synthesis
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
  }
}
set library_flags {}
foreach library $libraries {
  lappend library_flags --lib $library
}
set quoted [lmap library $libraries { format '%s' $library }]

# the checker refuses links and inputs in its own folder, so it runs in the real folder with inputs one level down
file mkdir $out_dir
set work [exec realpath $out_dir]
file delete -force $work/in
file mkdir $work/in
file copy $golden $work/in/golden.sv
file copy $candidate $work/in/candidate.sv

proc step {name command} {
  global work
  if {[catch {exec {*}$command >& $work/$name.log} result options]} {
    set code [lindex [dict get $options -errorcode] 2]
    puts stderr "unit_equiv: $name failed (exit $code), see $work/$name.log"
    exit [expr {$code eq "" ? 5 : $code}]
  }
}

step golden_ref [list gatesyn ref --top $top {*}$library_flags -o $work/in/golden_ref.v $work/in/golden.sv]
step candidate_ref [list gatesyn ref --top $top {*}$library_flags -o $work/in/candidate_ref.v $work/in/candidate.sv]
step candidate_synth [list gatesyn --top $top {*}$library_flags --same-polarity --threads $threads \
  -o $work/in/candidate.v $work/in/candidate.sv]

# a unit with registers would need clocks and a reset in the job, which this script does not write
foreach reference {golden_ref candidate_ref} {
  if {[regexp {\$(a?dff|dffe|sdff|sdffe|adffe|dlatch|aldff|sr)\M} [slurp $work/in/$reference.v]]} {
    puts stderr "unit_equiv: $top has registers in $reference.v; only combinational units are compared"
    exit 6
  }
}

cd $work
foreach reference {golden_ref candidate_ref} {
  set job [list \
    "input_paths:" \
    "  - \['in/$reference.v', 'in/$reference.v.boxes'\]" \
    "  - \['in/candidate.v', 'in/$reference.v.boxes'\]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: \[[join $quoted {, }]\]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "threads: $threads" \
    "report_json: $reference.json" \
    "log_file: $reference.eqcheck.log" \
    "budget_wall_s: 600"]
  spill $work/$reference.yaml "[join $job \n]\n"
  if {[catch {exec eqcheck --config $reference.yaml >& $work/$reference.out} result options]} {
    set code [lindex [dict get $options -errorcode] 2]
    puts stderr "unit_equiv: the candidate's netlist is not proved equal to $reference (exit $code), see $work/$reference.eqcheck.log"
    exit [expr {$code eq "" ? 5 : $code}]
  }
}
puts "unit_equiv: $candidate computes the same outputs as $golden for every input ($top)"
