# floorplan
set core_utilization 0.53
set core_aspect 2.0
set site asap7sc7p5t

# the outline snaps to 2.16 um, the least height that is a whole number of rows and of M4 tracks, so the macro pins stay on track
set outline_grid 2.16

# macro plan
# "row" stands all ten macros in one north row (release 1.0); "sides" stands the line macros in stacks on the short
# edges with their pin faces toward the core, and the bank pairs in the north row, and was not adopted (run P23)
set macro_plan row
if {[info exists ::env(MACRO_PLAN)] && $::env(MACRO_PLAN) ne ""} {
  set macro_plan $::env(MACRO_PLAN)
}
if {$macro_plan ni {row sides}} {
  error "settings: unknown macro plan $macro_plan"
}

# macro row, west to east, with the pin face of each macro
set macro_row {
  u_line0                     east
  u_line3                     west
  u_banks.u_hist0.u_bank_even east
  u_banks.u_hist0.u_bank_odd  west
  u_banks.u_hist1.u_bank_even east
  u_banks.u_hist1.u_bank_odd  west
  u_banks.u_hist2.u_bank_even east
  u_banks.u_hist2.u_bank_odd  west
  u_line1                     east
  u_line2                     west
}
set channel_widths {28.0 14.0 24.0 14.0 14.0}
set macro_row_width 327.32

# line slices
# the window words need the spare core width in the L0/L3 channel, and 0.56 um is left at each end of the row for the halos
set line_slices 1
if {$line_slices} {
  set channel_widths {53.8 14.0 24.0 14.0 14.0}
  set macro_row_width 353.12
}

# line macro stacks, north to south, on the edge named first, and how far the line slices reach into the core from each
# face; the stacks need the core as wide as the frame that the slot map is drawn in
# the lower macro of a stack is mirrored north to south, so that the read pins of both macros meet at the joint and bit i
# of the pair lies 0.12 + 0.288 i um apart rather than 84 um, because the readers load every word from both macros
if {$macro_plan eq "sides"} {
  set macro_row {
    u_banks.u_hist0.u_bank_even east
    u_banks.u_hist0.u_bank_odd  west
    u_banks.u_hist1.u_bank_even east
    u_banks.u_hist1.u_bank_odd  west
    u_banks.u_hist2.u_bank_even east
    u_banks.u_hist2.u_bank_odd  west
  }
  set channel_widths {14.0 24.0 14.0}
  set macro_row_width 152.32
  set macro_stacks {
    west {u_line3 u_line0}
    east {u_line1 u_line2}
  }
  set stack_lower_mirrored 1
  set macro_frame_width 354.24
  set line_face_depths {u_line0 55.0 u_line3 55.0 u_line1 36.0 u_line2 36.0}
  set apron_row_fill 0.5
}

# every macro with its pin face
set macro_faces $macro_row
if {$macro_plan eq "sides"} {
  foreach {edge stack} $macro_stacks {
    foreach pattern $stack {
      lappend macro_faces $pattern [expr {$edge eq "west" ? "east" : "west"}]
    }
  }
}

# keep-outs around the macros
set macro_halo_x 0.5
set macro_halo_y 1.08

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# sweep lanes, south of the level-1 pair
set sweep_pattern u_banks.u_sweep.*
set sweep_pair {u_banks.u_hist1.u_bank_even u_banks.u_hist1.u_bank_odd}
set sweep_density 0.55

# lane slices under the level-1 pair, lane 0 west
# each tile field takes one column per tile, the tiles of a field side by side, fields west to east as listed with their bits
# bit i of a field of up to lane_word_bits bits sits lane_bit_pitch rows above bit i - 1, as the pins of a tile's word rise
# with the bit; a wider field spreads its bits evenly over the same rows
set lane_count 4
set lane_tiles 2
set lane_word_bits 16
set lane_fields {first 12 reciprocal 26 sum 16 share 10 rest 6}
set lane_bit_pitch 3
set lane_register_pattern {^u_banks\.u_sweep\.g_lane\[([0-9]+)\]\.u_lane\.([a-z_0-9]+)\[([0-9]+)\]}

# pins
set pin_order_file flow/pin_order.txt
set south_pin_layer M5
set west_pin_layer M4
set pin_pitch 1.92

# under the west stack the reset and scan pins share a strip of eight microns with the first input stream pins
set west_pin_pitch $pin_pitch
if {$macro_plan eq "sides"} {
  set west_pin_pitch 0.384
  set west_pin_track {0.012 0.048}
}

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layer M9

# placement
set place_density 0.60

# the logic behind the line slices crowded the faces while the middle of the core stood empty (run P22), so the
# sides plan spreads it
if {$macro_plan eq "sides"} {
  set place_density 0.50
}
set placed_utilization_limit 0.62
set slice_patterns {*word* *read_data*}
set slice_trace_depth 4
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# share of a channel row that slices may fill, the rest being left to their multiplexers and wires
set slice_row_fill 0.75

# registers behind the read-data registers that go into the line slices, and how far back their data inputs are traced
set line_slice_patterns {u_pyramid.u_window*.cur_word* u_pyramid.u_window*.next_word* u_pyramid.g_r1_reader*.u_reader.read_word*}
set line_slice_trace_depth 3
set line_slice_every_word 0
set line_single_first 0

# with the line macros on the edges every line word is sliced, and the writer words go beside the write-word registers
# that they feed
if {$macro_plan eq "sides"} {
  set line_slice_patterns {
    u_pyramid.u_window*.cur_word* u_pyramid.u_window*.next_word*
    u_pyramid.g_r1_reader*.u_reader.read_word* u_pyramid.g_r1_reader*.u_reader.spare_word*
    u_recon.u_ring_reader.read_word* u_recon.u_ring_reader.spare_word*
    u_recon.u_band_reader.read_word* u_recon.u_band_reader.spare_word*
  }
  set line_slice_every_word 1
  set line_write_patterns {u_pyramid.r1_write_word?[[]*}
  set line_single_first 1
  set line_slice_trace_depth 5
  set slot_map_file flow/slot_map_sides.txt
} else {
  set slot_map_file flow/slot_map.txt
}

# speed grade: 1 (943 ps) or 2 (870 ps), from make's GRADE; grade 2 keeps the row plan and writes its own slot map
set grade 1
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}
if {$grade ni {1 2}} {
  error "settings: unknown speed grade $grade"
}
if {$grade == 2} {
  if {$macro_plan ne "row"} {
    error "settings: speed grade 2 keeps the row plan"
  }
  set slot_map_file flow/slot_map_sg2.txt
}

# spare pool
# "clusters" adds spare gates and flops over the logic after global placement (release 1.1), "none" builds the layout
# of release 1.0
set spare_pool clusters
if {[info exists ::env(SPARE_POOL)] && $::env(SPARE_POOL) ne ""} {
  set spare_pool $::env(SPARE_POOL)
}
if {$spare_pool ni {clusters none}} {
  error "settings: unknown spare pool $spare_pool"
}
set spare_prefix spare_
set spare_cells {
  SDFHx1_ASAP7_75t_R  2
  INVx2_ASAP7_75t_R   3
  BUFx4_ASAP7_75t_R   2
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R  3
  AOI22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 2
  XOR2x2_ASAP7_75t_R  1
  XNOR2x2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R  2
  OR4x1_ASAP7_75t_R   1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16
set spare_clock_port clk_core
set spare_clock_pin CLK
set spare_rows 3
set spare_pitch 36.0
set spare_min_cells 150
set spare_reach 30.0
set spare_margin 4.0
set spare_units {u_ingress u_seq u_egress u_recon u_banks.u_blend0 u_banks.u_blend1 u_banks.u_blend2}

# power recovery (release 1.4), from make's LOW_POWER: 1 builds the layouts with a clock gate at each macro, whose cell
# is set here, and the flow's power steps; 0 builds releases 1.0 to 1.3
set low_power 0
if {[info exists ::env(LOW_POWER)] && $::env(LOW_POWER) ne ""} {
  set low_power $::env(LOW_POWER)
}
if {$low_power ni {0 1}} {
  error "settings: unknown LOW_POWER $low_power"
}
set macro_gate_cell ICGx4_ASAP7_75t_SL

# port registers' clock (release 1.4): the tree stage moves leaf buffers of the registers that capture from the stream
# inputs one level up, and delays leaves of port registers by a buffer, until both port means at SS (the 80 capture
# registers and all 145 at the stream ports) lie as near release 1.2's as the changes allow (flow/port_trim.tcl)
set port_trim $low_power
set port_capture_reference 273.3
set port_all_reference 288.4
# placement parasitics read the port registers' clock later than the routed layout's extraction, by offsets of each grade's
# own: on grade 2's layouts the capture registers by 21.4 ps (S11: 307.9 ps at the tree stage, 286.5 ps routed) and 20.7 ps
# (T3: 302.5 and 281.8 ps), and all 145 by 18.5 ps (S11: 305.2 and 286.7 ps) and 18.0 ps (T3: 302.1 and 284.1 ps); on
# grade 1's layouts U3 and U5 by 14.4 and 17.8 ps (298.7 and 284.3 ps, 295.0 and 277.2 ps) and 9.7 and 16.1 ps (300.6 and
# 290.9 ps, 291.4 and 275.3 ps)
if {$grade == 2} {
  set port_capture_offset 21.0
  set port_all_offset 18.2
} else {
  set port_capture_offset 16.1
  set port_all_offset 12.9
}
