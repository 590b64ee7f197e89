module mce_recon
  import mce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  frame_cfg_t [1:0]     cfg_set,

  // frame from the pyramid
  input  logic                 start,
  input  logic                 start_set,
  output logic                 busy,
  output logic [15:0]          ring_fetched,

  // band FIFO of level 0 in pass one
  input  logic                 band_start,
  input  logic                 band_push,
  input  logic [15:0]          band_value,
  output logic                 band_ready,
  output logic                 band_out_valid,
  output logic [15:0]          band_out_value,
  input  logic                 band_out_pop,

  // map responses
  input  logic [2:0]           map_out_valid,
  input  logic [2:0][15:0]     map_out_value,

  // R1 lines
  output logic                 r1_push,
  output logic [15:0]          r1_pixel,
  output logic                 r1_pop,
  input  logic                 r1_ready,
  input  logic [2:0][15:0]     r1_taps,

  // output pixels
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [13:0]          out_pixel,
  output logic                 out_set,
  output logic                 out_first,
  output logic                 out_eol,
  output logic                 out_eof
`ifdef MCE_CLAMP_FLAG
  ,
  // a pushed output pixel that the output clamp changed, by its frame's set (release 1.2)
  output logic [1:0]           out_clamp
`endif
);

  localparam int OUT_DELAY = 10;

  logic        clk_recon;
  logic        running;
  logic        frame_set;
  logic [10:0] width;
  logic [9:0]  height;
  logic [9:0]  last_x;
  logic [9:0]  last_col2;
  logic [7:0]  words;


  assign last_col2 = 10'((width >> 2) - 11'd1);
  assign words = 8'(width >> 4);

  always_ff @(posedge clk_recon) begin
    if (rst) begin
      frame_set <= 1'b0;
      width <= 11'd128;
      height <= 10'd64;
      last_x <= 10'd127;
    end else if (start) begin
      frame_set <= start_set;
      width <= cfg_set[start_set].width;
      height <= cfg_set[start_set].height;
      last_x <= 10'(cfg_set[start_set].width - 11'd1);
    end
  end

  // map responses are registered before any logic
  logic [2:0]       response_valid;
  logic [2:0][15:0] response_value;

  always_ff @(posedge clk_recon) begin
    if (rst) begin
      response_valid <= '0;
    end else begin
      response_valid <= map_out_valid;
    end
    response_value <= map_out_value;
  end

  // band-delay ring of M0 in L1 and L2, one word index across both
  logic [255:0] ring_write_word;
  logic [3:0]   ring_write_position;
  logic         ring_write_full;
  logic [15:0]  ring_written;
  logic [15:0]  ring_fetch_index;
  logic [7:0]   ring_fetch_addr;
  logic         ring_read_request;
  logic [7:0]   ring_read_addr;
  logic         ring_read_grant;
  logic         ring_read_bank;
  logic         ring_read_valid;
  logic [255:0] ring_read_word;
  logic         ring_ready;
  logic [15:0]  ring_pixel;
  logic         ring_pop;
  logic [1:0][2:0] ring_grant;
  logic [1:0][2:0] ring_valid;
  logic [1:0]   ring_mem_read;
  logic [1:0]   ring_mem_write;
  logic [1:0][7:0] ring_mem_addr;
  logic [1:0][255:0] ring_mem_word;
  logic [1:0][255:0] ring_data;

  // One writer fills the ring with M0 in pass two and the band FIFO in pass one.
  // The two never meet: band FIFO writes wait for the old output to finish, and
  // the next M0 comes only once level 0 has counted the band FIFO. Every frame's
  // M0 fills whole words, so the writer stands at a word start when they change.
  logic        band_mode;
  logic        write_push;
  logic [15:0] write_pixel;

  assign write_push = band_push | response_valid[0];
  assign write_pixel = band_push ? band_value : response_value[0];

  always_ff @(posedge clk_recon) begin
    if (rst | start) begin
      band_mode <= 1'b0;
    end else if (band_push) begin
      band_mode <= 1'b1;
    end
  end

  always_ff @(posedge clk_recon) begin
    if (rst | start) begin
      ring_write_position <= '0;
      ring_write_full <= 1'b0;
    end else begin
      if (write_push) begin
        for (int p = 0; p < 16; p++) begin
          if (ring_write_position == 4'(p)) begin
            ring_write_word[16 * p +: 16] <= write_pixel;
          end
        end
        ring_write_position <= ring_write_position + 4'd1;
      end
      ring_write_full <= write_push & (ring_write_position == 4'd15);
    end
  end

  always_ff @(posedge clk_recon) begin
    if (rst | start) begin
      ring_written <= '0;
    end else if (ring_write_full & ~band_mode) begin
      ring_written <= ring_written + 16'd1;
    end
  end

  assign ring_fetch_addr = ring_fetch_index[7:0];
  assign ring_fetched = ring_fetch_index;
  assign ring_read_grant = ring_read_bank ? ring_grant[1][1] : ring_grant[0][1];
  assign ring_read_valid = ring_valid[0][1] | ring_valid[1][1];
  assign ring_read_word = ring_valid[1][1] ? ring_data[1] : ring_data[0];

  mce_line_reader #(.DEPTH(6)) u_ring_reader (
    .clk         (clk_recon),
    .rst         (rst),
    .clear       (start),
    .words       (words),
    .fetch_index (ring_fetch_index),
    .fetch_line  (),
    .fetch_word  (),
    .fetch_addr  (ring_fetch_addr),
    .fetch_select(ring_fetch_index[8]),
    .fetch_allow (ring_fetch_index < ring_written),
    .read_request(ring_read_request),
    .read_addr   (ring_read_addr),
    .read_select (ring_read_bank),
    .read_grant  (ring_read_grant),
    .read_valid  (ring_read_valid),
    .read_data   (ring_read_word),
    .pop         (ring_pop),
    .ready       (ring_ready),
    .pixel       (ring_pixel)
  );

  // Pass one puts the last four lines of band 0 into L2 at one pixel a clock, and
  // level 0 counts them from there at its own rate while pass two starts. The old
  // frame's output must have read L2 first.
  logic [8:0]   band_written;
  logic [15:0]  band_fetch_index;
  logic         band_read_request;
  logic [7:0]   band_read_addr;
  logic         band_ready_out;

  assign band_ready = ~running;

  always_ff @(posedge clk_recon) begin
    if (rst | band_start) begin
      band_written <= '0;
    end else if (ring_write_full & band_mode) begin
      band_written <= band_written + 9'd1;
    end
  end

  mce_line_reader #(.DEPTH(2)) u_band_reader (
    .clk         (clk_recon),
    .rst         (rst),
    .clear       (band_start),
    .words       (words),
    .fetch_index (band_fetch_index),
    .fetch_line  (),
    .fetch_word  (),
    .fetch_addr  (band_fetch_index[7:0]),
    .fetch_select(1'b1),
    .fetch_allow (band_fetch_index < {7'd0, band_written}),
    .read_request(band_read_request),
    .read_addr   (band_read_addr),
    .read_select (),
    .read_grant  (ring_grant[1][2]),
    .read_valid  (ring_valid[1][2]),
    .read_data   (ring_data[1]),
    .pop         (band_out_pop),
    .ready       (band_ready_out),
    .pixel       (band_out_value)
  );

  assign band_out_valid = band_ready_out;

  // the writers never wait, so they go first on their macros
  mce_line_arbiter #(.PORTS(2)) u_arbiter1 (
    .clk           (clk_recon),
    .rst           (rst),
    .request       ({ring_read_request & ~ring_read_bank, ring_write_full & ~band_mode & ~ring_written[8]}),
    .write         (2'b01),
    .addr          ({ring_read_addr, ring_written[7:0]}),
    .write_word    ({256'd0, ring_write_word}),
    .grant         (ring_grant[0][1:0]),
    .read_valid    (ring_valid[0][1:0]),
    .mem_read      (ring_mem_read[0]),
    .mem_write     (ring_mem_write[0]),
    .mem_addr      (ring_mem_addr[0]),
    .mem_write_word(ring_mem_word[0])
  );

  mce_line_arbiter #(.PORTS(3)) u_arbiter2 (
    .clk           (clk_recon),
    .rst           (rst),
    .request       ({band_read_request, ring_read_request & ring_read_bank, ring_write_full & (band_mode | ring_written[8])}),
    .write         (3'b001),
    .addr          ({band_read_addr, ring_read_addr, band_mode ? band_written[7:0] : ring_written[7:0]}),
    .write_word    ({512'd0, ring_write_word}),
    .grant         (ring_grant[1][2:0]),
    .read_valid    (ring_valid[1][2:0]),
    .mem_read      (ring_mem_read[1]),
    .mem_write     (ring_mem_write[1]),
    .mem_addr      (ring_mem_addr[1]),
    .mem_write_word(ring_mem_word[1])
  );

  assign ring_grant[0][2] = 1'b0;
  assign ring_valid[0][2] = 1'b0;

  always_ff @(posedge clk_recon) begin
    if (!rst) begin
      assert (!(ring_write_full && !band_mode && ring_written[8] && (band_fetch_index < {7'd0, band_written}))) else $error("ring word written over an unread band FIFO word");
      assert (!(band_push && response_valid[0])) else $error("M0 met the band FIFO");
      assert (!(band_push && !band_mode && ring_write_position != 4'd0)) else $error("band FIFO started inside an M0 word");
    end
  end

  mce_sram_256x256 u_line1 (
    .clk       (clk_recon),
`ifdef MCE_MACRO_CLOCK_GATE
    .scan_en   (scan_en),
`endif
    .read      (ring_mem_read[0]),
    .write     (ring_mem_write[0]),
    .addr      (ring_mem_addr[0]),
    .write_data(ring_mem_word[0]),
    .read_data (ring_data[0])
  );

  mce_sram_256x256 u_line2 (
    .clk       (clk_recon),
`ifdef MCE_MACRO_CLOCK_GATE
    .scan_en   (scan_en),
`endif
    .read      (ring_mem_read[1]),
    .write     (ring_mem_write[1]),
    .addr      (ring_mem_addr[1]),
    .write_data(ring_mem_word[1]),
    .read_data (ring_data[1])
  );

  // R1 = M1 + E(M2) from mapped residual groups of two or three lines a column
  logic [9:0]  m2_row;
  logic [9:0]  m2_column;
  logic [1:0]  m2_index;
  logic        m2_group_end;
  logic [17:0] m2_weighted;
  logic        m2_weighted_valid;
  logic        m2_weighted_end;
  logic [9:0]  m2_weighted_column;
  logic [17:0] m2_sum;
  logic [2:0][17:0] hm;
  logic [9:0]  hm_column;
  logic        hm_new;
  logic        hm_last;
  logic        hm_first;
  logic        hm_second;
  logic [17:0] m2_centre;
  logic [17:0] m2_left;
  logic [17:0] m2_right;
  logic        pair_ready;
  logic        pair_summed;
  logic        pair_parted;
  logic        pair_chosen;
  logic [17:0] m2_left_q;
  logic [17:0] m2_right_q;
  logic [17:0] m2_centre_q;
  logic [18:0] m2_sides;
  logic [20:0] m2_centre6;
  logic [17:0] m2_centre4;
  logic [17:0] m2_right4;
  logic [20:0] m2_even;
  logic [20:0] m2_odd;
  logic        pair_push;
  logic [31:0] pair_entry;
  logic        pair_empty;
  logic [31:0] pair_head;
  logic        pair_half;
  logic        m1_empty;
  logic [15:0] m1_head;
  logic        join_go;
  logic [16:0] r1_sum;
  logic        join_valid;
  logic [15:0] join_m1;
  logic [15:0] join_e;
  logic [15:0] e_value;

  // weights of the lines: 1, 6, 1 for an even R1 row, 4, 4 for an odd one
  assign m2_group_end = m2_row[0] ? (m2_index == 2'd1) : (m2_index == 2'd2);

  always_ff @(posedge clk_recon) begin
    if (rst | start) begin
      m2_row <= '0;
      m2_column <= '0;
      m2_index <= '0;
      m2_weighted_valid <= 1'b0;
    end else begin
      m2_weighted_valid <= response_valid[2];
      if (response_valid[2]) begin
        if (m2_row[0]) begin
          m2_weighted <= {1'b0, response_value[2][14:0], 2'b00};
        end else if (m2_index == 2'd1) begin
          m2_weighted <= {1'b0, response_value[2][14:0], 2'b00} + {2'b00, response_value[2][14:0], 1'b0};
        end else begin
          m2_weighted <= {3'b000, response_value[2][14:0]};
        end
        m2_weighted_end <= m2_group_end;
        m2_weighted_column <= m2_column;
        if (m2_group_end) begin
          m2_index <= '0;
          if (m2_column == last_col2) begin
            m2_column <= '0;
            m2_row <= m2_row + 10'd1;
          end else begin
            m2_column <= m2_column + 10'd1;
          end
        end else begin
          m2_index <= m2_index + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_recon) begin
    if (rst | start) begin
      m2_sum <= '0;
      hm_new <= 1'b0;
      hm_last <= 1'b0;
    end else begin
      hm_new <= 1'b0;
      hm_last <= hm_new & (hm_column == last_col2);
      if (m2_weighted_valid & m2_weighted_end) begin
        hm_first <= (m2_weighted_column == 10'd0);
        hm_second <= (m2_weighted_column == 10'd1);
      end
      if (m2_weighted_valid) begin
        if (m2_weighted_end) begin
          m2_sum <= '0;
          hm[0] <= m2_sum + m2_weighted;
          hm[1] <= hm[0];
          hm[2] <= hm[1];
          hm_column <= m2_weighted_column;
          hm_new <= 1'b1;
        end else begin
          m2_sum <= m2_sum + m2_weighted;
        end
      end
    end
  end

  // two fine columns a coarse column, mirrored at both ends
  always_comb begin
    pair_ready = hm_last | (hm_new & ~hm_first);
    m2_centre = hm[1];
    m2_left = hm[2];
    m2_right = hm[0];
    if (hm_last) begin
      m2_centre = hm[0];
      m2_left = hm[1];
      m2_right = hm[1];
    end else if (hm_second) begin
      m2_left = hm[0];
    end
  end

  always_ff @(posedge clk_recon) begin
    if (rst | start) begin
      pair_chosen <= 1'b0;
      pair_parted <= 1'b0;
      pair_summed <= 1'b0;
      pair_push <= 1'b0;
    end else begin
      pair_chosen <= pair_ready;
      if (pair_ready) begin
        m2_left_q <= m2_left;
        m2_right_q <= m2_right;
        m2_centre_q <= m2_centre;
      end
      pair_parted <= pair_chosen;
      if (pair_chosen) begin
        m2_sides <= {1'b0, m2_left_q} + {1'b0, m2_right_q};
        m2_centre6 <= {1'b0, m2_centre_q, 2'b00} + {2'b00, m2_centre_q, 1'b0};
        m2_centre4 <= m2_centre_q;
        m2_right4 <= m2_right_q;
      end
      pair_summed <= pair_parted;
      if (pair_parted) begin
        m2_even <= {2'b00, m2_sides} + m2_centre6;
        m2_odd <= {1'b0, m2_centre4, 2'b00} + {1'b0, m2_right4, 2'b00};
      end
      pair_push <= pair_summed;
      if (pair_summed) begin
        pair_entry <= {16'((m2_odd + 21'd32) >> 6), 16'((m2_even + 21'd32) >> 6)};
      end
    end
  end

  mce_line_fifo #(.WIDTH(32), .DEPTH(8), .PUSHES(1)) u_pairs (
    .clk       (clk_recon),
    .rst       (rst),
    .clear     (start),
    .push_count(pair_push),
    .push_data (pair_entry),
    .pop       (join_go & pair_half),
    .empty     (pair_empty),
    .head      (pair_head),
    .count     ()
  );

  mce_line_fifo #(.WIDTH(16), .DEPTH(8), .PUSHES(1)) u_m1 (
    .clk       (clk_recon),
    .rst       (rst),
    .clear     (start),
    .push_count(response_valid[1]),
    .push_data (response_value[1]),
    .pop       (join_go),
    .empty     (m1_empty),
    .head      (m1_head),
    .count     ()
  );

  assign join_go = ~m1_empty & ~pair_empty;
  assign e_value = pair_half ? pair_head[31:16] : pair_head[15:0];
  assign r1_sum = {join_m1[15], join_m1} + {1'b0, join_e};

  // the two halves are registered, then summed and saturated
  always_ff @(posedge clk_recon) begin
    if (rst | start) begin
      pair_half <= 1'b0;
      join_valid <= 1'b0;
      r1_push <= 1'b0;
    end else begin
      join_valid <= join_go;
      if (join_go) begin
        pair_half <= ~pair_half;
        join_m1 <= m1_head;
        join_e <= e_value;
      end
      r1_push <= join_valid;
      if (join_valid) begin
        if (r1_sum[16] != r1_sum[15]) begin
          r1_pixel <= r1_sum[16] ? 16'h8000 : 16'h7fff;
        end else begin
          r1_pixel <= r1_sum[15:0];
        end
      end
    end
  end

  // output, out = M0 + E(R1) clamped
  logic [9:0]  ty;
  logic [9:0]  tx;
  logic [9:0]  ty_next;
  logic [9:0]  tx_next;
  logic        out_step;
  logic        out_go;
  logic        need_ring;
  logic        r1_event;
  logic        r1_step;
  logic        r1_line_even;
  logic        column_odd;
  logic        column_three;
  logic        column_five;
  logic [2:0][15:0] taps_q;
  logic        taps_even;
  logic        taps_first;
  logic        taps_second;
  logic        shift_pending;
  logic [19:0] vertical;
  logic [1:0][19:0] he;
  logic [19:0] pair_left;
  logic [19:0] pair_right;
  logic [20:0] pair_sides;
  logic [22:0] pair_centre;
  logic [19:0] pair_centre4;
  logic [19:0] pair_right4;
  logic [22:0] pair_even;
  logic [22:0] pair_odd;
  logic [16:0] e_q;
  logic [OUT_DELAY-1:0][15:0] m0_tap;
  logic [OUT_DELAY-1:0]       m0_valid;
  logic [17:0] out_sum;
  logic        out_sum_valid;
  logic [13:0] out_value;
  logic        out_push;
  logic [9:0]  oy;
  logic [9:0]  ox;
  logic [1:0]  out_count;
  logic        out_empty;
  logic [17:0] out_head;

  // What each position needs is kept in flags, set from the position after it.
  // Every odd column closes an R1 column, and column 1 closes the previous line.
  assign out_go = running & (out_count < 2'd2)
                & (~need_ring | ring_ready)
                & (~r1_step | r1_ready);
  assign out_step = out_go;
  assign ring_pop = out_step & need_ring;
  assign r1_pop = out_step & r1_step;

  // flags of the line after the current one, ready before the output reaches it
  logic wrap;
  logic line_valid;
  logic line_valid_ahead;
  logic above_valid;
  logic first_line;
  logic one_next;
  logic odd_next;
  logic line_next;
  logic above_next;
  logic first_next;
  logic event_next;

  always_ff @(posedge clk_recon) begin
    line_valid_ahead <= (ty + 10'd1 < height);
  end

  always_comb begin
    wrap = (tx == last_x);
    tx_next = wrap ? 10'd0 : tx + 10'd1;
    ty_next = wrap ? ty + 10'd1 : ty;
    one_next = ~wrap & (tx == 10'd0);
    odd_next = ~wrap & ~tx[0];
    line_next = wrap ? line_valid_ahead : line_valid;
    above_next = wrap ? line_valid : above_valid;
    first_next = ~wrap & first_line;
    event_next = odd_next & ~(first_next & one_next);
  end

  always_ff @(posedge clk_recon) begin
    if (rst | start) begin
      tx <= '0;
      ty <= '0;
      line_valid <= 1'b1;
      above_valid <= 1'b1;
      first_line <= 1'b1;
      need_ring <= 1'b1;
      r1_event <= 1'b0;
      r1_step <= 1'b0;
      r1_line_even <= 1'b1;
      column_odd <= 1'b0;
      column_three <= 1'b0;
      column_five <= 1'b0;
    end else if (out_step) begin
      tx <= tx_next;
      ty <= ty_next;
      line_valid <= line_next;
      above_valid <= above_next;
      first_line <= first_next;
      need_ring <= line_next;
      r1_event <= event_next;
      r1_step <= event_next & (one_next ? above_next : line_next);
      r1_line_even <= one_next ? ty_next[0] : ~ty_next[0];
      column_odd <= odd_next;
      column_three <= ~wrap & (tx == 10'd2);
      column_five <= ~wrap & (tx == 10'd4);
    end
  end


  always_comb begin
    logic signed [19:0] old_tap;
    logic signed [19:0] mid_tap;
    logic signed [19:0] new_tap;
    old_tap = 20'($signed(taps_q[0]));
    mid_tap = 20'($signed(taps_q[1]));
    new_tap = 20'($signed(taps_q[2]));
    if (taps_even) begin
      vertical = old_tap + new_tap + (mid_tap <<< 2) + (mid_tap <<< 1);
    end else begin
      vertical = (mid_tap + new_tap) <<< 2;
    end
  end

  always_ff @(posedge clk_recon) begin
    if (rst | start) begin
      running <= start;
      m0_valid <= '0;
      out_sum_valid <= 1'b0;
      shift_pending <= 1'b0;
      oy <= '0;
      ox <= '0;
    end else if (out_step) begin
      // R1 taps, then the vertical expand one step later
      shift_pending <= r1_event;
      if (r1_event) begin
        taps_q <= r1_taps;
        taps_even <= r1_line_even;
        taps_first <= column_three;
        taps_second <= column_five;
      end
      // The mirrored operands are chosen as the column shifts in. After the shift
      // he[0] is the new column, and he[1] before the shift is the one two back.
      if (shift_pending) begin
        he[0] <= vertical;
        he[1] <= he[0];
        pair_left <= taps_second ? vertical : he[1];
        pair_right <= taps_first ? he[1] : vertical;
      end

      // horizontal expand in two stages
      pair_sides <= 21'($signed(pair_left)) + 21'($signed(pair_right));
      pair_centre <= (23'($signed(he[1])) <<< 2) + (23'($signed(he[1])) <<< 1);
      pair_centre4 <= he[1];
      pair_right4 <= pair_right;
      pair_even <= 23'($signed(pair_sides)) + pair_centre + 23'sd32;
      pair_odd <= (23'($signed(pair_centre4)) <<< 2) + (23'($signed(pair_right4)) <<< 2) + 23'sd32;
      if (column_odd) begin
        e_q <= 17'($signed(pair_even) >>> 6);
      end else begin
        e_q <= 17'($signed(pair_odd) >>> 6);
      end

      out_sum <= 18'($signed(m0_tap[OUT_DELAY-1])) + 18'($signed(e_q));
      out_sum_valid <= m0_valid[OUT_DELAY-1];

      m0_tap[0] <= ring_pixel;
      m0_valid[0] <= need_ring;
      for (int i = 1; i < OUT_DELAY; i++) begin
        m0_tap[i] <= m0_tap[i-1];
        m0_valid[i] <= m0_valid[i-1];
      end

      if (out_push) begin
        if (ox == last_x) begin
          ox <= '0;
          oy <= oy + 10'd1;
          if (oy == height - 10'd1) begin
            running <= 1'b0;
          end
        end else begin
          ox <= ox + 10'd1;
        end
      end
    end
  end

  assign out_value = out_sum[17] ? 14'd0 : ((out_sum > 18'd16383) ? 14'd16383 : out_sum[13:0]);
  assign out_push = out_step & out_sum_valid;
`ifdef MCE_CLAMP_FLAG
  assign out_clamp = {2{out_push & (out_sum[17] | (out_sum > 18'd16383))}} & {frame_set, ~frame_set};
`endif
  assign busy = running;

  mce_line_fifo #(.WIDTH(18), .DEPTH(2), .PUSHES(1)) u_out (
    .clk       (clk_recon),
    .rst       (rst),
    .clear     (start),
    .push_count(out_push),
    .push_data ({out_value, (oy == 10'd0) & (ox == 10'd0), ox == last_x, (oy == height - 10'd1) & (ox == last_x), frame_set}),
    .pop       (out_valid & out_ready),
    .empty     (out_empty),
    .head      (out_head),
    .count     (out_count)
  );

  assign out_valid = ~out_empty;
  assign {out_pixel, out_first, out_eol, out_eof, out_set} = out_head;

  // clock of the unit: on while the output runs, responses or the band FIFO move,
  // or pixels wait for the egress, and for a few clocks after
  logic       active;
  logic [3:0] linger;

  assign active = start | band_start | running | band_push | band_out_valid
                | (band_fetch_index < {7'd0, band_written}) | (|map_out_valid) | (|response_valid) | (m2_index != 2'd0)
                | m2_weighted_valid | hm_new | hm_last | pair_chosen | pair_parted | pair_summed | pair_push | ~m1_empty | ~pair_empty | join_valid | r1_push | ring_write_full | ~out_empty;

  always_ff @(posedge clk_recon) begin
    if (rst | active) begin
      linger <= 4'd15;
    end else if (linger != 4'd0) begin
      linger <= linger - 4'd1;
    end
  end

  mce_clock_gate u_gate (
    .clk        (clk),
    .enable     (rst | active | (linger != 4'd0)),
    .test_enable(scan_en),
    .gated_clk  (clk_recon)
  );

endmodule
