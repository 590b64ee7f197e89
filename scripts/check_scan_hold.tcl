# openroad -exit scripts/check_scan_hold.tcl, with SCAN_DEF, SCAN_CHAINS and SCAN_HOLD_LIMIT in the environment
# counts the buffers on the shift paths: every repeater between a chain's element (a scan flop's QN, or the scan_in port)
# and the next flop's SI whose loads are all scan inputs or such repeaters, so that it serves only the shift
# exit 0 at or under the limit, 1 over it, 2 when an input is missing or a chain cannot be traced
proc stop {message} {
  puts "ERROR scan hold: $message"
  exit 2
}

foreach name {SCAN_DEF SCAN_CHAINS SCAN_HOLD_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set limit $::env(SCAN_HOLD_LIMIT)
if {![string is integer -strict $limit] || $limit < 0} {
  stop "the limit '$limit' is not a count"
}
foreach name {SCAN_DEF SCAN_CHAINS} {
  if {![file readable $::env($name)]} {
    stop "no file $::env($name)"
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# the chain list: "chain N LENGTH" heads, then one flop a line
set chains {}
set handle [open $::env(SCAN_CHAINS)]
set current -1
while {[gets $handle line] >= 0} {
  if {[regexp {^chain ([0-9]+) ([0-9]+)$} $line -> index length]} {
    set current $index
    dict set chains $current {}
  } elseif {$current >= 0 && [string trim $line] ne ""} {
    dict lappend chains $current $line
  } else {
    close $handle
    stop "line not understood in $::env(SCAN_CHAINS): '$line'"
  }
}
close $handle
if {[dict size $chains] == 0} {
  stop "no chain in $::env(SCAN_CHAINS)"
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^(BUF|HB|CKINV|INV)} [$master getName]]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a repeater serves only the shift when every load of its output is an SI pin or a repeater that does
proc shift_only {inst} {
  global shift_only_memo
  set name [$inst getName]
  if {[info exists shift_only_memo($name)]} {
    return $shift_only_memo($name)
  }
  set shift_only_memo($name) 0
  set output [signal_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set result 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$load getMaster] getName]]} {
      continue
    }
    if {[is_repeater $load] && [shift_only $load]} {
      continue
    }
    set result 0
  }
  if {$loads == 0} {
    set result 0
  }
  set shift_only_memo($name) $result
  return $result
}

set counted {}
set direct {}
set links 0
set buffered_links 0
set named_hold 0
set worst_link 0
dict for {index flops} $chains {
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      stop "chain $index: no flop $name in the layout"
    }
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
      stop "chain $index: $name has no SI net"
    }
    incr links
    set on_link 0
    set net [$si getNet]
    set steps 0
    while {1} {
      if {[incr steps] > 64} {
        stop "chain $index: the path into $name/SI does not end"
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        if {[llength [$net getBTerms]] == 0} {
          stop "chain $index: the net [$net getName] into $name/SI has no driver"
        }
        break
      }
      if {![is_repeater $driver]} {
        break
      }
      if {[shift_only $driver]} {
        if {$steps == 1} {
          dict set direct [$driver getName] 1
        }
        if {![dict exists $counted [$driver getName]]} {
          dict set counted [$driver getName] 1
          if {[string match hold* [$driver getName]]} {
            incr named_hold
          }
        }
        incr on_link
      }
      set input [signal_input $driver]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        stop "chain $index: [$driver getName] has no input net"
      }
      set net [$input getNet]
    }
    if {$on_link} {
      incr buffered_links
    }
    if {$on_link > $worst_link} {
      set worst_link $on_link
    }
  }
}

set count [dict size $direct]
puts [format "scan hold: %d buffers drive scan inputs, of %d on %d of %d shift paths (most on one path %d; %d of them named hold*), limit %d" \
  $count [dict size $counted] $buffered_links $links $worst_link $named_hold $limit]
if {$count > $limit} {
  puts "FAIL scan hold: $count buffers on scan inputs, over the limit of $limit"
  exit 1
}
puts "PASS scan hold"
exit 0
