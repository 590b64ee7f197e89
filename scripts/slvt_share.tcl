#!/usr/bin/env tclsh
# usage: slvt_share.tcl NETLIST [LIMIT_PCT]
lassign $argv netlist limit
if {$limit eq ""} {
  set limit 28.0
}
if {$netlist eq "" || ![file isfile $netlist]} {
  puts stderr "slvt_share: no netlist at '$netlist'"
  exit 2
}

set handle [open $netlist]
set text [read $handle]
close $handle
if {![regexp {(?n)^\s*module\s+\w+} $text]} {
  puts stderr "slvt_share: $netlist holds no module"
  exit 2
}

# standard cells by threshold, taken from the name suffix
# taps, fill and decap have no logic and are left out
array set count {R 0 L 0 SL 0 SRAM 0}
set pattern {(?n)^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(R|L|SL|SRAM))\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(}
foreach {match master vt instance} [regexp -all -inline $pattern $text] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr count($vt)
}
set total [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {$total == 0} {
  puts stderr "slvt_share: no ASAP7 standard cell found in $netlist"
  exit 2
}

set share [expr {100.0 * $count(SL) / $total}]
puts [format "slvt_share %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d), limit %.1f%%" \
  $share $total $count(L) $count(R) $count(SL) $limit]
if {$share > $limit} {
  puts stderr "slvt_share: over the limit"
  exit 1
}
