package mce_pkg;

  // sweep lanes
  // 8 lanes miss the frame bound of 6,000 cycles on back-to-back 1024-wide frames, whose wait on the old R1 rows does not depend on the lanes
  parameter int SWEEP_LANES = 4;

  localparam int PIXEL_BITS = 14;
  localparam int X_BITS = 10;
  localparam int Y_BITS = 10;

  // clocks from a map request to its response
  localparam int BLEND_LATENCY = 8;

  typedef struct packed {
    logic [7:0] clip;
    logic [3:0] shift;
    logic [9:0] gain;
  } level_cfg_t;

  typedef struct packed {
    logic [10:0] width;
    logic [9:0] height;
    logic [15:0] tag;
    level_cfg_t [2:0] level;
  } frame_cfg_t;

  // rounded magnitude shift, saturated at bin 63
  function automatic logic [5:0] bin_index(input logic [13:0] value, input logic [3:0] shift);
    logic [14:0] rounded;
    if (shift == 4'd0) begin
      rounded = {1'b0, value};
    end else begin
      rounded = ({1'b0, value} + (15'd1 << (shift - 4'd1))) >> shift;
    end
    if (rounded > 15'd63) begin
      return 6'd63;
    end
    return rounded[5:0];
  endfunction

endpackage
