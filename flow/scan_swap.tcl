set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

# plain flops to their scan twins
# every flop keeps its name, drive and Vt flavour, and its fence group
# SI is tied to the flop's own QN until the chains are stitched, which is legal and does nothing while scan_en is low
# scan_en gets no tree of its own here, because the repair after placement buffers it like any other wide net
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFFHQNx* [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}

set swapped 0
foreach inst $plain {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_\w+)$} $master_name -> drive flavour]} {
    error "scan swap: unexpected flop $master_name"
  }
  set twin [$db findMaster SDFH${drive}_$flavour]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for $master_name"
  }

  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  set group [$inst getGroup]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}

# test enables of the clock gates
# the synthesis ties the test enable of the gates it infers to a tie-low cell, so shift would leave their registers unclocked
# a macro's own gate (release 1.4) keeps its tie-low cell, so that no shift clocks the macro, which is outside the chains
set gates 0
set gates_tied 0
set macro_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set gated_net [[$inst findITerm GCLK] getNet]
  set drives_macro 0
  if {$gated_net ne "NULL"} {
    set loads [lmap load [$gated_net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {$drives_macro} {
    # a tie-low cell of its own beside each such gate, rather than one across the die
    set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
    set tie [odb::dbInst_create $block $tie_master "[$inst getName]_test_tie"]
    set tie_net [odb::dbNet_create $block "[$inst getName]_test_low"]
    set test_pin [$inst findITerm SE]
    $test_pin disconnect
    $test_pin connect $tie_net
    [$tie findITerm L] connect $tie_net
    incr macro_gates
    continue
  }
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tied 0
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$net ne "NULL" && !$tied} {
    error "scan swap: [$inst getName] has its test enable on [$net getName], neither scan_en nor a tie-low cell"
  }
  $iterm disconnect
  $iterm connect $scan_enable
  incr gates_tied
}

puts "scan swap: $swapped flops to scan flops, $gates_tied of $gates clock gates moved to scan_en"
if {$macro_gates} {
  puts "scan swap: $macro_gates macro clock gates keep their test enable tied low"
}
