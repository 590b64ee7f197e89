source flow/settings.tcl
set out $::env(FLOW_OUT)

read_db $out/1_floorplan.odb
source flow/libraries.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 0.96 -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 0.96 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays above M6 break the cut spacing of the rule deck, so the cuts get a wider pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.1 0.1}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.12 0.12}

# macro grid
# the macros' supplies are M4 stripes across their full width, reached by M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo "$macro_halo_x $macro_halo_y"
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -dont_add_pins

# supply pins
# the chip grid lands on M9, so every M9 strap becomes a pin; the grid's own pins would also stub each lower layer at the edge
set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer $supply_pin_layer]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $pin_layer} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $pin_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

# every supply pin is on its net and every net reaches the pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/2_power_grid.odb
write_def $out/2_power_grid.def
