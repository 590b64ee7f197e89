# openroad -exit scripts/check_chains.tcl, with SCAN_DEF and SCAN_CHAINS in the environment
set failures {}
set checks 0
set chain_count 8
set length_spread 0.05

proc expect {condition message} {
  global failures checks
  incr checks
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $message
  }
}

# buffers and inverters, which repair may put on any chain wire, the scan ports or scan_en
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]}]
}

proc inverts {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
}

# scan inputs and scan_out ports behind a net, through repeaters, each with its inversion count
proc reached_from {net} {
  set found {}
  set pending [list [list $net 0]]
  set depth 0
  while {[llength $pending] && $depth < 64} {
    set next {}
    foreach entry $pending {
      lassign $entry net inversions
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
          lappend found [list flop $inst $inversions]
        } elseif {[is_repeater $inst]} {
          set output [output_of $inst]
          if {[$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inversions + [inverts $inst]}]]
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
    }
    set pending $next
    incr depth
  }
  return $found
}

# the port behind a net, through repeaters, with its inversion count, or nothing when logic drives it
proc port_behind {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return {}
    }
    incr inversions [inverts $driver]
    set net [[input_of $driver] getNet]
  }
  return {}
}

# a spare cell stays out of the scan checks until its output drives a net, and a spare flop keeps SI and SE tied low
# until then
proc free_spare {inst} {
  global spare_prefix
  if {[string first $spare_prefix [$inst getName]] != 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return 0
    }
  }
  return 1
}

if {[catch {

source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# chain list
set handle [open $::env(SCAN_CHAINS)]
set listed {}
set index -1
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^chain (\d+) (\d+)$} $line -> index length]} {
    dict set listed $index {}
  } elseif {$line ne "" && $index >= 0} {
    dict lappend listed $index $line
  }
}
close $handle
if {[dict size $listed] != $chain_count} {
  error "$::env(SCAN_CHAINS) lists [dict size $listed] chains, $chain_count expected"
}

# scan flops, plain flops left over, and the synchronizer's first stage
# a spare flop in use counts as a scan flop
set scan_flops {}
set plain_flops {}
set first_stages {}
set spare_flops 0
set used_spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[free_spare $inst]} {
    if {[string match SDF* $master]} {
      incr spare_flops
    }
    continue
  }
  if {[string first $spare_prefix [$inst getName]] == 0 && [string match SDF* $master]} {
    incr used_spares
  }
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
    set behind [port_behind [[$inst findITerm D] getNet]]
    if {[lindex $behind 0] eq "rst_core_n"} {
      lappend first_stages [$inst getName]
    }
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
expect {[llength $plain_flops] == 0} "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
expect {[llength $first_stages] == 1} "[llength $first_stages] flops sample rst_core_n, one expected"

# chains traced from scan_in to scan_out
set lengths {}
set chain_of [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
    error "no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set net [$scan_in getNet]
  set names {}
  set inversions 0
  set ending ""
  while {$ending eq ""} {
    if {$net eq "NULL"} {
      set ending "at an unconnected QN after [lindex $names end]"
      break
    }
    set flops {}
    set ports {}
    foreach entry [reached_from $net] {
      lassign $entry kind object count
      if {$kind eq "flop"} {
        lappend flops [list $object $count]
      } else {
        lappend ports [list $object $count]
      }
    }
    set from [expr {[llength $names] ? "after [lindex $names end]" : "at scan_in\[$index\]"}]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      lassign [lindex $flops 0] inst count
      if {[dict exists $chain_of [$inst getName]]} {
        set ending "in a loop back to [$inst getName]"
        break
      }
      dict set chain_of [$inst getName] $index
      lappend names [$inst getName]
      incr inversions $count
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      lassign [lindex $ports 0] port count
      incr inversions $count
      set ending "at $port"
    } else {
      set ending "in [llength $flops] scan inputs and [llength $ports] scan outputs $from"
    }
  }
  lappend lengths [llength $names]
  expect {$ending eq "at scan_out\[$index\]"} "chain $index: ends $ending"
  expect {$inversions % 2 == 0} "chain $index: an odd number of inverters on its wires"
  expect {$names eq [dict get $listed $index]} "chain $index: [llength $names] flops traced, [llength [dict get $listed $index]] listed, or in another order"
  if {[llength $names]} {
    expect {[lindex $names end] ni $first_stages} "chain $index: ends on the synchronizer's first stage [lindex $names end]"
  }
}

# lengths and coverage
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
expect {$shortest > 0 && $longest <= (1.0 + $length_spread) * $shortest} "chain lengths $shortest to $longest differ by more than [expr {100 * $length_spread}]%"
set unchained [expr {[llength $scan_flops] - [dict size $chain_of]}]
expect {$unchained == 0} "$unchained scan flops in no chain"

# a macro's own clock gate, whose gated net has the macro as its only load, must keep its test enable on a tie-low cell
# so that no shift clocks the macro
proc macro_gate {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
  return [expr {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]}]
}

proc tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match TIELO* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# scan enables
set scan_enables 0
set wrong_enables {}
set macro_gates 0
set wrong_macro_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[free_spare $inst]} {
    continue
  }
  if {[string match ICG* $master] && [macro_gate $inst]} {
    incr macro_gates
    if {![tied_low [[$inst findITerm SE] getNet]]} {
      lappend wrong_macro_gates [$inst getName]
    }
    continue
  }
  if {[string match SDF* $master] || [string match ICG* $master]} {
    incr scan_enables
    lassign [port_behind [[$inst findITerm SE] getNet]] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
      lappend wrong_enables [$inst getName]
    }
  }
}
expect {[llength $wrong_enables] == 0} "[llength $wrong_enables] scan flops or clock gates have SE off scan_en, such as [lindex $wrong_enables 0]"
expect {[llength $wrong_macro_gates] == 0} "[llength $wrong_macro_gates] macro clock gates have their test enable off a tie-low cell, such as [lindex $wrong_macro_gates 0]"

puts "scan chains: [llength $scan_flops] scan flops in chains of [join $lengths {, }], $scan_enables enables on scan_en, $macro_gates macro clock gates tied low, $used_spares spare flops ($spare_prefix*) in use among them, $spare_flops free ones left out"

} message]} {
  puts "chain check could not run: $message"
  exit 2
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "chain check: [expr {$checks - [llength $failures]}] of $checks passed"
exit [expr {[llength $failures] ? 1 : 0}]
