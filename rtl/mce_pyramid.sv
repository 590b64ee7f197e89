module mce_pyramid
  import mce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  frame_cfg_t [1:0]     cfg_set,

  // input pixels
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [13:0]          in_pixel,
  input  logic [9:0]           in_x,
  input  logic [9:0]           in_y,
  input  logic                 in_pass,
  input  logic                 in_set,
  input  logic                 in_first,
  input  logic                 in_last,

  // count ports
  output logic [2:0]           cnt_valid,
  input  logic [2:0]           cnt_ready,
  output logic [2:0][9:0]      cnt_x,
  output logic [2:0][9:0]      cnt_y,
  output logic [2:0][15:0]     cnt_value,
  output logic [2:0]           cnt_set,
  output logic [2:0]           cnt_last,

  // map requests
  input  logic [2:0]           map_ready,
  output logic [2:0]           map_valid,
  output logic [2:0][9:0]      map_x,
  output logic [2:0][9:0]      map_y,
  output logic [2:0][15:0]     map_value,
  output logic [2:0]           map_set,
  output logic [2:0]           map_done,

  // reconstruct
  output logic                 recon_start,
  output logic                 recon_set,
  input  logic                 recon_busy,
  input  logic [15:0]          ring_fetched,
  input  logic                 r1_push,
  input  logic [15:0]          r1_pixel,
  input  logic                 r1_pop,
  output logic                 r1_ready,
  output logic [2:0][15:0]     r1_taps
);

  typedef enum logic [1:0] {IDLE, START, RUN, FLUSH} state_t;

  // request queue entry: column, line, value, last
  localparam int ENTRY = 10 + 10 + 16 + 1;

  state_t      state;
  logic        pass_two;
  logic        frame_set;
  logic [10:0] width;
  logic [9:0]  height;
  logic        start;
  logic        clk_pyramid;

  // frame sizes
  logic [9:0]  last_x0;
  logic [9:0]  last_x1;
  logic [9:0]  height1;
  logic [9:0]  last_row2;
  logic [9:0]  last_col2;
  logic [7:0]  words0;
  logic [7:0]  words_g1;
  logic [7:0]  words_g2;
  logic [7:0]  words_r1;
  logic [7:0]  base_g2;
  logic [7:0]  base_r1;
  logic [7:0]  base_r1_odd;

  assign last_x0 = 10'(width - 11'd1);
  assign last_x1 = 10'((width >> 1) - 11'd1);
  assign height1 = height >> 1;
  assign last_row2 = (height >> 2) - 10'd1;
  assign last_col2 = 10'((width >> 2) - 11'd1);
  assign words0 = 8'(width >> 2);
  assign words_g1 = 8'(width >> 3);
  assign words_g2 = 8'(width >> 4);
  assign words_r1 = 8'(width >> 5);
  assign base_g2 = words_g1;
  assign base_r1 = words_g1 + words_g2;
  assign base_r1_odd = base_r1 + words_r1;

  // level engines
  logic             step0;
  logic             step1;
  logic             go0;
  logic             go1;
  logic [9:0]       line0;
  logic [9:0]       column0;
  logic             own_input0;
  logic             own_pop0;
  logic [1:0]       own_slot0;
  logic             coarse_pop0;
  logic             coarse_produce0;
  logic             coarse_feed0;
  logic [13:0]      coarse_value0;
  logic [9:0]       coarse_row0;
  logic [9:0]       coarse_column0;
  logic [1:0]       coarse_slot0;
  logic             band_valid0;
  logic [15:0]      band_value0;
  logic [9:0]       band_x0;
  logic [9:0]       band_y0;
  logic             band_last0;
  logic             finished0;
  logic             own_pop1;
  logic             coarse_pop1;
  logic             coarse_produce1;
  logic [13:0]      coarse_value1;
  logic [9:0]       coarse_row1;
  logic [9:0]       coarse_column1;
  logic [1:0]       coarse_slot1;
  logic             expand_valid1;
  logic             expand_odd1;
  logic [2:0][13:0] expand_taps1;
  logic [2:0][9:0]  expand_rows1;
  logic [9:0]       expand_line1;
  logic             band_valid1;
  logic [15:0]      band_value1;
  logic [9:0]       band_x1;
  logic [9:0]       band_y1;
  logic             band_last1;
  logic             finished1;
  logic             flush_turn;
  logic [9:0]       column1;
  logic             pad1;

  // windows
  logic [3:0][15:0] taps0;
  logic [3:0][15:0] taps_g1;
  logic [3:0][15:0] taps_g2;
  logic             ready0;
  logic             ready_g1;
  logic             ready_g2;
  logic             pop_g1;

  // request queues
  logic [2:0]       cnt_push;
  logic [2:0][ENTRY-1:0] cnt_entry;
  logic [2:0][ENTRY-1:0] cnt_head;
  logic [2:0]       cnt_empty;
  logic [2:0][1:0]  cnt_count;
  logic [1:0]       map_push;
  logic [1:0][ENTRY-1:0] map_entry;
  logic [2:0][ENTRY-1:0] map_head;
  logic [2:0]       map_empty;
  logic [1:0][2:0]  map_count;
  logic [1:0]       m2_push_count;
  logic [2:0][ENTRY-1:0] m2_entry;
  logic [2:0]       m2_count;
  logic             queues_empty;

  // line memory interlocks
  logic [19:0]      band0_pushed;
  logic [19:0]      band1_pushed;
  logic             ring_free;
  logic             r1_free;
  logic [9:0]       released_row;
  logic [7:0]       released_words;
  logic             released_any;

  mce_clock_gate u_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (clk_pyramid)
  );

  // frame control
  assign start = (state == START);
  assign recon_start = start & pass_two;
  assign recon_set = frame_set;
  assign queues_empty = (&cnt_empty) & (&map_empty);

  always_ff @(posedge clk_pyramid) begin
    if (rst) begin
      state <= IDLE;
      pass_two <= 1'b0;
      frame_set <= 1'b0;
      width <= 11'd128;
      height <= 10'd64;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid & in_first & (in_pass | ~recon_busy)) begin
            state <= START;
            pass_two <= in_pass;
            frame_set <= in_set;
            width <= cfg_set[in_set].width;
            height <= cfg_set[in_set].height;
          end
        end
        START: begin
          state <= RUN;
        end
        RUN: begin
          if (finished0) begin
            state <= FLUSH;
          end
        end
        default: begin
          if (finished1 & queues_empty) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // steps: level 1 follows level 0 while both read the G1 window, then flushes alone
  logic ok_band0;
  logic ok_band1;
  logic ok_coarse1;
  logic ok_expand1;

  assign ring_free = ((band0_pushed >> 4) < ({4'd0, ring_fetched} + 20'd512));
  assign r1_free = (band_y1 < 10'd2)
                 | released_any & ((band_y1 - 10'd2 < released_row)
                 | ((band_y1 - 10'd2 == released_row) & (band_x1[9:4] < released_words[5:0])));

  assign ok_band0 = pass_two ? ((map_count[0] < 3'd4) & ring_free) : (cnt_count[0] < 2'd2);
  assign ok_band1 = pass_two ? ((map_count[1] < 3'd4) & r1_free) : (cnt_count[1] < 2'd2);
  assign ok_coarse1 = pass_two | (cnt_count[2] < 2'd2);
  assign ok_expand1 = ~pass_two | (m2_count <= 3'd3);

  assign go1 = (~own_pop1 | ready_g1)
             & (~coarse_pop1 | ready_g2)
             & (~band_valid1 | ok_band1)
             & (~coarse_produce1 | ok_coarse1)
             & (~expand_valid1 | ok_expand1)
             & ~finished1;

  assign go0 = (state == RUN) & ~finished0
             & (~own_pop0 | ready0)
             & (~coarse_pop0 | ready_g1)
             & (~band_valid0 | ok_band0)
             & (~coarse_feed0 | (go1 & ~pad1));

  // level 1 closes each line on its own, between the lines that level 0 hands it
  assign pad1 = (column1 > last_x1);
  assign in_ready = go0 & own_input0;
  assign step0 = go0 & (~own_input0 | in_valid);
  always_comb begin
    if ((state == RUN) & ~pad1) begin
      step1 = step0 & coarse_feed0;
    end else begin
      step1 = ((state == RUN) | (state == FLUSH)) & go1 & flush_turn;
    end
  end

  always_ff @(posedge clk_pyramid) begin
    if (rst | start) begin
      flush_turn <= 1'b0;
    end else begin
      flush_turn <= ~flush_turn;
    end
  end

  always_ff @(posedge clk_pyramid) begin
    if (!rst && state == RUN && in_valid && in_ready) begin
      assert (in_x == column0 && in_y == line0 && in_pass == pass_two) else $error("input pixel out of order");
      assert (in_first == (line0 == 10'd0 && column0 == 10'd0)) else $error("input first flag");
      assert (in_last == (line0 == height - 10'd1 && column0 == last_x0)) else $error("input last flag");
    end
  end

  mce_pyr_level u_level0 (
    .clk           (clk_pyramid),
    .rst           (rst),
    .start         (start),
    .step          (step0),
    .last_x        (last_x0),
    .height        (height),
    .incoming      (in_pixel),
    .own_taps      (taps0),
    .coarse_taps   (taps_g1),
    .line          (line0),
    .column        (column0),
    .own_input     (own_input0),
    .own_pop       (own_pop0),
    .own_slot      (own_slot0),
    .coarse_pop    (coarse_pop0),
    .coarse_produce(coarse_produce0),
    .coarse_feed   (coarse_feed0),
    .coarse_value  (coarse_value0),
    .coarse_row    (coarse_row0),
    .coarse_column (coarse_column0),
    .coarse_slot   (coarse_slot0),
    .expand_valid  (),
    .expand_odd    (),
    .expand_taps   (),
    .expand_rows   (),
    .expand_line   (),
    .band_valid    (band_valid0),
    .band_value    (band_value0),
    .band_x        (band_x0),
    .band_y        (band_y0),
    .band_last     (band_last0),
    .finished      (finished0)
  );

  mce_pyr_level #(.LINE_PAD(14)) u_level1 (
    .clk           (clk_pyramid),
    .rst           (rst),
    .start         (start),
    .step          (step1),
    .last_x        (last_x1),
    .height        (height1),
    .incoming      (coarse_value0),
    .own_taps      (taps_g1),
    .coarse_taps   (taps_g2),
    .line          (),
    .column        (column1),
    .own_input     (),
    .own_pop       (own_pop1),
    .own_slot      (),
    .coarse_pop    (coarse_pop1),
    .coarse_produce(coarse_produce1),
    .coarse_feed   (),
    .coarse_value  (coarse_value1),
    .coarse_row    (coarse_row1),
    .coarse_column (coarse_column1),
    .coarse_slot   (coarse_slot1),
    .expand_valid  (expand_valid1),
    .expand_odd    (expand_odd1),
    .expand_taps   (expand_taps1),
    .expand_rows   (expand_rows1),
    .expand_line   (expand_line1),
    .band_valid    (band_valid1),
    .band_value    (band_value1),
    .band_x        (band_x1),
    .band_y        (band_y1),
    .band_last     (band_last1),
    .finished      (finished1)
  );

  // L0: G0 window, four lines of four columns a word
  logic         read_request0;
  logic [7:0]   read_addr0;
  logic         write_request0;
  logic [7:0]   write_addr0;
  logic [255:0] write_word0;
  logic [1:0]   grant0;
  logic [1:0]   read_valid0;
  logic         mem_read0;
  logic         mem_write0;
  logic [7:0]   mem_addr0;
  logic [255:0] mem_write_word0;
  logic [255:0] read_word0;

  mce_line_window u_window0 (
    .clk          (clk_pyramid),
    .rst          (rst),
    .clear        (start),
    .base         (8'd0),
    .words        (words0),
    .pop          (step0 & own_pop0),
    .ready        (ready0),
    .taps         (taps0),
    .write_line   (own_input0),
    .write_slot   (own_slot0),
    .write_pixel  ({2'b00, in_pixel}),
    .read_request (read_request0),
    .read_addr    (read_addr0),
    .read_grant   (grant0[0]),
    .read_valid   (read_valid0[0]),
    .read_data    (read_word0),
    .write_request(write_request0),
    .write_addr   (write_addr0),
    .write_word   (write_word0),
    .write_grant  (grant0[1])
  );

  mce_line_arbiter #(.PORTS(2)) u_arbiter0 (
    .clk           (clk_pyramid),
    .rst           (rst),
    .request       ({write_request0, read_request0}),
    .write         (2'b10),
    .addr          ({write_addr0, read_addr0}),
    .write_word    ({write_word0, 256'd0}),
    .grant         (grant0),
    .read_valid    (read_valid0),
    .mem_read      (mem_read0),
    .mem_write     (mem_write0),
    .mem_addr      (mem_addr0),
    .mem_write_word(mem_write_word0)
  );

  mce_sram_256x256 u_line0 (
    .clk       (clk_pyramid),
    .read      (mem_read0),
    .write     (mem_write0),
    .addr      (mem_addr0),
    .write_data(mem_write_word0),
    .read_data (read_word0)
  );

  // L3: G1 window, G2 window and two R1 lines
  localparam int PORTS3 = 8;

  logic [PORTS3-1:0]            request3;
  logic [PORTS3-1:0]            write3;
  logic [PORTS3-1:0][7:0]       addr3;
  logic [PORTS3-1:0][255:0]     write_word3;
  logic [PORTS3-1:0]            grant3;
  logic [PORTS3-1:0]            read_valid3;
  logic                         mem_read3;
  logic                         mem_write3;
  logic [7:0]                   mem_addr3;
  logic [255:0]                 mem_write_word3;
  logic [255:0]                 read_word3;

  assign pop_g1 = (step0 & coarse_pop0) | ((state == FLUSH) & step1 & own_pop1);

  mce_line_window u_window_g1 (
    .clk          (clk_pyramid),
    .rst          (rst),
    .clear        (start),
    .base         (8'd0),
    .words        (words_g1),
    .pop          (pop_g1),
    .ready        (ready_g1),
    .taps         (taps_g1),
    .write_line   ((state == RUN) & coarse_produce0),
    .write_slot   (coarse_slot0),
    .write_pixel  ({2'b00, coarse_value0}),
    .read_request (request3[1]),
    .read_addr    (addr3[1]),
    .read_grant   (grant3[1]),
    .read_valid   (read_valid3[1]),
    .read_data    (read_word3),
    .write_request(request3[6]),
    .write_addr   (addr3[6]),
    .write_word   (write_word3[6]),
    .write_grant  (grant3[6])
  );

  mce_line_window u_window_g2 (
    .clk          (clk_pyramid),
    .rst          (rst),
    .clear        (start),
    .base         (base_g2),
    .words        (words_g2),
    .pop          (step1 & coarse_pop1),
    .ready        (ready_g2),
    .taps         (taps_g2),
    .write_line   (coarse_produce1),
    .write_slot   (coarse_slot1),
    .write_pixel  ({2'b00, coarse_value1}),
    .read_request (request3[2]),
    .read_addr    (addr3[2]),
    .read_grant   (grant3[2]),
    .read_valid   (read_valid3[2]),
    .read_data    (read_word3),
    .write_request(request3[7]),
    .write_addr   (addr3[7]),
    .write_word   (write_word3[7]),
    .write_grant  (grant3[7])
  );

  // R1 lines: written from the reconstruct, read three lines a row
  logic [255:0] r1_write_word;
  logic [3:0]   r1_write_position;
  logic         r1_write_full;
  logic [9:0]   r1_write_row;
  logic [7:0]   r1_write_words;
  logic [2:0][15:0] r1_fetch_index;
  logic [2:0][9:0]  r1_fetch_line;
  logic [2:0][7:0]  r1_fetch_word;
  logic [2:0][9:0]  r1_fetch_row;
  logic [2:0][7:0]  r1_fetch_addr;
  logic [2:0]       r1_fetch_allow;
  logic [2:0]       r1_reader_ready;

  always_ff @(posedge clk_pyramid) begin
    if (rst | recon_start) begin
      r1_write_position <= '0;
      r1_write_full <= 1'b0;
      r1_write_row <= '0;
      r1_write_words <= '0;
    end else begin
      if (r1_push) begin
        r1_write_word[16 * r1_write_position +: 16] <= r1_pixel;
        r1_write_position <= r1_write_position + 4'd1;
      end
      if (r1_push & (r1_write_position == 4'd15)) begin
        r1_write_full <= 1'b1;
      end else if (grant3[0]) begin
        r1_write_full <= 1'b0;
      end
      if (grant3[0]) begin
        if (r1_write_words == words_r1 - 8'd1) begin
          r1_write_words <= '0;
          r1_write_row <= r1_write_row + 10'd1;
        end else begin
          r1_write_words <= r1_write_words + 8'd1;
        end
      end
    end
  end

  assign request3[0] = r1_write_full;
  assign write3 = 8'b1100_0001;
  assign addr3[0] = (r1_write_row[0] ? base_r1_odd : base_r1) + r1_write_words;
  assign write_word3[0] = r1_write_word;
  assign write_word3[5:1] = '0;

  always_comb begin
    for (int role = 0; role < 3; role++) begin
      logic [9:0] half;
      logic       even;
      half = r1_fetch_line[role] >> 1;
      even = ~r1_fetch_line[role][0];
      case (role)
        0: r1_fetch_row[role] = even ? ((half == 10'd0) ? 10'd1 : half - 10'd1) : half;
        1: r1_fetch_row[role] = half;
        default: r1_fetch_row[role] = (half + 10'd1 == height1) ? height1 - 10'd2 : half + 10'd1;
      endcase
      r1_fetch_addr[role] = (r1_fetch_row[role][0] ? base_r1_odd : base_r1) + r1_fetch_word[role];
      r1_fetch_allow[role] = (r1_fetch_row[role] < r1_write_row)
                           | ((r1_fetch_row[role] == r1_write_row) & (r1_fetch_word[role] < r1_write_words));
    end
  end

  for (genvar role = 0; role < 3; role++) begin : g_r1_reader
    mce_line_reader #(.DEPTH(2)) u_reader (
      .clk         (clk_pyramid),
      .rst         (rst),
      .clear       (recon_start),
      .words       (words_r1),
      .fetch_index (r1_fetch_index[role]),
      .fetch_line  (r1_fetch_line[role]),
      .fetch_word  (r1_fetch_word[role]),
      .fetch_addr  (r1_fetch_addr[role]),
      .fetch_allow (r1_fetch_allow[role]),
      .read_request(request3[3 + role]),
      .read_addr   (addr3[3 + role]),
      .read_grant  (grant3[3 + role]),
      .read_valid  (read_valid3[3 + role]),
      .read_data   (read_word3),
      .pop         (r1_pop),
      .ready       (r1_reader_ready[role]),
      .pixel       (r1_taps[role])
    );
  end

  assign r1_ready = &r1_reader_ready;

  // an old line is released once its word is read for the last time
  always_ff @(posedge clk_pyramid) begin
    if (rst | recon_start) begin
      released_any <= 1'b0;
      released_row <= '0;
      released_words <= '0;
    end else if (request3[3] & grant3[3] & ~r1_fetch_line[0][0] & (r1_fetch_line[0] >= 10'd2)) begin
      released_any <= 1'b1;
      released_row <= r1_fetch_row[0];
      released_words <= r1_fetch_word[0] + 8'd1;
    end
  end

  mce_line_arbiter #(.PORTS(PORTS3)) u_arbiter3 (
    .clk           (clk_pyramid),
    .rst           (rst),
    .request       (request3),
    .write         (write3),
    .addr          (addr3),
    .write_word    (write_word3),
    .grant         (grant3),
    .read_valid    (read_valid3),
    .mem_read      (mem_read3),
    .mem_write     (mem_write3),
    .mem_addr      (mem_addr3),
    .mem_write_word(mem_write_word3)
  );

  mce_sram_256x256 u_line3 (
    .clk       (clk_pyramid),
    .read      (mem_read3),
    .write     (mem_write3),
    .addr      (mem_addr3),
    .write_data(mem_write_word3),
    .read_data (read_word3)
  );

  // counts, one queue a level
  assign cnt_push[0] = step0 & band_valid0 & ~pass_two;
  assign cnt_entry[0] = {band_x0, band_y0, band_value0, band_last0};
  assign cnt_push[1] = step1 & band_valid1 & ~pass_two;
  assign cnt_entry[1] = {band_x1, band_y1, band_value1, band_last1};
  assign cnt_push[2] = step1 & coarse_produce1 & ~pass_two;
  assign cnt_entry[2] = {coarse_column1, coarse_row1, 2'b00, coarse_value1, (coarse_row1 == last_row2) & (coarse_column1 == last_col2)};

  for (genvar level = 0; level < 3; level++) begin : g_count
    mce_line_fifo #(.WIDTH(ENTRY), .DEPTH(2), .PUSHES(1)) u_queue (
      .clk       (clk_pyramid),
      .rst       (rst),
      .clear     (1'b0),
      .push_count(cnt_push[level]),
      .push_data (cnt_entry[level]),
      .pop       (cnt_valid[level] & cnt_ready[level]),
      .empty     (cnt_empty[level]),
      .head      (cnt_head[level]),
      .count     (cnt_count[level])
    );

    assign cnt_valid[level] = ~cnt_empty[level];
    assign {cnt_x[level], cnt_y[level], cnt_value[level], cnt_last[level]} = cnt_head[level];
    assign cnt_set[level] = frame_set;
  end

  // map requests of the bands
  assign map_push[0] = step0 & band_valid0 & pass_two;
  assign map_entry[0] = {band_x0, band_y0, band_value0, band_last0};
  assign map_push[1] = step1 & band_valid1 & pass_two;
  assign map_entry[1] = {band_x1, band_y1, band_value1, band_last1};

  for (genvar level = 0; level < 2; level++) begin : g_map
    mce_line_fifo #(.WIDTH(ENTRY), .DEPTH(4), .PUSHES(1)) u_queue (
      .clk       (clk_pyramid),
      .rst       (rst),
      .clear     (1'b0),
      .push_count(map_push[level]),
      .push_data (map_entry[level]),
      .pop       (map_valid[level]),
      .empty     (map_empty[level]),
      .head      (map_head[level]),
      .count     (map_count[level])
    );
  end

  // the residual is mapped again for every R1 row that needs it, two or three lines a column
  always_comb begin
    m2_push_count = '0;
    m2_entry = '0;
    if (step1 & expand_valid1 & pass_two) begin
      if (expand_odd1) begin
        m2_push_count = 2'd2;
        m2_entry[0] = {coarse_column1, expand_rows1[1], 2'b00, expand_taps1[1], 1'b0};
        m2_entry[1] = {coarse_column1, expand_rows1[2], 2'b00, expand_taps1[2], 1'b0};
      end else begin
        m2_push_count = 2'd3;
        m2_entry[0] = {coarse_column1, expand_rows1[0], 2'b00, expand_taps1[0], 1'b0};
        m2_entry[1] = {coarse_column1, expand_rows1[1], 2'b00, expand_taps1[1], 1'b0};
        m2_entry[2] = {coarse_column1, expand_rows1[2], 2'b00, expand_taps1[2], 1'b0};
      end
      // the last group of the frame closes the level
      if ((expand_line1 == height1 - 10'd1) & (coarse_column1 == last_col2)) begin
        m2_entry[int'(m2_push_count) - 1][0] = 1'b1;
      end
    end
  end

  mce_line_fifo #(.WIDTH(ENTRY), .DEPTH(6), .PUSHES(3)) u_queue_m2 (
    .clk       (clk_pyramid),
    .rst       (rst),
    .clear     (1'b0),
    .push_count(m2_push_count),
    .push_data (m2_entry),
    .pop       (map_valid[2]),
    .empty     (map_empty[2]),
    .head      (map_head[2]),
    .count     (m2_count)
  );

  for (genvar level = 0; level < 3; level++) begin : g_map_port
    assign map_valid[level] = ~map_empty[level] & map_ready[level];
    assign {map_x[level], map_y[level], map_value[level], map_done[level]} = map_head[level];
    assign map_set[level] = frame_set;
  end

  // words of the bands sent, for the line memory interlocks
  always_ff @(posedge clk_pyramid) begin
    if (rst | start) begin
      band0_pushed <= '0;
      band1_pushed <= '0;
    end else begin
      if (map_push[0]) begin
        band0_pushed <= band0_pushed + 20'd1;
      end
      if (map_push[1]) begin
        band1_pushed <= band1_pushed + 20'd1;
      end
    end
  end

  // interlocks hold in every phase
  always_ff @(posedge clk_pyramid) begin
    if (!rst) begin
      assert (!(map_push[0] && !ring_free)) else $error("band-delay ring word written before its last read");
      assert (!(map_push[1] && !r1_free)) else $error("R1 word written before its last read");
    end
  end

endmodule
