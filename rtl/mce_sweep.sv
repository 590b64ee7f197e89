module mce_sweep
  import mce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  frame_cfg_t [1:0]      cfg_set,

  input  logic [2:0]            sweep_request,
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
  localparam int EXCESS_DEPTH = 4 + TILES;
  localparam int MAP_DEPTH = 9;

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
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          if (request_rise[i] && i != j) begin
            older[i][j] <= ~request_q[j] & ~(request_rise[j] & (j < i));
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
  logic [1:0]  level;
  level_cfg_t  level_cfg;
  logic [7:0]  tile_width;
  logic [6:0]  tile_height;
  logic [15:0] pixels;
  logic [11:0] limit;
  logic [23:0] limit_product;

  assign level_cfg = cfg_set[level_set[level]].level[level];
  assign tile_width = 8'(cfg_set[level_set[level]].width >> (3 + level));
  assign tile_height = 7'(cfg_set[level_set[level]].height >> (3 + level));
  assign limit_product = level_cfg.clip * pixels + 24'd512;

  // level sequence: the excess pass of a row runs beside the map pass of the row
  // before it, which uses the other macro
  typedef enum logic [2:0] {
    IDLE,
    SETUP_PIXELS,
    SETUP_LIMIT,
    ROW_WAIT,
    FINISH_START,
    FINISH,
    LEVEL_TAIL
  } state_t;

  state_t     state;
  logic [2:0] row;
  logic       excess_run;
  logic [2:0] excess_row;
  logic [5:0] excess_bin;
  logic [1:0] excess_gap;
  logic       excess_issue;
  logic       excess_busy;
  logic       map_run;
  logic [2:0] map_row;
  logic [5:0] map_bin;
  logic       map_gap;
  logic       map_issue;
  logic       map_busy;
  logic       finish_busy;

  logic [EXCESS_DEPTH:1]      excess_pipe_valid;
  logic [EXCESS_DEPTH:1]      excess_pipe_parity;
  logic [EXCESS_DEPTH:1][5:0] excess_pipe_bin;
  logic [MAP_DEPTH:1]         map_pipe_valid;
  logic [MAP_DEPTH:1]         map_pipe_parity;
  logic [MAP_DEPTH:1][7:0]    map_pipe_address;

  assign excess_issue = excess_run & (excess_gap == 2'd0);
  assign map_issue = map_run & ~map_gap;
  assign excess_busy = excess_run | (excess_pipe_valid != '0);
  assign map_busy = map_run | (map_pipe_valid != '0);

  always_ff @(posedge clk) begin
    if (state == SETUP_PIXELS) begin
      pixels <= tile_width * tile_height;
    end
    if (state == SETUP_LIMIT) begin
      limit <= limit_product[21:10];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      level <= 2'd0;
      row <= 3'd0;
      sweep_grant <= '0;
      sweep_done <= '0;
    end else begin
      sweep_grant <= '0;
      sweep_done <= '0;
      case (state)
        IDLE: begin
          if (request_q != 3'd0) begin
            sweep_grant <= pick;
            level <= pick[2] ? 2'd2 : (pick[1] ? 2'd1 : 2'd0);
            state <= SETUP_PIXELS;
          end
        end
        SETUP_PIXELS: begin
          state <= SETUP_LIMIT;
        end
        SETUP_LIMIT: begin
          row <= 3'd0;
          state <= ROW_WAIT;
        end
        ROW_WAIT: begin
          if (!excess_busy && !map_busy) begin
            state <= FINISH_START;
          end
        end
        FINISH_START: begin
          state <= FINISH;
        end
        FINISH: begin
          if (!finish_busy) begin
            row <= row + 3'd1;
            state <= (row == 3'd7) ? LEVEL_TAIL : ROW_WAIT;
          end
        end
        LEVEL_TAIL: begin
          if (!map_busy) begin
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

  // excess reads, one word per lane pass
  always_ff @(posedge clk) begin
    if (rst) begin
      excess_run <= 1'b0;
      excess_row <= 3'd0;
      excess_bin <= 6'd0;
      excess_gap <= 2'd0;
    end else begin
      if (excess_gap != 2'd0) begin
        excess_gap <= excess_gap - 2'd1;
      end
      if (state == SETUP_LIMIT) begin
        excess_run <= 1'b1;
        excess_row <= 3'd0;
        excess_bin <= 6'd0;
      end else if (state == FINISH && !finish_busy && row != 3'd7) begin
        excess_run <= 1'b1;
        excess_row <= row + 3'd1;
        excess_bin <= 6'd0;
      end else if (excess_issue) begin
        excess_gap <= 2'(TILES - 1);
        excess_bin <= excess_bin + 6'd1;
        if (excess_bin == 6'd63) begin
          excess_run <= 1'b0;
        end
      end
    end
  end

  // map reads on even clocks, mapping writes on odd clocks of the same macro
  always_ff @(posedge clk) begin
    if (rst) begin
      map_run <= 1'b0;
      map_row <= 3'd0;
      map_bin <= 6'd0;
      map_gap <= 1'b0;
    end else begin
      map_gap <= map_issue;
      if (state == FINISH && !finish_busy) begin
        map_run <= 1'b1;
        map_row <= row;
        map_bin <= 6'd0;
      end else if (map_issue) begin
        map_bin <= map_bin + 6'd1;
        if (map_bin == 6'd63) begin
          map_run <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      excess_pipe_valid <= '0;
      map_pipe_valid <= '0;
    end else begin
      excess_pipe_valid <= {excess_pipe_valid[EXCESS_DEPTH-1:1], excess_issue};
      map_pipe_valid <= {map_pipe_valid[MAP_DEPTH-1:1], map_issue};
    end
    excess_pipe_parity <= {excess_pipe_parity[EXCESS_DEPTH-1:1], excess_row[0]};
    excess_pipe_bin <= {excess_pipe_bin[EXCESS_DEPTH-1:1], excess_bin};
    map_pipe_parity <= {map_pipe_parity[MAP_DEPTH-1:1], map_row[0]};
    map_pipe_address <= {map_pipe_address[MAP_DEPTH-1:1], {map_row[2:1], map_bin}};
  end

  // bank ports: the two passes always use different macros
  logic map_write;

  assign map_write = map_pipe_valid[MAP_DEPTH];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      bank_write[p] = map_write & (map_pipe_parity[MAP_DEPTH] == 1'(p));
      bank_read[p] = (excess_issue & (excess_row[0] == 1'(p))) | (map_issue & (map_row[0] == 1'(p)));
      if (bank_write[p]) begin
        bank_address[p] = map_pipe_address[MAP_DEPTH];
      end else if (map_issue && map_row[0] == 1'(p)) begin
        bank_address[p] = {map_row[2:1], map_bin};
      end else begin
        bank_address[p] = {excess_row[2:1], excess_bin};
      end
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

  logic [127:0] excess_word;
  logic [127:0] map_word;

  always_ff @(posedge lane_clk) begin
    if (excess_pipe_valid[2]) begin
      excess_word <= excess_pipe_parity[2] ? bank_odd_word[level] : bank_even_word[level];
    end
    if (map_pipe_valid[2]) begin
      map_word <= map_pipe_parity[2] ? bank_odd_word[level] : bank_even_word[level];
    end
  end

  // a word is handed to the lanes one tile a clock
  logic                 excess_item;
  logic [TILE_BITS-1:0] excess_item_tile;
  logic [5:0]           excess_item_bin;
  logic                 map_item;
  logic [TILE_BITS-1:0] map_item_tile;
  logic [5:0]           map_item_bin;

  always_comb begin
    excess_item = 1'b0;
    excess_item_tile = '0;
    excess_item_bin = 6'd0;
    map_item = 1'b0;
    map_item_tile = '0;
    map_item_bin = 6'd0;
    for (int k = 0; k < TILES; k++) begin
      if (excess_pipe_valid[3 + k]) begin
        excess_item = 1'b1;
        excess_item_tile = TILE_BITS'(k);
        excess_item_bin = excess_pipe_bin[3 + k];
      end
      if (map_pipe_valid[3 + k]) begin
        map_item = 1'b1;
        map_item_tile = TILE_BITS'(k);
        map_item_bin = map_pipe_address[3 + k][5:0];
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
      .excess_valid (excess_item),
      .excess_tile  (excess_item_tile),
      .excess_bin   (excess_item_bin),
      .excess_word  (excess_word[16 * TILES * lane +: 16 * TILES]),
      .map_valid    (map_item),
      .map_tile     (map_item_tile),
      .map_bin      (map_item_bin),
      .map_word     (map_word[16 * TILES * lane +: 16 * TILES]),
      .finish_start (state == FINISH_START),
      .finish_busy  (lane_busy[lane]),
      .write_word   (bank_write_word[16 * TILES * lane +: 16 * TILES])
    );
  end

endmodule
