module mce_sweep
  import mce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  frame_cfg_t [1:0]      cfg_set,

  input  logic [2:0]            sweep_request,
  input  logic [2:0][2:0]       request_row,
  input  logic [2:0]            level_set,
  output logic [2:0]            sweep_grant,
  output logic [2:0]            sweep_done,

  output logic [1:0]            bank_read,
  output logic [1:0]            bank_write,
  output logic [1:0][7:0]       bank_address,
  output logic [127:0]          bank_write_word,
  input  logic [2:0][127:0]     bank_even_word,
  input  logic [2:0][127:0]     bank_odd_word
);

  localparam int TILES = 8 / SWEEP_LANES;
  localparam int TILE_BITS = (TILES > 1) ? $clog2(TILES) : 1;
  // a read's word reaches the lanes after three clocks and its mapping is written after nine
  localparam int DEPTH = 9;

  typedef enum logic [3:0] {
    IDLE,
    SETUP_PIXELS,
    SETUP_LIMIT,
    EXCESS,
    SETTLE,
    FINISH_START,
    FINISH,
    MAP,
    TAIL
  } state_t;

  state_t     state;
  logic [1:0] level;
  logic [2:0] row;
  logic [5:0] bin;
  logic [1:0] gap;
  logic       issue;

  // oldest request first, lower level first on a tie
  logic [2:0]      request_q;
  logic [2:0]      request_rise;
  logic [2:0][2:0] older;
  logic [2:0]      pick;

  assign request_rise = sweep_request & ~request_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= '0;
      older <= '0;
    end else begin
      request_q <= sweep_request & ~sweep_grant;
      // a new request is younger than every waiting one; the pair stays complementary
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          if (i != j && request_rise[i]) begin
            older[i][j] <= ~request_q[j] & ~(request_rise[j] & (j < i));
            older[j][i] <= request_q[j] | (request_rise[j] & (j < i));
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      pick[i] = request_q[i];
      for (int j = 0; j < 3; j++) begin
        if (i != j && request_q[j] && !older[i][j]) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  // tile size and clip limit of the granted level
  logic [7:0]  tile_width;
  logic [6:0]  tile_height;
  logic [15:0] pixels;
  logic [7:0]  clip;
  logic [11:0] limit;
  logic [21:0] limit_product;
  logic        granted_set;
  frame_cfg_t  granted_cfg;
  level_cfg_t  granted_level;

  // the level is 0, 1 or 2, so its bit 1 alone picks level 2
  assign granted_set = level[1] ? level_set[2] : (level[0] ? level_set[1] : level_set[0]);
  assign granted_cfg = cfg_set[granted_set];
  assign granted_level = level[1] ? granted_cfg.level[2] : (level[0] ? granted_cfg.level[1] : granted_cfg.level[0]);
  assign tile_width = 8'(granted_cfg.width >> (3 + level));
  assign tile_height = 7'(granted_cfg.height >> (3 + level));
  assign limit_product = 22'(clip * pixels) + 22'd512;

  always_ff @(posedge clk) begin
    // the clip factor is taken with the tile size, so the limit product starts from registers
    if (state == SETUP_PIXELS) begin
      pixels <= tile_width * tile_height;
      clip <= granted_level.clip;
    end
    if (state == SETUP_LIMIT) begin
      limit <= limit_product[21:10];
    end
  end

  // one tile row per grant: excess pass, reciprocals, map pass
  logic finish_busy;
  logic pipe_empty;

  assign issue = ((state == EXCESS) | (state == MAP)) & (gap == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      level <= 2'd0;
      row <= 3'd0;
      bin <= 6'd0;
      gap <= 2'd0;
      sweep_grant <= '0;
      sweep_done <= '0;
    end else begin
      sweep_grant <= '0;
      sweep_done <= '0;
      if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
      case (state)
        IDLE: begin
          if (pick != 3'd0) begin
            sweep_grant <= pick;
            level <= pick[2] ? 2'd2 : (pick[1] ? 2'd1 : 2'd0);
            row <= pick[2] ? request_row[2] : (pick[1] ? request_row[1] : request_row[0]);
            state <= SETUP_PIXELS;
          end
        end
        SETUP_PIXELS: begin
          state <= SETUP_LIMIT;
        end
        SETUP_LIMIT: begin
          bin <= 6'd0;
          state <= EXCESS;
        end
        EXCESS: begin
          if (issue) begin
            gap <= 2'(TILES - 1);
            bin <= bin + 6'd1;
            if (bin == 6'd63) begin
              state <= SETTLE;
            end
          end
        end
        SETTLE: begin
          if (pipe_empty) begin
            state <= FINISH_START;
          end
        end
        FINISH_START: begin
          state <= FINISH;
        end
        FINISH: begin
          if (!finish_busy) begin
            state <= MAP;
          end
        end
        MAP: begin
          if (issue) begin
            gap <= 2'd1;
            bin <= bin + 6'd1;
            if (bin == 6'd63) begin
              state <= TAIL;
            end
          end
        end
        TAIL: begin
          if (pipe_empty) begin
            sweep_done[level] <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic [7:0] read_address;

  assign read_address = {row[2:1], bin};

  // reads in flight, by clocks since issue
  logic [DEPTH:1]       pipe_valid;
  logic [DEPTH:1]       pipe_map;
  logic [DEPTH:1]       pipe_parity;
  logic [DEPTH:1][7:0]  pipe_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-1:1], issue};
    end
    pipe_map <= {pipe_map[DEPTH-1:1], state == MAP};
    pipe_parity <= {pipe_parity[DEPTH-1:1], row[0]};
    pipe_address <= {pipe_address[DEPTH-1:1], read_address};
  end

  assign pipe_empty = (pipe_valid == '0);

  // one macro at a time: map reads on even clocks, mapping writes on odd clocks
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      bank_read[p] = issue & (row[0] == 1'(p));
      bank_write[p] = pipe_valid[DEPTH] & pipe_map[DEPTH] & (pipe_parity[DEPTH] == 1'(p));
      bank_address[p] = bank_write[p] ? pipe_address[DEPTH] : read_address;
    end
  end

  // lanes, on their own gated clock
  logic lane_clk;
  logic lane_enable;

  assign lane_enable = rst | (state != IDLE);

  mce_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  logic [127:0] read_word;
  logic [127:0] odd_word;
  logic [127:0] even_word;
  logic [127:0] selected_word;

  assign odd_word = level[1] ? bank_odd_word[2] : (level[0] ? bank_odd_word[1] : bank_odd_word[0]);
  assign even_word = level[1] ? bank_even_word[2] : (level[0] ? bank_even_word[1] : bank_even_word[0]);
  assign selected_word = pipe_parity[2] ? odd_word : even_word;

  always_ff @(posedge lane_clk) begin
    if (pipe_valid[2]) begin
      read_word <= selected_word;
    end
  end

  logic                 item_valid;
  logic                 item_map;
  logic [TILE_BITS-1:0] item_tile;
  logic [5:0]           item_bin;

  always_comb begin
    item_valid = 1'b0;
    item_map = 1'b0;
    item_tile = '0;
    item_bin = 6'd0;
    for (int k = 0; k < TILES; k++) begin
      if (pipe_valid[3 + k]) begin
        item_valid = 1'b1;
        item_map = pipe_map[3 + k];
        item_tile = TILE_BITS'(k);
        item_bin = pipe_address[3 + k][5:0];
      end
    end
  end

  logic [SWEEP_LANES-1:0] lane_busy;

  assign finish_busy = |lane_busy;

  for (genvar lane = 0; lane < SWEEP_LANES; lane++) begin : g_lane
    mce_sweep_lane #(
      .TILES (TILES)
    ) u_lane (
      .clk          (lane_clk),
      .rst          (rst),
      .pixels       (pixels),
      .limit        (limit),
      .item_valid   (item_valid),
      .item_map     (item_map),
      .item_tile    (item_tile),
      .item_bin     (item_bin),
      .read_word    (read_word[16 * TILES * lane +: 16 * TILES]),
      .finish_start (state == FINISH_START),
      .finish_busy  (lane_busy[lane]),
      .write_word   (bank_write_word[16 * TILES * lane +: 16 * TILES])
    );
  end

endmodule
