module mce_hist
  import mce_pkg::*;
#(
  parameter int LEVEL = 0
) (
  input  logic             clk,
  input  logic             pipeline_clk,
  input  logic             rst,
`ifdef MCE_MACRO_CLOCK_GATE
  input  logic             scan_en,
`endif
  input  frame_cfg_t [1:0] cfg_set,

  input  logic             cnt_valid,
  output logic             cnt_ready,
  input  logic [9:0]       cnt_x,
  input  logic [9:0]       cnt_y,
  input  logic [15:0]      cnt_value,
  input  logic             cnt_set,
  input  logic             cnt_last,

  output logic             map_ready,
  input  logic             map_done,
  input  logic             map_read,
  input  logic [7:0]       map_even_address,
  input  logic [7:0]       map_odd_address,
  output logic             pipeline_enable,

  output logic [7:0]       tile_width,
  output logic [6:0]       tile_height,
  output logic [6:0][9:0]  column_bound,
  output logic [6:0][9:0]  row_bound,
  output logic [22:0]      column_step,
  output logic [22:0]      row_step,

  output logic             sweep_request,
  output logic [2:0]       sweep_row,
  output logic             level_set,
  input  logic             sweep_grant,
  input  logic             sweep_done,
  input  logic [1:0]       sweep_read,
  input  logic [1:0]       sweep_write,
  input  logic [1:0][7:0]  sweep_address,
  input  logic [127:0]     sweep_write_word,

  output logic [127:0]     even_word,
  output logic [127:0]     odd_word,
  output logic [127:0]     map_even_word,
  output logic [127:0]     map_odd_word
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    GEOMETRY,
    COUNT,
    DRAIN,
    FINAL,
    MAPPED,
    RELEASE
  } state_t;

  state_t state;
  logic   phase;
  logic   set;
  logic [4:0] release_count;
  logic   geometry_start;
  logic   geometry_busy;
  logic   accept;
  logic   count_finished;
  logic   counting;
  logic   sweeping;
  logic   sweep_parity;
  logic [3:0] rows_counted;
  logic [3:0] rows_swept;
  logic   blocked;

  assign tile_width = 8'(cfg_set[set].width >> (3 + LEVEL));
  assign tile_height = 7'(cfg_set[set].height >> (3 + LEVEL));
  assign level_set = set;

  // level state
  assign geometry_start = (state == LOAD);
  assign cnt_ready = (state == COUNT) & ~phase & ~blocked;
  assign accept = cnt_valid & cnt_ready;
  assign map_ready = (state == MAPPED);
  assign counting = (state == COUNT) | (state == DRAIN) | (state == FINAL);
  assign pipeline_enable = (state == COUNT) | (state == DRAIN) | (state == MAPPED) | (state == RELEASE);

  // a tile row is swept once the count stream, which runs in raster order, has left it,
  // so only the last row waits for the end of counting
  assign sweep_request = counting & ~sweeping & (rows_swept < rows_counted);
  assign sweep_row = rows_swept[2:0];

  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      sweeping <= 1'b0;
      sweep_parity <= 1'b0;
      rows_swept <= 4'd0;
    end else if (sweep_grant) begin
      sweeping <= 1'b1;
      sweep_parity <= rows_swept[0];
    end else if (sweep_done) begin
      sweeping <= 1'b0;
      rows_swept <= rows_swept + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      phase <= 1'b0;
      set <= 1'b0;
      release_count <= 5'd0;
    end else begin
      phase <= ~phase;
      case (state)
        IDLE: begin
          if (cnt_valid) begin
            set <= cnt_set;
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= GEOMETRY;
        end
        GEOMETRY: begin
          if (!geometry_busy) begin
            state <= COUNT;
          end
        end
        COUNT: begin
          if (accept && cnt_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (count_finished) begin
            state <= FINAL;
          end
        end
        FINAL: begin
          if (rows_swept == 4'd8) begin
            state <= MAPPED;
          end
        end
        MAPPED: begin
          if (map_done) begin
            release_count <= 5'(BLEND_LATENCY + 1);
            state <= RELEASE;
          end
        end
        RELEASE: begin
          release_count <= release_count - 5'd1;
          if (release_count == 5'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  mce_hist_geometry u_geometry (
    .clk          (clk),
    .rst          (rst),
    .start        (geometry_start),
    .tile_width   (tile_width),
    .tile_height  (tile_height),
    .busy         (geometry_busy),
    .column_bound (column_bound),
    .row_bound    (row_bound),
    .column_step  (column_step),
    .row_step     (row_step)
  );

  // count pipeline: bin and offset, tile and address, read, capture, increment, write
  logic [5:0]  count_bin;
  logic [5:0]  bin_a;
  logic [10:0] column_position_a;
  logic [10:0] row_position_a;
  logic        valid_a;
  logic        last_a;

  mce_hist_bin u_count_bin (
    .value (cnt_value),
    .shift (cfg_set[set].level[LEVEL].shift),
    .band  (LEVEL != 2),
    .bin   (count_bin)
  );

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= accept;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (accept) begin
      bin_a <= count_bin;
      last_a <= cnt_last;
      column_position_a <= {1'b0, cnt_x} + {4'd0, tile_width[7:1]};
      row_position_a <= {1'b0, cnt_y} + {5'd0, tile_height[6:1]};
    end
  end

  logic [2:0] tile_column;
  logic [2:0] tile_row;

  always_comb begin
    tile_column = 3'd0;
    tile_row = 3'd0;
    for (int j = 0; j < 7; j++) begin
      if (column_position_a >= {1'b0, column_bound[j]}) begin
        tile_column = 3'(j + 1);
      end
      if (row_position_a >= {1'b0, row_bound[j]}) begin
        tile_row = 3'(j + 1);
      end
    end
  end

  logic       valid_b;
  logic       valid_c;
  logic       valid_d;
  logic       valid_e;
  logic       last_b;
  logic       last_c;
  logic       last_d;
  logic       last_e;
  logic [2:0] row_b;
  logic [2:0] row_c;
  logic [2:0] row_d;
  logic [2:0] row_e;
  logic [5:0] bin_b;
  logic [5:0] bin_c;
  logic [5:0] bin_d;
  logic [5:0] bin_e;
  logic [2:0] column_b;
  logic [2:0] column_c;
  logic [2:0] column_d;
  logic       forward_c;
  logic       forward_d;
  logic       forward;
  logic       issue;
  logic [7:0] address_b;
  logic [7:0] address_e;

  // an update waits before its read while the row two above, which shares its macro,
  // is not yet swept
  assign blocked = valid_b & (row_b >= 3'd2) & (rows_swept < {1'b0, row_b} - 4'd1);
  assign issue = valid_b & ~phase & ~blocked;
  assign address_b = {row_b[2:1], bin_b};
  assign address_e = {row_e[2:1], bin_e};

  // an update that read its word while the previous update to the same word was still
  // being incremented takes that result from the write register
  assign forward = valid_d & (row_d == row_b) & (bin_d == bin_b);

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      valid_e <= 1'b0;
    end else begin
      valid_b <= valid_a | (valid_b & ~issue);
      valid_c <= issue;
      valid_d <= valid_c;
      valid_e <= valid_d;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (valid_a) begin
      last_b <= last_a;
      row_b <= tile_row;
      bin_b <= bin_a;
      column_b <= tile_column;
    end
    last_c <= last_b;
    row_c <= row_b;
    bin_c <= bin_b;
    column_c <= column_b;
    forward_c <= forward;
    last_d <= last_c;
    row_d <= row_c;
    bin_d <= bin_c;
    column_d <= column_c;
    forward_d <= forward_c;
    last_e <= last_d;
    row_e <= row_d;
    bin_e <= bin_d;
  end

  // the early sweeps rely on each level's updates arriving line by line
  count_order: assert property (@(posedge clk) disable iff (rst) valid_b |-> ({1'b0, row_b} >= rows_counted));

  // rows below the last written update are complete
  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      rows_counted <= 4'd0;
    end else if (count_finished) begin
      rows_counted <= 4'd8;
    end else if (valid_e && {1'b0, row_e} > rows_counted) begin
      rows_counted <= {1'b0, row_e};
    end
  end

  assign count_finished = valid_e & last_e;

  // increment
  logic [127:0] write_word;
  logic [127:0] count_word;
  logic [127:0] incremented_word;

  always_comb begin
    if (forward_d) begin
      count_word = write_word;
    end else if (row_d[0]) begin
      count_word = odd_word;
    end else begin
      count_word = even_word;
    end
    incremented_word = count_word;
    for (int t = 0; t < 8; t++) begin
      if (column_d == 3'(t)) begin
        incremented_word[16 * t +: 16] = count_word[16 * t +: 16] + 16'd1;
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (valid_d) begin
      write_word <= incremented_word;
    end
  end

  // bank ports: during counting the sweep takes the macro of the row it sweeps
  logic [1:0]        bank_read;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_address;
  logic [1:0][127:0] bank_write_data;
  logic [1:0][127:0] bank_read_data;
  logic              map_owner;

  assign map_owner = (state == MAPPED) | (state == RELEASE);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      bank_write_data[p] = write_word;
      if (map_owner) begin
        bank_read[p] = map_read;
        bank_write[p] = 1'b0;
        bank_address[p] = (p == 1) ? map_odd_address : map_even_address;
      end else if (sweeping && sweep_parity == 1'(p)) begin
        bank_read[p] = sweep_read[p];
        bank_write[p] = sweep_write[p];
        bank_address[p] = sweep_address[p];
        bank_write_data[p] = sweep_write_word;
      end else begin
        bank_read[p] = issue & (row_b[0] == 1'(p));
        bank_write[p] = valid_e & (row_e[0] == 1'(p));
        bank_address[p] = bank_write[p] ? address_e : address_b;
      end
    end
  end

  mce_sram_256x128 u_bank_even (
    .clk        (clk),
`ifdef MCE_MACRO_CLOCK_GATE
    .scan_en    (scan_en),
`endif
    .read       (bank_read[0]),
    .write      (bank_write[0]),
    .addr       (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  mce_sram_256x128 u_bank_odd (
    .clk        (clk),
`ifdef MCE_MACRO_CLOCK_GATE
    .scan_en    (scan_en),
`endif
    .read       (bank_read[1]),
    .write      (bank_write[1]),
    .addr       (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  // valid bits stand in for clearing the macros. Counting runs line by line and a
  // row is swept before the row two below it is counted, so each macro has at most one
  // row in use and one bit per bin covers it; the bits are cleared when that row is swept.
  logic [1:0][63:0] bin_valid;
  logic [1:0]       valid_read;
  logic [1:0]       valid_read_q;
  logic [1:0]       valid_mask;
  logic             release_done;

  assign release_done = (state == RELEASE) & (release_count == 5'd0);

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst || release_done || (sweep_done && sweep_parity == 1'(p))) begin
        bin_valid[p] <= '0;
      end else if (valid_e && row_e[0] == 1'(p)) begin
        bin_valid[p][bin_e] <= 1'b1;
      end
    end
  end

  // the mask follows the wrapper's two-clock read
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      valid_read[p] <= bin_valid[p][bank_address[p][5:0]];
      valid_read_q[p] <= bank_read[p] & ~bank_write[p];
      if (valid_read_q[p]) begin
        valid_mask[p] <= valid_read[p];
      end
    end
  end

  assign even_word = bank_read_data[0] & {128{valid_mask[0]}};
  assign odd_word = bank_read_data[1] & {128{valid_mask[1]}};

  // every word holds a mapping once the level is swept, so the blend takes the words unmasked
  assign map_even_word = bank_read_data[0];
  assign map_odd_word = bank_read_data[1];

endmodule
