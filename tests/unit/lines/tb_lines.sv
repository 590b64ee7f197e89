module tb_lines;
  import mce_pkg::*;

  localparam int MAX_PIXELS = 1024 * 768;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = ~clk;

  int width;
  int height;
  int frames;
  int seed;
  int source_gaps;
  int sink_mode;
  int map_stalls;
  string in_path;
  string count_path;
  string out_path;

  logic [15:0] frame_pixel [MAX_PIXELS * 2];
  frame_cfg_t [1:0] cfg_set;

  // unit ports
  logic in_valid;
  logic in_ready;
  logic [13:0] in_pixel;
  logic [9:0] in_x;
  logic [9:0] in_y;
  logic in_pass;
  logic in_set;
  logic in_first;
  logic in_last;
  logic [2:0] cnt_valid;
  logic [2:0] cnt_ready;
  logic [2:0][9:0] cnt_x;
  logic [2:0][9:0] cnt_y;
  logic [2:0][15:0] cnt_value;
  logic [2:0] cnt_set;
  logic [2:0] cnt_last;
  logic [2:0] map_ready;
  logic [2:0] map_valid;
  logic [2:0][9:0] map_x;
  logic [2:0][9:0] map_y;
  logic [2:0][15:0] map_value;
  logic [2:0] map_set;
  logic [2:0] map_done;
  logic [2:0] map_out_valid;
  logic [2:0][15:0] map_out_value;
  logic recon_start;
  logic recon_set;
  logic recon_busy;
  logic [15:0] ring_fetched;
  logic band_start;
  logic band_push;
  logic [15:0] band_value;
  logic band_ready;
  logic band_out_valid;
  logic [15:0] band_out_value;
  logic band_out_pop;
  logic r1_push;
  logic [15:0] r1_pixel;
  logic r1_pop;
  logic r1_ready;
  logic [2:0][15:0] r1_taps;
  logic out_valid;
  logic out_ready;
  logic [13:0] out_pixel;
  logic out_set;
  logic out_first;
  logic out_eol;
  logic out_eof;

  mce_pyramid u_pyramid (
    .clk(clk), .rst(rst), .scan_en(1'b0), .cfg_set(cfg_set), .set_loaded(2'b11),
    .in_valid(in_valid), .in_ready(in_ready), .in_pixel(in_pixel), .in_x(in_x), .in_y(in_y),
    .in_pass(in_pass), .in_set(in_set), .in_first(in_first), .in_last(in_last),
    .cnt_valid(cnt_valid), .cnt_ready(cnt_ready), .cnt_x(cnt_x), .cnt_y(cnt_y), .cnt_value(cnt_value),
    .cnt_set(cnt_set), .cnt_last(cnt_last),
    .map_ready(map_ready), .map_valid(map_valid), .map_x(map_x), .map_y(map_y), .map_value(map_value),
    .map_set(map_set), .map_done(map_done),
    .recon_start(recon_start), .recon_set(recon_set), .recon_busy(recon_busy), .ring_fetched(ring_fetched),
    .band_start(band_start), .band_push(band_push), .band_value(band_value), .band_ready(band_ready),
    .band_out_valid(band_out_valid), .band_out_value(band_out_value), .band_out_pop(band_out_pop),
    .r1_push(r1_push), .r1_pixel(r1_pixel), .r1_pop(r1_pop), .r1_ready(r1_ready), .r1_taps(r1_taps)
  );

  mce_recon u_recon (
    .clk(clk), .rst(rst), .scan_en(1'b0), .cfg_set(cfg_set),
    .start(recon_start), .start_set(recon_set), .busy(recon_busy), .ring_fetched(ring_fetched),
    .band_start(band_start), .band_push(band_push), .band_value(band_value), .band_ready(band_ready),
    .band_out_valid(band_out_valid), .band_out_value(band_out_value), .band_out_pop(band_out_pop),
    .map_out_valid(map_out_valid), .map_out_value(map_out_value),
    .r1_push(r1_push), .r1_pixel(r1_pixel), .r1_pop(r1_pop), .r1_ready(r1_ready), .r1_taps(r1_taps),
    .out_valid(out_valid), .out_ready(out_ready), .out_pixel(out_pixel), .out_set(out_set),
    .out_first(out_first), .out_eol(out_eol), .out_eof(out_eof)
  );

  // stand-in for the banks: counts recorded, maps from a fixed function
  function automatic logic [15:0] saturate(input int value);
    if (value > 32767) return 16'sd32767;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  function automatic logic [15:0] fake_map(input int level, input int x, input int y, input logic [15:0] value);
    int v;
    v = int'($signed(value));
    case (level)
      0: return saturate(v + ((x * 7 + y * 13) & 1023) - 512);
      1: return saturate(3 * v + ((x * 5 + y * 3) & 2047) - 1024);
      default: return 16'((v * 2 + (x & 63) + (y & 31)) & 32'h7fff);
    endcase
  endfunction

  logic [2:0][BLEND_LATENCY-1:0] delay_valid;
  logic [2:0][BLEND_LATENCY-1:0][15:0] delay_value;
  logic cnt_turn;
  int count_file;
  int out_file;
  longint cycle;
  int done_seen [3];

  // largest queue fillings in the reconstruct
  int most_pairs;
  int most_m1;
  int most_m2;
  always_ff @(posedge clk) begin
    if (int'(u_recon.u_pairs.count) > most_pairs) most_pairs <= int'(u_recon.u_pairs.count);
    if (int'(u_recon.u_m1.count) > most_m1) most_m1 <= int'(u_recon.u_m1.count);
    if (int'(u_pyramid.u_queue_m2.count) > most_m2) most_m2 <= int'(u_pyramid.u_queue_m2.count);
  end

  // stall causes of level 0 while it runs
  int stall_ring;
  int stall_own;
  int stall_expand;
  int stall_level1;
  int stall_queue;
  int stall_input;
  int stall_other;
  always_ff @(posedge clk) begin
    if (!rst && u_pyramid.state0 == 2 && !u_pyramid.finished0 && !u_pyramid.step0) begin
      if (u_pyramid.band_valid0 && u_pyramid.pass0 && !u_pyramid.ring_free) stall_ring <= stall_ring + 1;
      else if (u_pyramid.own_pop0 && !u_pyramid.ready0) stall_own <= stall_own + 1;
      else if (u_pyramid.coarse_pop0 && !u_pyramid.ready_expand) stall_expand <= stall_expand + 1;
      else if (u_pyramid.coarse_produce0 && !(u_pyramid.go1 && u_pyramid.lockstep1)) stall_level1 <= stall_level1 + 1;
      else if (u_pyramid.band_valid0 && !u_pyramid.ok_band0) stall_queue <= stall_queue + 1;
      else if (u_pyramid.own_input0 && !in_valid) stall_input <= stall_input + 1;
      else stall_other <= stall_other + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle > longint'(frames) * longint'(pixels) * ((sink_mode == 2) ? 48 : 12) + 64'd200000) begin
      $display("TIMEOUT state %0d t0 %0d x0 %0d t1 %0d/%0d b1 %0d/%0d ring %0d out %0d/%0d", u_pyramid.state0, u_pyramid.line0, u_pyramid.column0,
               u_pyramid.u_level1.t, u_pyramid.u_level1.x, u_pyramid.band_y1, u_pyramid.band_x1, ring_fetched, u_recon.oy, u_recon.ox);
      $display("  r1 written %0d/%0d released %0d/%0d fetch %0d/%0d %0d/%0d %0d/%0d ready %b ring_ready %b out_count %0d ty/tx %0d/%0d m1 %0d pairs %0d",
               u_pyramid.r1_write_row, u_pyramid.r1_write_words, u_pyramid.released_row, u_pyramid.released_words,
               u_pyramid.r1_fetch_line[0], u_pyramid.r1_fetch_word[0], u_pyramid.r1_fetch_line[1], u_pyramid.r1_fetch_word[1],
               u_pyramid.r1_fetch_line[2], u_pyramid.r1_fetch_word[2], u_pyramid.r1_reader_ready, u_recon.ring_ready,
               u_recon.out_count, u_recon.ty, u_recon.tx, u_recon.u_m1.count, u_recon.u_pairs.count);
      $finish;
    end
    cycle <= cycle + 1;
    cnt_turn <= ~cnt_turn;
    for (int level = 0; level < 3; level++) begin
      delay_valid[level] <= {delay_valid[level][BLEND_LATENCY-2:0], map_valid[level]};
      delay_value[level] <= {delay_value[level][BLEND_LATENCY-2:0], fake_map(level, int'(map_x[level]), int'(map_y[level]), map_value[level])};
      if (map_valid[level] && !map_ready[level]) $error("map request while not ready");
      if (!rst && map_valid[level] && map_done[level]) done_seen[level]++;
      if (!rst && cnt_valid[level] && cnt_ready[level]) begin
        $fdisplay(count_file, "%0d %0d %0d %0d %0d", level, cnt_x[level], cnt_y[level], $signed(cnt_value[level]), cnt_last[level]);
      end
    end
    if (!rst && u_pyramid.start0) $display("cycle %0d pass %0d starts, reconstruct busy %0d", cycle, u_pyramid.pass0, recon_busy);
    if (!rst && out_valid && out_ready && out_eof) $display("cycle %0d last output pixel", cycle);
    if (!rst && out_valid && out_ready) begin
      $fdisplay(out_file, "%0d %0d %0d %0d", out_pixel, out_first, out_eol, out_eof);
    end
  end

  always_comb begin
    for (int level = 0; level < 3; level++) begin
      map_out_valid[level] = delay_valid[level][BLEND_LATENCY-1];
      map_out_value[level] = delay_value[level][BLEND_LATENCY-1];
    end
    cnt_ready = {3{cnt_turn}};
  end

  // input driver: frames one after another, each pass by pass
  logic driving = 1'b0;
  logic gap;
  int feed_frame;
  int feed_index;
  int pixels;

  assign pixels = width * height;
  assign in_valid = driving & ~gap;
  assign in_pixel = frame_pixel[feed_index][13:0];
  assign in_x = 10'((feed_index % pixels) % width);
  assign in_y = 10'((feed_index % pixels) / width);
  assign in_pass = 1'(feed_index / pixels);
  assign in_set = 1'(feed_frame);
  assign in_first = (feed_index % pixels) == 0;
  assign in_last = (feed_index % pixels) == pixels - 1;

  always_ff @(posedge clk) begin
    gap <= (source_gaps != 0) && ($urandom_range(0, 3) == 0);
    if (in_valid && in_ready) begin
      if (feed_index == 2 * pixels - 1) begin
        feed_index <= 0;
        $display("frame %0d input done at cycle %0d", feed_frame, cycle);
        if (feed_frame == frames - 1) begin
          driving <= 1'b0;
        end
        feed_frame <= feed_frame + 1;
      end else begin
        feed_index <= feed_index + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    map_ready <= (map_stalls != 0) ? 3'($urandom_range(0, 7) | ($urandom_range(0, 3) == 0 ? 3'd7 : 3'd0)) : 3'b111;
    case (sink_mode)
      1: out_ready <= ($urandom_range(0, 3) != 0);
      2: out_ready <= ($urandom_range(0, 99) < 5);
      default: out_ready <= 1'b1;
    endcase
  end

  initial begin
    if (!$value$plusargs("width=%d", width)) width = 128;
    if (!$value$plusargs("height=%d", height)) height = 64;
    if (!$value$plusargs("frames=%d", frames)) frames = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gaps=%d", source_gaps)) source_gaps = 0;
    if (!$value$plusargs("sink=%d", sink_mode)) sink_mode = 0;
    if (!$value$plusargs("mapstall=%d", map_stalls)) map_stalls = 0;
    if (!$value$plusargs("in=%s", in_path)) in_path = "frame.hex";
    if (!$value$plusargs("counts=%s", count_path)) count_path = "counts.txt";
    if (!$value$plusargs("out=%s", out_path)) out_path = "out.txt";
    void'($urandom(seed));
    $readmemh(in_path, frame_pixel);
    count_file = $fopen(count_path, "w");
    out_file = $fopen(out_path, "w");
    cfg_set = '0;
    for (int s = 0; s < 2; s++) begin
      cfg_set[s].width = 11'(width);
      cfg_set[s].height = 10'(height);
    end
    cycle = 0;
    most_pairs = 0; most_m1 = 0; most_m2 = 0;
    stall_ring = 0; stall_own = 0; stall_expand = 0; stall_level1 = 0; stall_queue = 0; stall_input = 0; stall_other = 0;
    cnt_turn = 1'b0;
    delay_valid = '0;
    feed_frame = 0;
    feed_index = 0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    driving = 1'b1;
    while (driving) @(posedge clk);
    while (recon_busy || out_valid || u_pyramid.state0 != 0 || u_pyramid.state1 != 0) begin
      @(posedge clk);
      if (cycle > longint'(frames) * longint'(pixels) * ((sink_mode == 2) ? 48 : 12) + 64'd200000) begin
        $display("TIMEOUT state %0d t0 %0d x0 %0d t1 %0d b1 %0d/%0d ring %0d out %0d/%0d", u_pyramid.state0, u_pyramid.line0, u_pyramid.column0,
                 u_pyramid.u_level1.t, u_pyramid.band_y1, u_pyramid.band_x1, ring_fetched, u_recon.oy, u_recon.ox);
        break;
      end
    end
    repeat (20) @(posedge clk);
    $display("largest queues: pairs %0d m1 %0d m2 %0d", most_pairs, most_m1, most_m2);
    $display("level 0 stalls: ring %0d own %0d expand %0d level1 %0d queue %0d input %0d other %0d",
             stall_ring, stall_own, stall_expand, stall_level1, stall_queue, stall_input, stall_other);
    $display("done at cycle %0d, map_done %0d %0d %0d", cycle, done_seen[0], done_seen[1], done_seen[2]);
    $fclose(count_file);
    $fclose(out_file);
    $finish;
  end

endmodule
