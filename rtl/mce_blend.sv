`ifdef MCE_MACRO_CLOCK_GATE
`define MCE_BLEND_DATA_CLK data_clk
`else
`define MCE_BLEND_DATA_CLK clk
`endif

module mce_blend
  import mce_pkg::*;
#(
  parameter int LEVEL = 0
) (
  input  logic             clk,
`ifdef MCE_MACRO_CLOCK_GATE
  input  logic             data_clk,
  output logic             busy,
`endif
  input  logic             rst,
  input  frame_cfg_t [1:0] cfg_set,

  input  logic             map_valid,
  input  logic [9:0]       map_x,
  input  logic [9:0]       map_y,
  input  logic [15:0]      map_value,
  input  logic             map_set,
  input  logic             level_set,

  input  logic [7:0]       tile_width,
  input  logic [6:0]       tile_height,
  input  logic [6:0][9:0]  column_bound,
  input  logic [6:0][9:0]  row_bound,
  input  logic [22:0]      column_step,
  input  logic [22:0]      row_step,

  output logic             bank_read,
  output logic [7:0]       bank_even_address,
  output logic [7:0]       bank_odd_address,
  input  logic [127:0]     bank_even_word,
  input  logic [127:0]     bank_odd_word,

  output logic             map_out_valid,
  output logic [15:0]      map_out_value
);

  localparam bit BAND = (LEVEL != 2);

  logic [7:0] valid;
  logic [6:0] negative;
  logic [6:0] zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:0], map_valid};
    end
  end

`ifdef MCE_MACRO_CLOCK_GATE
  // the data stages run on a clock of their own, on while a request enters or moves down the pipeline
  // the valid bits stay on the level clock
  assign busy = map_valid | (|valid);
`endif

  always_ff @(posedge `MCE_BLEND_DATA_CLK) begin
    negative <= {negative[5:0], BAND & map_value[15]};
    zero <= {zero[5:0], BAND & (map_value == 16'd0)};
  end

  // the level holds its frame's configuration set, so the request's own set only confirms it
  request_set: assert property (@(posedge clk) disable iff (rst) map_valid |-> (map_set == level_set));

  // bin and tile indices
  logic [5:0] bin;
  logic [2:0] column;
  logic [2:0] row;
  logic       column_low;
  logic       row_low;

  mce_hist_bin u_bin (
    .value (map_value),
    .shift (cfg_set[level_set].level[LEVEL].shift),
    .band  (BAND),
    .bin   (bin)
  );

  always_comb begin
    column = 3'd0;
    row = 3'd0;
    for (int j = 0; j < 7; j++) begin
      if (map_x >= column_bound[j]) begin
        column = 3'(j + 1);
      end
      if (map_y >= row_bound[j]) begin
        row = 3'(j + 1);
      end
    end
    column_low = map_x < 10'(tile_width[7:1]);
    row_low = map_y < 10'(tile_height[6:1]);
  end

  // stage 1: bank addresses, the upper tile row and the one below share a read, and the
  // remainders r = u - 2*T*k, where the origin of tile k is the bound of tile k - 1, and the
  // half tile for tile 0; u is odd exactly when T is even, so the remainder has no borrow
  logic [2:0]      row_next;
  logic [7:0][9:0] column_origins;
  logic [7:0][9:0] row_origins;
  logic [9:0]      column_origin;
  logic [9:0]      row_origin;
  logic [7:0]      column_offset;
  logic [7:0]      row_offset;
  logic [8:0]      column_remainder_1;
  logic [8:0]      row_remainder_1;
  logic [2:0]      column_1;
  logic            row_parity_1;
  logic            column_flat_1;
  logic            row_flat_1;

  assign row_next = row + 3'd1;
  assign column_origins = {column_bound, 10'(tile_width[7:1])};
  assign row_origins = {row_bound, 10'(tile_height[6:1])};
  assign column_origin = column_origins[column];
  assign row_origin = row_origins[row];
  assign column_offset = 8'(map_x - column_origin);
  assign row_offset = 8'(map_y - row_origin);

  always_ff @(posedge `MCE_BLEND_DATA_CLK) begin
    bank_read <= map_valid;
    bank_even_address <= {row_next[2:1], bin};
    bank_odd_address <= {row[2:1], bin};
    column_remainder_1 <= {column_offset, ~tile_width[0]};
    row_remainder_1 <= {row_offset, ~tile_height[0]};
    column_1 <= column;
    row_parity_1 <= row[0];
    column_flat_1 <= column_low | (column == 3'd7);
    row_flat_1 <= row_low | (row == 3'd7);
  end

  // stage 2: far weights (r * floor(2**23 / T) + 2**15) >> 16, the product in two parts of r
  logic [2:0]  column_next_1;
  logic [23:0] column_low_2;
  logic [18:0] column_high_2;
  logic [23:0] row_low_2;
  logic [18:0] row_high_2;
  logic        column_flat_2;
  logic        row_flat_2;
  logic [7:0]  column_near_2;
  logic [7:0]  column_far_2;
  logic        row_parity_2;

  assign column_next_1 = (column_1 == 3'd7) ? 3'd7 : column_1 + 3'd1;

  always_ff @(posedge `MCE_BLEND_DATA_CLK) begin
    column_low_2 <= 24'(column_remainder_1[4:0] * column_step) + 24'h8000;
    column_high_2 <= 19'(column_remainder_1[8:5] * column_step);
    row_low_2 <= 24'(row_remainder_1[4:0] * row_step) + 24'h8000;
    row_high_2 <= 19'(row_remainder_1[8:5] * row_step);
    column_flat_2 <= column_flat_1;
    row_flat_2 <= row_flat_1;
    column_near_2 <= 8'd1 << column_1;
    column_far_2 <= 8'd1 << column_next_1;
    row_parity_2 <= row_parity_1;
  end

  // stage 3: the two parts summed
  logic [23:0] column_product;
  logic [23:0] row_product;
  logic [7:0]  column_weight_3;
  logic [7:0]  row_weight_3;
  logic [7:0]  column_near_3;
  logic [7:0]  column_far_3;
  logic        row_parity_3;

  assign column_product = column_low_2 + {column_high_2, 5'd0};
  assign row_product = row_low_2 + {row_high_2, 5'd0};

  always_ff @(posedge `MCE_BLEND_DATA_CLK) begin
    column_weight_3 <= column_flat_2 ? 8'd0 : column_product[23:16];
    row_weight_3 <= row_flat_2 ? 8'd0 : row_product[23:16];
    column_near_3 <= column_near_2;
    column_far_3 <= column_far_2;
    row_parity_3 <= row_parity_2;
  end

  // stage 4: four neighbouring mappings as a corner and three differences, and the
  // product of the two far weights
  logic [11:0]  even_near;
  logic [11:0]  even_far;
  logic [11:0]  odd_near;
  logic [11:0]  odd_far;
  logic [11:0]  top_near;
  logic [11:0]  top_far;
  logic [11:0]  bottom_near;
  logic [11:0]  bottom_far;
  logic [11:0]  corner_4;
  logic signed [12:0] top_slope_4;
  logic signed [12:0] left_slope_4;
  logic signed [13:0] twist_4;
  logic [7:0]   column_weight_4;
  logic [7:0]   row_weight_4;
  logic [15:0]  cross_weight_4;

  // the columns are picked from each word first, so the row parity only swaps four fields
  always_comb begin
    even_near = '0;
    even_far = '0;
    odd_near = '0;
    odd_far = '0;
    for (int k = 0; k < 8; k++) begin
      even_near |= bank_even_word[16 * k +: 12] & {12{column_near_3[k]}};
      even_far |= bank_even_word[16 * k +: 12] & {12{column_far_3[k]}};
      odd_near |= bank_odd_word[16 * k +: 12] & {12{column_near_3[k]}};
      odd_far |= bank_odd_word[16 * k +: 12] & {12{column_far_3[k]}};
    end
  end

  assign top_near = row_parity_3 ? odd_near : even_near;
  assign top_far = row_parity_3 ? odd_far : even_far;
  assign bottom_near = row_parity_3 ? even_near : odd_near;
  assign bottom_far = row_parity_3 ? even_far : odd_far;

  always_ff @(posedge `MCE_BLEND_DATA_CLK) begin
    corner_4 <= top_near;
    top_slope_4 <= $signed({1'b0, top_far}) - $signed({1'b0, top_near});
    left_slope_4 <= $signed({1'b0, bottom_near}) - $signed({1'b0, top_near});
    twist_4 <= $signed({2'b0, bottom_far}) - $signed({2'b0, bottom_near})
             - $signed({2'b0, top_far}) + $signed({2'b0, top_near});
    column_weight_4 <= column_weight_3;
    row_weight_4 <= row_weight_3;
    cross_weight_4 <= column_weight_3 * row_weight_3;
  end

  // stage 5: V * 2**16 = corner * 2**16 + (top slope * wx1 + left slope * wy1) * 2**8
  // + twist * wx1 * wy1, each product taken in nibbles of its weight
  logic [11:0]        corner_5;
  logic signed [16:0] top_low_5;
  logic signed [16:0] top_high_5;
  logic signed [16:0] left_low_5;
  logic signed [16:0] left_high_5;
  logic signed [17:0] twist_0_5;
  logic signed [17:0] twist_1_5;
  logic signed [17:0] twist_2_5;
  logic signed [17:0] twist_3_5;

  always_ff @(posedge `MCE_BLEND_DATA_CLK) begin
    corner_5 <= corner_4;
    top_low_5 <= top_slope_4 * $signed({1'b0, column_weight_4[3:0]});
    top_high_5 <= top_slope_4 * $signed({1'b0, column_weight_4[7:4]});
    left_low_5 <= left_slope_4 * $signed({1'b0, row_weight_4[3:0]});
    left_high_5 <= left_slope_4 * $signed({1'b0, row_weight_4[7:4]});
    twist_0_5 <= twist_4 * $signed({1'b0, cross_weight_4[3:0]});
    twist_1_5 <= twist_4 * $signed({1'b0, cross_weight_4[7:4]});
    twist_2_5 <= twist_4 * $signed({1'b0, cross_weight_4[11:8]});
    twist_3_5 <= twist_4 * $signed({1'b0, cross_weight_4[15:12]});
  end

  // stage 6: the parts summed and rounded, V = (top * wy0 + bottom * wy1 + 2**15) >> 16
  logic signed [29:0] corner_term;
  logic signed [29:0] slope_low_term;
  logic signed [29:0] slope_high_term;
  logic signed [29:0] twist_0_term;
  logic signed [29:0] twist_1_term;
  logic signed [29:0] twist_2_term;
  logic signed [29:0] twist_3_term;
  logic signed [29:0] top_low_term;
  logic signed [29:0] top_high_term;
  logic signed [29:0] left_low_term;
  logic signed [29:0] left_high_term;
  logic signed [29:0] mixed;
  logic [11:0]        mixed_6;

  assign corner_term = $signed({2'b0, corner_5, 16'd0});
  assign top_low_term = 30'(top_low_5);
  assign top_high_term = 30'(top_high_5);
  assign left_low_term = 30'(left_low_5);
  assign left_high_term = 30'(left_high_5);
  assign twist_0_term = 30'(twist_0_5);
  assign twist_1_term = 30'(twist_1_5);
  assign twist_2_term = 30'(twist_2_5);
  assign twist_3_term = 30'(twist_3_5);
  assign slope_low_term = (top_low_term <<< 8) + (left_low_term <<< 8);
  assign slope_high_term = (top_high_term <<< 12) + (left_high_term <<< 12);
  assign mixed = corner_term + slope_low_term + slope_high_term + twist_0_term + (twist_1_term <<< 4)
               + (twist_2_term <<< 8) + (twist_3_term <<< 12) + 30'sd32768;

  always_ff @(posedge `MCE_BLEND_DATA_CLK) begin
    mixed_6 <= mixed[27:16];
  end

  // stage 7: gain, in two parts of g; the level's gain is held in a register
  logic [9:0]  gain;
  logic [16:0] amplified_low_7;
  logic [16:0] amplified_high_7;

  always_ff @(posedge `MCE_BLEND_DATA_CLK) begin
    gain <= cfg_set[level_set].level[LEVEL].gain;
    amplified_low_7 <= mixed_6 * gain[4:0];
    amplified_high_7 <= mixed_6 * gain[9:5];
  end

  // output: A = (V * g + 32) >> 6, and -A = (31 - V * g) >> 6 from the complemented parts, saturated
  logic [21:0] amplified;
  logic [21:0] negated;
  logic [15:0] amplitude;
  logic [15:0] negated_amplitude;

  assign amplified = 22'(amplified_low_7) + {amplified_high_7, 5'd0} + 22'd32;
  assign negated = ~22'(amplified_low_7) + ~{amplified_high_7, 5'd0} + 22'd33;
  assign amplitude = amplified[21:6];
  assign negated_amplitude = negated[21:6];

  always_ff @(posedge `MCE_BLEND_DATA_CLK) begin
    if (zero[6]) begin
      map_out_value <= 16'd0;
    end else if (negative[6]) begin
      map_out_value <= amplitude[15] ? 16'h8000 : negated_amplitude;
    end else begin
      map_out_value <= amplitude[15] ? 16'h7fff : amplitude;
    end
  end

  assign map_out_valid = valid[7];

endmodule

`undef MCE_BLEND_DATA_CLK
