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

  localparam logic [25:0] SCALE = 26'(4095 << 14);

  logic [TILES-1:0][15:0] sum;
  logic [TILES-1:0][11:0] first;
  logic [TILES-1:0][9:0]  share;
  logic [TILES-1:0][5:0]  rest;
  logic [TILES-1:0][15:0] first_cdf;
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

  // running sum, closed in one clock: restart select and a three-input add with
  // the remainder bit as carry in; the excess pass uses the same register without share
  logic [15:0]          sum_base;
  logic [15:0]          sum_share;
  logic                 sum_carry;
  logic [15:0]          sum_next;
  logic                 valid_2;
  logic [TILE_BITS-1:0] tile_2;
  logic [15:0]          cdf_2;

  assign sum_base = (bin_1 == 6'd0) ? 16'd0 : sum[tile_1];
  assign sum_share = map_1 ? {6'd0, share[tile_1]} : 16'd0;
  assign sum_carry = map_1 & (bin_1 < rest[tile_1]);
  assign sum_next = sum_base + {4'd0, clipped_1} + sum_share + {15'd0, sum_carry};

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
    cdf_2 <= sum_next;
  end

  // normalize, ((cdf - cdf0) * R + 2**13) >> 14 over two stages
  logic                 valid_3;
  logic [TILE_BITS-1:0] tile_3;
  logic [13:0]          difference_3;
  logic                 valid_4;
  logic [TILE_BITS-1:0] tile_4;
  logic [25:0]          low_4;
  logic [12:0]          high_4;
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
    difference_3 <= 14'(cdf_2 - first_cdf[tile_2]);
    tile_4 <= tile_3;
    low_4 <= 26'(difference_3 * reciprocal[tile_3][12:0]);
    high_4 <= 13'(difference_3 * reciprocal[tile_3][25:13]);
  end

  // only the bits up to 25 are kept, because a mapping never exceeds 4095
  assign scaled = low_4 + {high_4, 13'd0} + 26'h2000;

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
        first_cdf[finish_tile] <= {4'd0, first[finish_tile]} + {6'd0, excess[15:6]} + {15'd0, excess[5:0] != 6'd0};
      end
      FINISH_DIVISOR: begin
        divisor <= pixels - first_cdf[finish_tile];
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
