module mce_hist_bin (
  input  logic [15:0] value,
  input  logic [3:0]  shift,
  input  logic        band,
  output logic [5:0]  bin
);

  logic        negative;
  logic [15:0] magnitude_base;
  logic [15:0] round_bias;
  logic [15:0] rounded;
  logic [15:0] shifted;

  // a negative band is taken as its complement plus one carried into the rounding add,
  // so the magnitude costs no adder of its own
  assign negative = band & value[15];
  assign magnitude_base = negative ? ~value : value;
  assign round_bias = (shift == 4'd0) ? 16'd0 : (16'd1 << (shift - 4'd1));
  assign rounded = magnitude_base + round_bias + {15'd0, negative};
  assign shifted = rounded >> shift;

  always_comb begin
    if (shifted > 16'd63) begin
      bin = 6'd63;
    end else begin
      bin = shifted[5:0];
    end
  end

endmodule
