# tclsh eco/check_eco.tcl START.def FINAL.def ROUTE_DRC.rpt
# exit 1 when a cell was created, removed, moved or resized, or the router left a violation; exit 2 when an input is
# missing or cannot be read

proc fail {code message} {
  puts "eco check: $message"
  exit $code
}

if {[llength $argv] != 3} {
  fail 2 "usage: tclsh eco/check_eco.tcl START.def FINAL.def ROUTE_DRC.rpt"
}
lassign $argv start_def final_def report

# components of a DEF, by name: master, place, orientation and status
proc components {path} {
  if {![file readable $path]} {
    fail 2 "cannot read $path"
  }
  set handle [open $path]
  set cells [dict create]
  set inside 0
  set expected -1
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      if {[regexp {^COMPONENTS (\d+) ;} $line -> expected]} {
        set inside 1
      }
      continue
    }
    if {[string match {END COMPONENTS*} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+) (\S+)(.*);\s*$} $line -> name master rest]} {
      if {![regexp {\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $rest -> status x y orient]} {
        set status UNPLACED
        set x ""
        set y ""
        set orient ""
      }
      dict set cells $name [list $master $x $y $orient $status]
    } elseif {[string trim $line] ne ""} {
      close $handle
      fail 2 "$path: component line not understood: $line"
    }
  }
  close $handle
  if {$expected < 0} {
    fail 2 "$path has no COMPONENTS section"
  }
  if {[dict size $cells] != $expected} {
    fail 2 "$path declares $expected components and lists [dict size $cells]"
  }
  return $cells
}

set before [components $start_def]
set after [components $final_def]

set created {}
set removed {}
set moved {}
set resized {}
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    lappend created $name
    continue
  }
  set old [dict get $before $name]
  if {[lindex $old 0] ne [lindex $cell 0]} {
    lappend resized "$name ([lindex $old 0] to [lindex $cell 0])"
  }
  if {[lrange $old 1 end] ne [lrange $cell 1 end]} {
    lappend moved "$name ([lrange $old 1 end] to [lrange $cell 1 end])"
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}

# router violations, one entry each in the report, which the router writes even when it is empty
if {![file readable $report]} {
  fail 2 "the detailed router wrote no report $report"
}
set handle [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

set failures {}
foreach {label names} [list created $created removed $removed moved $moved resized $resized] {
  puts "eco check: [llength $names] cells $label[expr {[llength $names] ? ", such as [lindex $names 0]" : ""}]"
  if {[llength $names]} {
    lappend failures "[llength $names] $label"
  }
}
puts "eco check: $violations router violations"
if {$violations > 0} {
  lappend failures "$violations router violations"
}
puts "eco check: [dict size $after] cells against [dict size $before] at the start"
if {[llength $failures]} {
  fail 1 "FAIL, [join $failures {, }]"
}
puts "eco check: PASS, metal-only and routed clean"
