# tclsh scripts/check_liberty.tcl SS.lib TT.lib FF.lib
# exit 1 on a missing arc or on corners out of order, 2 when a file cannot be read

set clock clk_core

# bits 15 and 14 of the last input pixel lane are never read, so they carry no arc
set unread {s_axis_tdata[62] s_axis_tdata[63]}

# pins without a clock arc
set untimed {clk_core rst_core_n scan_en}

proc stop {message} {
  puts "liberty views: $message"
  exit 2
}

# {pin {direction D arcs {{type related value} ...}}}, with the first value of each arc's rise table
proc read_view {path} {
  if {[catch {open $path} channel]} {
    stop "cannot read $path"
  }
  set pins {}
  set cell ""
  set pin ""
  set arc {}
  set want_value 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      dict set pins $pin arcs {}
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*direction\s*:\s*(\w+);} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set arc [dict create type "" related "" value ""]
      dict set pins $pin arcs [linsert [dict get $pins $pin arcs] end {}]
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related]} {
      dict set arc related $related
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
      dict set arc type $type
    } elseif {[regexp {^\s*(cell_rise|rise_constraint)\(} $line]} {
      set want_value [expr {[dict exists $arc value] && [dict get $arc value] eq ""}]
    } elseif {$want_value && [regexp {values\("\s*(-?[0-9.]+)} $line -> value]} {
      dict set arc value $value
      set want_value 0
      set arcs [dict get $pins $pin arcs]
      dict set pins $pin arcs [lreplace $arcs end end $arc]
    }
  }
  close $channel
  if {$cell ne "mce_top"} {
    stop "$path has no cell mce_top"
  }
  if {![dict size $pins]} {
    stop "$path has no pins"
  }
  return $pins
}

# largest first value of the pin's arcs of one type from the clock, or empty
proc arc_value {pins pin type} {
  set values {}
  foreach arc [dict get $pins $pin arcs] {
    if {[dict size $arc] && [dict get $arc type] eq $type && [dict get $arc related] eq $::clock && [dict get $arc value] ne ""} {
      lappend values [dict get $arc value]
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$values]
}

if {$argc != 3} {
  stop "give the SS, TT and FF views"
}
set corners {ss tt ff}
foreach corner $corners path $argv {
  set view($corner) [read_view $path]
}

# arcs at every corner
set failures 0
foreach corner $corners {
  set pins $view($corner)
  set inputs 0
  set outputs 0
  set setup {}
  set clock_to_output {}
  dict for {pin fields} $pins {
    if {$pin in $untimed || $pin in $unread || ![dict exists $fields direction]} {
      continue
    }
    if {[dict get $fields direction] eq "input"} {
      incr inputs
      foreach type {setup_rising hold_rising} {
        set value [arc_value $pins $pin $type]
        if {$value eq ""} {
          puts "FAIL $corner: input $pin has no $type arc from $clock"
          incr failures
        } elseif {$type eq "setup_rising"} {
          lappend setup $value
        }
      }
    } elseif {[dict get $fields direction] eq "output"} {
      incr outputs
      set value [arc_value $pins $pin rising_edge]
      if {$value eq ""} {
        puts "FAIL $corner: output $pin has no clock-to-output arc from $clock"
        incr failures
      } else {
        lappend clock_to_output $value
      }
    }
  }
  if {!$inputs || !$outputs || ![llength $setup] || ![llength $clock_to_output]} {
    puts "FAIL $corner: $inputs timed inputs and $outputs timed outputs"
    incr failures
    continue
  }
  puts [format "%s: %d inputs with setup and hold, setup %.1f to %.1f ps; %d outputs, clock to output %.1f to %.1f ps" \
    [string toupper $corner] $inputs [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::max {*}$setup] \
    $outputs [tcl::mathfunc::min {*}$clock_to_output] [tcl::mathfunc::max {*}$clock_to_output]]
}

# corner order
# every output's clock to output must be slower at SS than at TT, and at TT than at FF, or a view was written at the wrong corner
set misordered 0
dict for {pin fields} $view(tt) {
  set values {}
  foreach corner $corners {
    if {![dict exists $view($corner) $pin]} {
      break
    }
    lappend values [arc_value $view($corner) $pin rising_edge]
  }
  if {[llength $values] != 3 || "" in $values} {
    continue
  }
  lassign $values slow typical fast
  if {!($slow > $typical && $typical > $fast)} {
    if {$misordered < 5} {
      puts "FAIL corner order at $pin: SS $slow, TT $typical, FF $fast ps"
    }
    incr misordered
  }
}
if {$misordered} {
  puts "FAIL $misordered outputs out of corner order"
  incr failures
}

if {$failures} {
  puts "liberty views: $failures failures"
  exit 1
}
puts "liberty views: pass"
