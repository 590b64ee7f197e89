module mce_sweep_lane #(
  parameter int TILES = 1,
  localparam int TILE_BITS = (TILES > 1) ? $clog2(TILES) : 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [15:0]           pixels,
  input  logic [11:0]           limit,

  input  logic                  item_valid,
  input  logic                  item_map,
  input  logic [TILE_BITS-1:0]  item_tile,
  input  logic [5:0]            item_bin,
  input  logic [TILES-1:0][15:0] read_word,

  input  logic                  finish_start,
  output logic                  finish_busy,

  output logic [TILES-1:0][15:0] write_word
);

  // the dividend, read from bit 25 down; a quotient bit past 25 reads 0
  localparam logic [31:0] SCALE = 32'(4095 << 14);

  logic [TILES-1:0][15:0] sum;
  logic [TILES-1:0][11:0] first;
  logic [TILES-1:0][9:0]  share;
  logic [TILES-1:0][5:0]  rest;
  logic [TILES-1:0][25:0] reciprocal;

  // clip
  logic [15:0]          field;
  logic                 valid_1;
  logic                 map_1;
  logic [TILE_BITS-1:0] tile_1;
  logic [5:0]           bin_1;
  logic [11:0]          clipped_1;

  assign field = read_word[item_tile];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= item_valid;
    end
    map_1 <= item_map;
    tile_1 <= item_tile;
    bin_1 <= item_bin;
    clipped_1 <= (field > {4'd0, limit}) ? limit : field[11:0];
  end

  // running sum, closed in one clock: restart select and a three-input add with the
  // remainder bit as carry in. The map pass restarts at 0 so that the register holds
  // cdf - cdf0 directly; the excess pass adds the clipped counts alone, from bin 0.
  logic [15:0]          sum_base;
  logic [15:0]          sum_share;
  logic                 sum_carry;
  logic [15:0]          sum_next;
  logic                 valid_2;
  logic [TILE_BITS-1:0] tile_2;
  logic [13:0]          span_2;

  assign sum_base = (bin_1 == 6'd0) ? 16'd0 : sum[tile_1];
  assign sum_share = map_1 ? {6'd0, share[tile_1]} : 16'd0;
  assign sum_carry = map_1 & (bin_1 < rest[tile_1]);

  always_comb begin
    if (map_1 && bin_1 == 6'd0) begin
      sum_next = 16'd0;
    end else begin
      sum_next = sum_base + {4'd0, clipped_1} + sum_share + {15'd0, sum_carry};
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      sum[tile_1] <= sum_next;
      if (!map_1 && bin_1 == 6'd0) begin
        first[tile_1] <= clipped_1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1 & map_1;
    end
    tile_2 <= tile_1;
    span_2 <= sum_next[13:0];
  end

  // normalize, ((cdf - cdf0) * R + 2**13) >> 14, with R taken in three parts
  logic                 valid_3;
  logic [TILE_BITS-1:0] tile_3;
  logic [22:0]          part_low_3;
  logic [22:0]          part_middle_3;
  logic [21:0]          part_high_3;
  logic                 valid_4;
  logic [TILE_BITS-1:0] tile_4;
  logic [25:0]          partial_4;
  logic [7:0]           part_high_4;
  logic [25:0]          scaled;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
    tile_3 <= tile_2;
    part_low_3 <= span_2 * reciprocal[tile_2][8:0];
    part_middle_3 <= span_2 * reciprocal[tile_2][17:9];
    part_high_3 <= span_2 * reciprocal[tile_2][25:18];
    tile_4 <= tile_3;
    partial_4 <= {3'd0, part_low_3} + {part_middle_3[16:0], 9'd0};
    part_high_4 <= part_high_3[7:0];
  end

  // only the bits up to 25 are kept, because a mapping never exceeds 4095
  assign scaled = partial_4 + {part_high_4, 18'd0} + 26'h2000;

  always_ff @(posedge clk) begin
    if (valid_4) begin
      write_word[tile_4] <= {4'd0, scaled[25:14]};
    end
  end

  // per tile: excess, share and first cdf, then the reciprocal by restoring division
  typedef enum logic [2:0] {
    FINISH_IDLE,
    FINISH_EXCESS,
    FINISH_SPLIT,
    FINISH_DIVISOR,
    FINISH_DIVIDE
  } finish_t;

  finish_t              finish;
  logic [TILE_BITS-1:0] finish_tile;
  logic [15:0]          excess;
  logic [15:0]          first_cdf;
  logic [15:0]          divisor;
  logic [15:0]          remainder;
  logic [4:0]           quotient_bit;
  logic [16:0]          trial;
  logic                 quotient;

  assign finish_busy = (finish != FINISH_IDLE);
  assign trial = {remainder, SCALE[quotient_bit]};
  assign quotient = (trial >= {1'b0, divisor});

  always_ff @(posedge clk) begin
    if (rst) begin
      finish <= FINISH_IDLE;
      finish_tile <= '0;
    end else begin
      case (finish)
        FINISH_IDLE: begin
          if (finish_start) begin
            finish_tile <= '0;
            finish <= FINISH_EXCESS;
          end
        end
        FINISH_EXCESS: begin
          finish <= FINISH_SPLIT;
        end
        FINISH_SPLIT: begin
          finish <= FINISH_DIVISOR;
        end
        FINISH_DIVISOR: begin
          finish <= FINISH_DIVIDE;
        end
        FINISH_DIVIDE: begin
          if (quotient_bit == 5'd0) begin
            if (finish_tile == TILE_BITS'(TILES - 1)) begin
              finish <= FINISH_IDLE;
            end else begin
              finish_tile <= finish_tile + 1'b1;
              finish <= FINISH_EXCESS;
            end
          end
        end
        default: begin
          finish <= FINISH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (finish)
      FINISH_EXCESS: begin
        excess <= pixels - sum[finish_tile];
      end
      FINISH_SPLIT: begin
        share[finish_tile] <= excess[15:6];
        rest[finish_tile] <= excess[5:0];
        first_cdf <= {4'd0, first[finish_tile]} + {6'd0, excess[15:6]} + {15'd0, excess[5:0] != 6'd0};
      end
      FINISH_DIVISOR: begin
        divisor <= pixels - first_cdf;
        remainder <= 16'd0;
        quotient_bit <= 5'd25;
      end
      FINISH_DIVIDE: begin
        quotient_bit <= quotient_bit - 5'd1;
        remainder <= quotient ? 16'(trial - {1'b0, divisor}) : trial[15:0];
        // a divisor of 0 leaves no span to normalize: every cdf - cdf0 is then 0, so any
        // quotient gives the zero mappings
        reciprocal[finish_tile] <= {reciprocal[finish_tile][24:0], quotient};
      end
      default: begin
      end
    endcase
  end

endmodule
