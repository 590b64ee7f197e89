read_db $::env(FLOW_OUT)/final.odb

# abstract with pins, obstructions on the routed layers and the M9 supply pins
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/mce_top.lef
