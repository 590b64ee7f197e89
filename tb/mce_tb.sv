module mce_tb #(
  // clamp flag in bit 40 of the status head, which release 1.1 sends as 0
`ifdef MCE_CLAMP_FLAG
  parameter bit CLAMP_FLAG = 1'b1
`else
  parameter bit CLAMP_FLAG = 1'b0
`endif
);

  localparam int DEPTH = 1 << 19;
  localparam int MAX_FRAMES = 32;
  localparam int RESET_CYCLES = 12;
  localparam int RESET_HOLD_EDGES = 4;
  localparam int SYNC_STAGES = 2;
  localparam int LONG_STALL = 20000;
  localparam int IDLE_LIMIT = 200000;
  localparam int DRAIN_CYCLES = 2000;
  localparam int CYCLE_SLACK = 2;
  localparam int RESET_MARGIN = 64;
  localparam int PAUSE_CYCLES = 256;
  localparam int OUTPUT_LAG_LINES = 12;
  localparam int HOLD_SETTLE = 1000;
  localparam int HOLD_LIMIT = 200000;
  localparam logic [3:0] END_MARK = 4'hf;
  localparam logic [3:0] EMPTY_MARK = 4'he;

  typedef enum int {SINK_ALWAYS, SINK_BURSTS} sink_mode_t;

  // design ports
  logic        clk_core;
  logic        rst_core_n;
  logic [63:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  mce_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // beats as written by the case generator and the model
  logic [67:0] in_beats [DEPTH];
  logic [67:0] out_beats [DEPTH];

  // test settings
  string      test;
  string      segment_case [3];
  int         segment_count;
  int         segment;
  bit         source_gaps;
  sink_mode_t sink_mode;
  bit         check_cycles;
  bit         measure_overhead;
  bit         stall_after_frame;
  bit         reset_mid_frame;
  bit         reset_mid_output;
  bit         hold_last_pixel;
  bit         pause_frames;
  real        period_ns;

  // frames of the loaded input
  int frame_count;
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int pass_one_index [MAX_FRAMES];
  int pass_two_index [MAX_FRAMES];
  longint pass_one_cycle [MAX_FRAMES];
  longint pass_one_done_cycle [MAX_FRAMES];
  longint pass_two_cycle [MAX_FRAMES];
  longint pass_two_done_cycle [MAX_FRAMES];
  int input_beat_count;
  int output_beat_count;

  // run state
  longint cycle;
  longint cycle_limit;
  int     in_index;
  int     out_index;
  int     reset_edges;
  int     release_edges;
  bit     in_reset;
  bit     input_open;
  int     gap_left;
  int     paused_frame;
  int     stall_left;
  int     stall_start_index;
  bit     holding;
  int     hold_frame;
  int     hold_cycles;
  int     blocked_cycles;
  bit     sink_on;
  int     sink_left;
  int     idle_cycles;
  int     drain_left;
  bit     finishing;
  int     pass_one_seen;
  int     first_accept_delay;
  bit     first_accept_pending;
  bit     failed;
  bit     powered_up;
  string  missed;
  longint first_beat_ns;
  longint last_beat_ns;

  // output position
  int     out_frame;
  int     out_line;
  int     out_beat_in_line;
  longint last_pixel_cycle;
  int     sweep_lanes;
  bit     lanes_seen;
  int     frames_done;

  // handshake history for the stream rules
  bit          held_last;
  logic [63:0] held_data;
  logic [1:0]  held_user;
  logic        held_tlast;

  // next values of the inputs, applied on the falling edge
  logic        next_rst_n;
  logic        next_s_valid;
  logic [67:0] next_s_beat;
  logic        next_m_ready;

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL: test %s cycle %0d: %s", test, cycle, reason);
    end
    failed = 1;
    $finish;
  endtask

  // reads one case and finds its frames
  task automatic load_case(input string name);
    string in_path;
    string out_path;
    bit in_config;
    bit want_one;
    bit want_two;

    in_path = {"build/cases/", name, ".in.hex"};
    out_path = {"build/cases/", name, ".out.hex"};
    in_beats[0] = {EMPTY_MARK, 64'd0};
    out_beats[0] = {EMPTY_MARK, 64'd0};
    $readmemh(in_path, in_beats);
    $readmemh(out_path, out_beats);
    if (in_beats[0][67:64] == EMPTY_MARK) begin
      fail({"no beats in ", in_path, " (make cases writes it)"});
    end
    if (out_beats[0][67:64] == EMPTY_MARK) begin
      fail({"no beats in ", out_path, " (make cases writes it)"});
    end

    input_beat_count = 0;
    while (input_beat_count < DEPTH && in_beats[input_beat_count][67:64] != END_MARK) begin
      input_beat_count++;
    end
    output_beat_count = 0;
    while (output_beat_count < DEPTH && out_beats[output_beat_count][67:64] != END_MARK) begin
      output_beat_count++;
    end
    if (input_beat_count == DEPTH || output_beat_count == DEPTH) begin
      fail({"no end line in the beat files of ", name});
    end

    frame_count = 0;
    in_config = 0;
    want_one = 0;
    want_two = 0;
    for (int index = 0; index < input_beat_count; index++) begin
      logic [3:0] flags;
      flags = in_beats[index][67:64];
      if (flags[2]) begin
        if (!in_config && frame_count < MAX_FRAMES) begin
          frame_width[frame_count] = int'(in_beats[index][15:0]);
          frame_height[frame_count] = int'(in_beats[index][31:16]);
          pass_one_index[frame_count] = -1;
          pass_two_index[frame_count] = -1;
          frame_count++;
          want_one = 1;
          want_two = 0;
        end
        in_config = !flags[0];
      end else if (flags[1] && frame_count > 0) begin
        if (want_one) begin
          pass_one_index[frame_count - 1] = index;
          want_one = 0;
          want_two = 1;
        end else if (want_two) begin
          pass_two_index[frame_count - 1] = index;
          want_two = 0;
        end
      end
    end

    in_index = 0;
    out_index = 0;
    out_frame = 0;
    out_line = 0;
    out_beat_in_line = 0;
    pass_one_seen = 0;
    cycle_limit = cycle + 12 * longint'(input_beat_count) + 400000;
    $display("test %s: case %s, %0d input beats, %0d output beats, %0d configuration packets",
             test, name, input_beat_count, output_beat_count, frame_count);
  endtask

  function automatic int pass_two_end(input int frame);
    return pass_two_index[frame] + frame_width[frame] * frame_height[frame] / 4 - 1;
  endfunction

  // settings of each run
  initial begin
    cycle = 0;
    failed = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
    end
    period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end

    segment_count = 1;
    segment_case[0] = test;
    segment_case[1] = "";
    segment_case[2] = "";
    source_gaps = 0;
    sink_mode = SINK_ALWAYS;
    check_cycles = 0;
    measure_overhead = 0;
    stall_after_frame = 0;
    reset_mid_frame = 0;
    reset_mid_output = 0;
    hold_last_pixel = 0;
    pause_frames = 0;
    case (test)
      "workload": begin
        check_cycles = 1;
        measure_overhead = 1;
      end
      "backpressure": begin
        sink_mode = SINK_BURSTS;
        stall_after_frame = 1;
        check_cycles = 1;
      end
      "sizes": begin
        source_gaps = 1;
        sink_mode = SINK_BURSTS;
        check_cycles = 1;
        pause_frames = 1;
      end
      "errors": begin
        source_gaps = 1;
        sink_mode = SINK_BURSTS;
        check_cycles = 1;
      end
      "reset": begin
        segment_count = 3;
        segment_case[0] = "reset_cut";
        segment_case[1] = "reset_pass_two";
        segment_case[2] = "reset_clean";
        reset_mid_frame = 1;
        check_cycles = 1;
      end
      "bins": begin
        source_gaps = 1;
        sink_mode = SINK_BURSTS;
        check_cycles = 1;
      end
      "forwarding": begin
        check_cycles = 1;
      end
      "mixed": begin
        source_gaps = 1;
        sink_mode = SINK_BURSTS;
      end
      "fullframe": begin
        check_cycles = 1;
      end
      "clamp": begin
        source_gaps = 1;
        sink_mode = SINK_BURSTS;
        check_cycles = 1;
      end
      "clamp_stall": begin
        hold_last_pixel = 1;
        check_cycles = 1;
      end
      "clamp_reset": begin
        segment_count = 2;
        segment_case[0] = "clamp_reset_cut";
        segment_case[1] = "clamp_reset_clean";
        reset_mid_output = 1;
        check_cycles = 1;
      end
      default: begin
        fail({"unknown test ", test});
      end
    endcase

    powered_up = 0;
    missed = "";
    first_beat_ns = 0;
    last_beat_ns = 0;
    segment = 0;
    in_reset = 1;
    reset_edges = 0;
    release_edges = 0;
    input_open = 0;
    gap_left = 0;
    paused_frame = -1;
    stall_left = 0;
    stall_start_index = 0;
    holding = 0;
    hold_frame = -1;
    hold_cycles = 0;
    blocked_cycles = 0;
    sink_on = 1;
    sink_left = 0;
    idle_cycles = 0;
    drain_left = 0;
    finishing = 0;
    first_accept_pending = 1;
    first_accept_delay = 0;
    last_pixel_cycle = 0;
    lanes_seen = 0;
    sweep_lanes = 0;
    frames_done = 0;
    held_last = 0;
    held_data = '0;
    held_user = '0;
    held_tlast = 0;
    load_case(segment_case[0]);

    next_rst_n = 0;
    next_s_valid = 0;
    next_s_beat = '0;
    next_m_ready = 1;
    clk_core = 0;
    rst_core_n = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 0;
    m_axis_tready = 1;
    scan_en = 0;
    scan_in = '0;

    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // apply inputs away from the rising edge
  always @(negedge clk_core) begin
    rst_core_n <= next_rst_n;
    s_axis_tvalid <= next_s_valid;
    s_axis_tuser <= next_s_beat[66:65];
    s_axis_tlast <= next_s_beat[64];
    s_axis_tdata <= next_s_beat[63:0];
    m_axis_tready <= next_m_ready;
  end

  // reset sequence
  task automatic reset_edge();
    if (!rst_core_n) begin
      reset_edges++;
      release_edges = 0;

      // rst is asserted after the second edge, so no beat moves from the third edge on
      if (reset_edges > SYNC_STAGES && s_axis_tready) begin
        fail("s_axis_tready is high during reset");
      end
      if (reset_edges > SYNC_STAGES && m_axis_tvalid) begin
        fail("m_axis_tvalid is high during reset");
      end
      // at power-up the first beat waits on the port through the reset, after a
      // mid-frame reset it comes exactly when s_axis_tready may first rise
      if (reset_edges == RESET_HOLD_EDGES) begin
        powered_up = 1;
        first_accept_pending = 1;
        first_accept_delay = 0;
        if ((reset_mid_frame || reset_mid_output) && segment + 1 < segment_count && in_index > 0) begin
          start_next_segment();
        end else begin
          input_open = 1;
        end
      end
      if (reset_edges >= RESET_CYCLES) begin
        next_rst_n = 1;
      end
    end else begin
      if (in_reset) begin
        release_edges++;
        if (release_edges <= SYNC_STAGES && s_axis_tready) begin
          fail("s_axis_tready is high while the reset synchronizer is active");
        end
        if (release_edges <= SYNC_STAGES && m_axis_tvalid) begin
          fail("m_axis_tvalid is high while the reset synchronizer is active");
        end
        if (release_edges == SYNC_STAGES) begin
          input_open = 1;
        end
        if (release_edges > SYNC_STAGES) begin
          in_reset = 0;
          held_last = 0;
        end
      end
      reset_edges = 0;
    end
  endtask

  task automatic start_next_segment();
    int frame_beats;
    frame_beats = frame_width[0] * frame_height[0] / 4 + 2;
    $display("reset taken in case %s with %0d output beats sent and %0d of %0d input beats taken",
             segment_case[segment], out_index, in_index, input_beat_count);

    // the run goes on to check the reset itself, and fails at its end
    if (reset_mid_frame && segment == 0 && (out_index >= frame_beats || pass_one_seen < 2)) begin
      missed = "frame 1 had not started pass one before frame 0 left, so the reset did not meet two frames in flight";
    end
    segment++;
    load_case(segment_case[segment]);
  endtask

  // input stream
  task automatic input_edge();
    bit accepted;
    accepted = s_axis_tvalid && s_axis_tready;
    if (accepted) begin
      if (!input_open) begin
        fail("a beat was taken while the bench offered none");
      end
      if (first_accept_pending) begin
        $display("first beat after reset taken %0d clocks after rst_core_n rose", first_accept_delay);
        first_accept_pending = 0;
      end
      for (int frame = 0; frame < frame_count; frame++) begin
        if (pass_one_index[frame] == in_index) begin
          pass_one_cycle[frame] = cycle;
          pass_one_seen = frame + 1;
          if (frame == 0) begin
            first_beat_ns = longint'($realtime);
          end
        end
        if (pass_two_index[frame] == in_index + 1) begin
          pass_one_done_cycle[frame] = cycle;
        end
        if (pass_two_index[frame] == in_index) begin
          pass_two_cycle[frame] = cycle;
        end
        if (pass_two_index[frame] >= 0 && pass_two_end(frame) == in_index) begin
          pass_two_done_cycle[frame] = cycle;
        end
      end
      if (stall_after_frame && frame_count > 1 && in_index == pass_two_end(0)) begin
        stall_left = LONG_STALL;
        stall_start_index = in_index;
      end
      in_index++;
      idle_cycles = 0;
    end
    if (first_accept_pending && rst_core_n) begin
      first_accept_delay++;
    end

    // first reset once frame 1 is half through pass one, or earlier if frame 0 is
    // about to leave, second reset with frame 1 three fifths through pass two
    if (reset_mid_frame && !in_reset && segment + 1 < segment_count && frame_count > 1) begin
      if (segment == 0 && pass_one_seen > 1 && in_index > pass_one_index[1] + frame_width[1] * frame_height[1] / 8
          || segment == 0 && out_index + RESET_MARGIN >= frame_width[0] * frame_height[0] / 4 + 2
          || segment == 1 && pass_two_index[1] >= 0 && in_index > pass_two_index[1] + frame_width[1] * frame_height[1] * 3 / 20) begin
        next_rst_n = 0;
        input_open = 0;
        in_reset = 1;
      end
    end

    // reset once half of frame 0's output has left
    if (reset_mid_output && !in_reset && segment + 1 < segment_count
        && out_index >= frame_width[0] * frame_height[0] / 8) begin
      next_rst_n = 0;
      input_open = 0;
      in_reset = 1;
    end

    // Before the pass one of every frame but the first, the source waits until the
    // frame two back has sent its status and then a while longer, so that the
    // packet is loaded before its frame starts at the port.
    if (pause_frames && !(s_axis_tvalid && !accepted)) begin
      for (int frame = 1; frame < frame_count; frame++) begin
        if (pass_one_index[frame] == in_index && (paused_frame != frame || out_frame + 1 < frame)) begin
          paused_frame = frame;
          gap_left = PAUSE_CYCLES;
        end
      end
    end

    if (!input_open || in_index >= input_beat_count) begin
      next_s_valid = 0;
    end else if (s_axis_tvalid && !accepted) begin
      next_s_valid = 1;
    end else if (gap_left > 0) begin
      gap_left--;
      next_s_valid = 0;
    end else if (source_gaps && !first_accept_pending && $urandom_range(15) == 0) begin
      gap_left = $urandom_range(6);
      next_s_valid = 0;
    end else begin
      next_s_valid = 1;
    end
    next_s_beat = in_beats[in_index];
  endtask

  // output stream
  task automatic output_edge();
    logic [67:0] expected;
    logic [63:0] mask;
    logic [67:0] got;

    if (!in_reset && held_last) begin
      if (!m_axis_tvalid) begin
        fail("m_axis_tvalid fell before its beat was taken");
      end
      if (m_axis_tdata != held_data || m_axis_tuser != held_user || m_axis_tlast != held_tlast) begin
        fail($sformatf("m_axis beat changed while it waited for m_axis_tready: %0d %h %0d, then %0d %h %0d",
                       held_user, held_data, held_tlast, m_axis_tuser, m_axis_tdata, m_axis_tlast));
      end
    end
    if (!powered_up) begin
      return;
    end
    held_last = m_axis_tvalid && !m_axis_tready;
    held_data = m_axis_tdata;
    held_user = m_axis_tuser;
    held_tlast = m_axis_tlast;

    if (!(m_axis_tvalid && m_axis_tready)) begin
      return;
    end
    idle_cycles = 0;
    got = {1'b0, m_axis_tuser, m_axis_tlast, m_axis_tdata};
    expected = out_beats[out_index];
    if (out_index >= output_beat_count) begin
      fail($sformatf("output beat %0d (tuser %0d tlast %0d data %h) after the %0d expected",
                     out_index, m_axis_tuser, m_axis_tlast, m_axis_tdata, output_beat_count));
    end

    // the model leaves the frame cycles of the status packet at zero
    mask = '1;
    if (expected[66] && expected[64]) begin
      mask[31:0] = '0;
    end

    // the model predicts the clamp flag of release 1.2
    if (expected[66] && !expected[64] && !CLAMP_FLAG) begin
      mask[40] = 1'b0;
      if (got[40]) begin
        fail($sformatf("%s status clamp flag is 1, release 1.1 sends 0 (data %h)", frame_name(), got[63:0]));
      end
    end
    if (got[66:64] != expected[66:64] || (got[63:0] & mask) != (expected[63:0] & mask)) begin
      report_mismatch(expected, got);
    end

    if (expected[66]) begin
      if (!expected[64]) begin
        sweep_lanes = int'(got[39:32]);
        lanes_seen = 1;
        $display("%s status: tag %h, errors %h, clamp flag %0d", frame_name(), got[15:0], got[31:16], got[40]);
      end else begin
        check_frame_cycles(got[31:0], out_beats[out_index - 1][31:16] == 16'd0);
        out_frame++;
        frames_done++;
        out_line = 0;
        out_beat_in_line = 0;
      end
    end else begin
      last_pixel_cycle = cycle;
      last_beat_ns = longint'($realtime);
      if (expected[64]) begin
        out_line++;
        out_beat_in_line = 0;
      end else begin
        out_beat_in_line++;
      end
    end
    out_index++;
  endtask

  function automatic string frame_name();
    return segment_count > 1 ? $sformatf("case %s frame %0d", segment_case[segment], out_frame) : $sformatf("frame %0d", out_frame);
  endfunction

  task automatic report_mismatch(input logic [67:0] expected, input logic [67:0] got);
    string where;
    where = frame_name();
    if (expected[66] && !expected[64] && got[66:64] == expected[66:64] && (got[63:0] ^ expected[63:0]) == 64'd1 << 40) begin
      fail($sformatf("%s status clamp flag: expected %0d, got %0d (tag %h)", where, expected[40], got[40], got[15:0]));
    end
    if (expected[66]) begin
      fail($sformatf("%s status beat %0d: expected tuser %0d tlast %0d data %h, got tuser %0d tlast %0d data %h",
                     where, expected[64], expected[66:65], expected[64], expected[63:0], got[66:65], got[64], got[63:0]));
    end
    if (got[66:64] != expected[66:64]) begin
      fail($sformatf("%s line %0d pixel %0d: expected tuser %0d tlast %0d, got tuser %0d tlast %0d (data %h)",
                     where, out_line, out_beat_in_line * 4, expected[66:65], expected[64], got[66:65], got[64], got[63:0]));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (got[16 * lane +: 16] != expected[16 * lane +: 16]) begin
        fail($sformatf("%s line %0d pixel %0d: expected %0d, got %0d", where, out_line,
                       out_beat_in_line * 4 + lane, expected[16 * lane +: 16], got[16 * lane +: 16]));
      end
    end
  endtask

  // frame cycles of an error-free frame, from its first pass-one beat to its last pixel beat
  task automatic check_frame_cycles(input logic [31:0] reported, input bit clean);
    longint measured;
    if (!check_cycles || !clean || out_frame >= pass_one_seen) begin
      return;
    end
    measured = last_pixel_cycle - pass_one_cycle[out_frame];
    if (longint'(reported) > measured + CYCLE_SLACK || longint'(reported) + CYCLE_SLACK < measured) begin
      fail($sformatf("frame %0d status reports %0d frame cycles, the bench counted %0d", out_frame, reported, measured));
    end
  endtask

  function automatic bit last_pixel_beat(input int index);
    return index + 1 < output_beat_count && !out_beats[index][66] && out_beats[index + 1][66];
  endfunction

  // output ready
  task automatic sink_edge();
    int next_frame;
    int taken;

    // At the last pixel beat of a frame with a successor, the sink is held until the
    // successor's pass two has stopped behind the held output. The successor's first
    // pixels are then made before the held frame's status packet can be formed.
    if (hold_last_pixel && !in_reset && !holding && out_frame > hold_frame && out_frame + 1 < frame_count
        && last_pixel_beat(out_index)) begin
      holding = 1;
      hold_frame = out_frame;
      hold_cycles = 0;
      blocked_cycles = 0;
    end
    if (holding) begin
      next_frame = hold_frame + 1;
      hold_cycles++;
      if (s_axis_tvalid && !s_axis_tready && pass_two_index[next_frame] >= 0 && in_index > pass_two_index[next_frame]) begin
        blocked_cycles++;
      end else begin
        blocked_cycles = 0;
      end
      if (blocked_cycles < HOLD_SETTLE && hold_cycles < HOLD_LIMIT) begin
        next_m_ready = 0;
        idle_cycles = 0;
        return;
      end
      holding = 0;
      taken = pass_two_index[next_frame] >= 0 ? in_index - pass_two_index[next_frame] : 0;
      $display("output held %0d clocks at the last pixel beat of frame %0d, frame %0d's pass two stopped after %0d beats (%0d lines)",
               hold_cycles, hold_frame, next_frame, taken, taken / (frame_width[next_frame] / 4));
      if (blocked_cycles < HOLD_SETTLE || taken < OUTPUT_LAG_LINES * frame_width[next_frame] / 4) begin
        missed = $sformatf("frame %0d's pass two did not stop behind the held output %0d lines in, so its first pixels were not made before frame %0d's status packet",
                           next_frame, OUTPUT_LAG_LINES, hold_frame);
      end
    end

    if (stall_left > 0) begin
      stall_left--;
      if (stall_left == 0) begin
        $display("output held for %0d clocks from the end of frame 0's pass two, while %0d input beats were taken",
                 LONG_STALL, in_index - stall_start_index - 1);

        // set 1 is free, so at least the next configuration packet must get in
        if (in_index - stall_start_index - 1 < 3) begin
          missed = {"frame 1 did not stream in while the output was held, not even its configuration packet, ",
                    "so no write of the next frame met an unread line word"};
        end
      end
      next_m_ready = 0;
      idle_cycles = 0;
      return;
    end
    case (sink_mode)
      SINK_ALWAYS: begin
        next_m_ready = 1;
      end
      SINK_BURSTS: begin
        if (sink_left == 0) begin
          sink_on = !sink_on;
          sink_left = sink_on ? $urandom_range(64, 1) : $urandom_range(96, 1);
        end
        sink_left--;
        next_m_ready = sink_on;
      end
      default: begin
        next_m_ready = 1;
      end
    endcase
  endtask

  task automatic finish_run();
    longint overhead;
    longint worst;
    if (failed) begin
      return;
    end
    if (measure_overhead) begin
      worst = -longint'(cycle);
      for (int frame = 0; frame + 1 < pass_one_seen; frame++) begin
        overhead = pass_one_cycle[frame + 1] - pass_one_cycle[frame] - 3 * frame_width[frame] * frame_height[frame];
        $display("frame %0d (%0dx%0d): pass one %0d clocks, wait %0d, pass two %0d, wait %0d; %0d clocks to the next frame, %0d over 3 per pixel",
                 frame, frame_width[frame], frame_height[frame], pass_one_done_cycle[frame] - pass_one_cycle[frame],
                 pass_two_cycle[frame] - pass_one_done_cycle[frame], pass_two_done_cycle[frame] - pass_two_cycle[frame],
                 pass_one_cycle[frame + 1] - pass_two_done_cycle[frame], pass_one_cycle[frame + 1] - pass_one_cycle[frame], overhead);
        if (overhead > worst) begin
          worst = overhead;
        end
      end
      $display("FIGURE frame_overhead_cycles %0d", worst);
      $display("FIGURE activity_from_ns %0d", first_beat_ns);
      $display("FIGURE activity_to_ns %0d", last_beat_ns);
      if (lanes_seen && sweep_lanes > 0) begin
        $display("overhead times sweep lanes: %0d against 48000", worst * sweep_lanes);
      end
    end
    if (lanes_seen) begin
      $display("FIGURE sweep_lanes %0d", sweep_lanes);
    end
    $display("test %s: %0d frames checked in %0d clocks", test, frames_done, cycle);
    if (missed != "") begin
      fail(missed);
      return;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  always @(posedge clk_core) begin
    cycle++;
    idle_cycles++;

    if (!failed) begin
      reset_edge();
    end
    if (!failed) begin
      input_edge();
    end
    if (!failed) begin
      output_edge();
    end
    sink_edge();

    if (!finishing && !in_reset && segment == segment_count - 1 && in_index >= input_beat_count
        && out_index >= output_beat_count) begin
      finishing = 1;
      drain_left = DRAIN_CYCLES;
    end
    if (finishing) begin
      drain_left--;
      if (drain_left == 0) begin
        finish_run();
      end
    end

    // watchdog
    if (in_reset || stall_left > 0 || holding) begin
      idle_cycles = 0;
    end
    if (idle_cycles > IDLE_LIMIT) begin
      fail($sformatf("no beat moved for %0d clocks: input beat %0d of %0d, output beat %0d of %0d",
                     IDLE_LIMIT, in_index, input_beat_count, out_index, output_beat_count));
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("not done after %0d clocks: input beat %0d of %0d, output beat %0d of %0d",
                     cycle, in_index, input_beat_count, out_index, output_beat_count));
    end
  end

endmodule
