# floorplan
set core_utilization 0.53
set core_aspect 2.0
set site asap7sc7p5t

# the outline snaps to 2.16 um, the least height that is a whole number of rows and of M4 tracks, so the macro pins stay on track
set outline_grid 2.16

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

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layer M9

# placement
set place_density 0.60
set placed_utilization_limit 0.62
set slice_patterns {*word* *read_data*}
set slice_trace_depth 4
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# share of a channel row that slices may fill, the rest being left to their multiplexers and wires
set slice_row_fill 0.75

# registers behind the read-data registers that go into the line slices, and how far back their data inputs are traced
set line_slice_patterns {u_pyramid.u_window*.cur_word* u_pyramid.u_window*.next_word* u_pyramid.g_r1_reader*.u_reader.read_word*}
set line_slice_trace_depth 3
