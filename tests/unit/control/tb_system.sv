module tb_system;
  import mce_pkg::*;

  logic clk = 1'b0;
  logic rst;
  logic power_reset;
  logic traffic_reset;

  assign rst = power_reset | traffic_reset;

  always #5 clk = ~clk;

  logic [63:0]         s_axis_tdata;
  logic [1:0]          s_axis_tuser;
  logic                s_axis_tlast;
  logic                s_axis_tvalid;
  logic                s_axis_tready;
  logic [63:0]         m_axis_tdata;
  logic [1:0]          m_axis_tuser;
  logic                m_axis_tlast;
  logic                m_axis_tvalid;
  logic                m_axis_tready;

  logic                cfg_free;
  logic                cfg_load;
  frame_cfg_t          cfg_data;
  logic [5:0]          cfg_errors;
  logic [15:0]         cfg_dropped;
  logic                frame_start;
  logic                frame_start_set;
  logic                frame_error;
  logic                frame_error_set;
  logic [5:0]          frame_error_flags;
  logic                in_valid;
  logic                in_ready;
  logic [13:0]         in_pixel;
  logic [9:0]          in_x;
  logic [9:0]          in_y;
  logic                in_pass;
  logic                in_set;
  logic                in_first;
  logic                in_last;
  frame_cfg_t [1:0]    cfg_set;
  logic [1:0]          set_loaded;
  logic [1:0]          set_status_only;
  logic [1:0][5:0]     set_errors;
  logic [1:0][31:0]    set_cycles;
  logic [1:0][15:0]    set_dropped;
  logic                last_beat_sent;
  logic                last_beat_set;
  logic                status_sent;
  logic                status_set;
  logic                out_valid;
  logic                out_ready;
  logic [13:0]         out_pixel;
  logic                out_set;
  logic                out_first;
  logic                out_eol;
  logic                out_eof;

  mce_ingress u_ingress (.*);
  mce_seq u_seq (.*);
  mce_egress u_egress (.*);

  // pass one is taken at random, pass two goes out as the output frame
  logic take_pass_one;

  assign in_ready = in_pass ? (~out_valid | out_ready) : take_pass_one;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (~out_valid | out_ready) begin
      out_valid <= in_valid & in_pass & in_ready;
      out_pixel <= in_pixel;
      out_set <= in_set;
      out_first <= in_first;
      out_eol <= in_x == 10'(cfg_set[in_set].width - 11'd1);
      out_eof <= in_last;
    end
  end

  // stimulus
  localparam int MAX_BEATS = 1 << 21;
  logic [67:0] beats [MAX_BEATS];
  int beat_count;
  int next_beat;
  int valid_percent;
  int ready_percent;
  int out_percent;
  int result_file;
  int reset_beat;
  int resume_beat;
  int reset_left;
  int cycle_file;
  int cycle;
  int idle_cycles;
  int output_beats;
  string beat_path;
  string result_path;

  initial begin
    power_reset = 1'b1;
    traffic_reset = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    take_pass_one = 1'b0;
    if (!$value$plusargs("beats=%s", beat_path)) $fatal(1, "no +beats");
    if (!$value$plusargs("result=%s", result_path)) $fatal(1, "no +result");
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 100;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("out=%d", out_percent)) out_percent = 100;
    if (!$value$plusargs("reset_beat=%d", reset_beat)) reset_beat = -1;
    if (!$value$plusargs("resume=%d", resume_beat)) resume_beat = 0;
    for (int i = 0; i < MAX_BEATS; i++) beats[i] = '1;
    $readmemh(beat_path, beats);
    beat_count = 0;
    while (beats[beat_count][67:64] != 4'hf) beat_count++;
    result_file = $fopen(reset_beat < 0 ? result_path : {result_path, ".before"}, "w");
    cycle_file = $fopen({result_path, ".cycles"}, "w");
    cycle = 0;
    next_beat = 0;
    idle_cycles = 0;
    output_beats = 0;
    repeat (6) @(negedge clk);
    power_reset = 1'b0;
  end

  // a synchronous reset acts at its first edge, so the ports are judged from the second
  logic reset_held = 1'b0;

  // a design that never settles fails instead of running on
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 60 * beat_count + 100000) $fatal(1, "system: no end after %0d cycles", cycle);
    reset_held <= rst;
  end

  always @(posedge clk) begin
    if (rst) begin
      // neither port may move during reset, and a beat is offered from the first cycle after it
      if (reset_held && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) $fatal(1, "port active in reset");
      s_axis_tvalid <= next_beat < beat_count;
      s_axis_tdata <= beats[next_beat][63:0];
      s_axis_tuser <= beats[next_beat][66:65];
      s_axis_tlast <= beats[next_beat][64];
      m_axis_tready <= 1'b1;
      if (traffic_reset) begin
        reset_left--;
        if (reset_left == 0) traffic_reset <= 1'b0;
      end
    end else if (next_beat == reset_beat) begin
      // reset in mid-traffic, and the stream goes on from another beat
      traffic_reset <= 1'b1;
      reset_left = 4;
      reset_beat = -1;
      next_beat = resume_beat;
      $fwrite(result_file, "F0000000000000000\n");
      $fclose(result_file);
      $fclose(cycle_file);
      result_file = $fopen(result_path, "w");
      cycle_file = $fopen({result_path, ".cycles"}, "w");
      $display("system: reset after %0d output beats", output_beats);
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        $fwrite(cycle_file, "I %0d\n", cycle);
        next_beat = next_beat + 1;
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        if (next_beat < beat_count && ($urandom % 100) < valid_percent) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= beats[next_beat][63:0];
          s_axis_tuser <= beats[next_beat][66:65];
          s_axis_tlast <= beats[next_beat][64];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
      take_pass_one <= ($urandom % 100) < ready_percent;
      m_axis_tready <= ($urandom % 100) < out_percent;

      if (m_axis_tvalid && m_axis_tready) begin
        $fwrite(result_file, "%1h%016h\n", {m_axis_tuser, m_axis_tlast}, m_axis_tdata);
        $fwrite(cycle_file, "O %0d\n", cycle);
        output_beats++;
      end

      if (next_beat >= beat_count && !in_valid && !out_valid && !m_axis_tvalid) idle_cycles++;
      else idle_cycles = 0;
      if (idle_cycles > 200) begin
        $fwrite(result_file, "F0000000000000000\n");
        $fclose(result_file);
        $fclose(cycle_file);
        $display("system: %0d beats in, %0d beats out, %0d cycles", beat_count, output_beats, cycle);
        $display("system: frame starts %0d after the load, %0d with it, %0d before it", starts_after, starts_with,
                 starts_before);
        $finish;
      end
    end
  end

  // how the frame starts met their loads
  int starts_after = 0;
  int starts_with = 0;
  int starts_before = 0;

  always @(posedge clk) begin
    if (!rst && frame_start) begin
      if (cfg_load && u_seq.load_set == frame_start_set) starts_with++;
      else if (u_seq.early) starts_before++;
      else starts_after++;
    end
  end

  // the skid registers must hold a beat until it is taken
  logic [63:0] held_data;
  logic [2:0]  held_control;
  logic        held;

  always @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else begin
      if (held && (!m_axis_tvalid || m_axis_tdata !== held_data || {m_axis_tuser, m_axis_tlast} !== held_control)) begin
        $fatal(1, "output beat changed while it was held");
      end
      held <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_control <= {m_axis_tuser, m_axis_tlast};
    end
  end

  // status beats follow each other on consecutive clocks when the port is free
  logic head_sent;

  always @(posedge clk) begin
    if (rst) begin
      head_sent <= 1'b0;
    end else begin
      if (out_percent == 100 && head_sent && !m_axis_tvalid) begin
        $fatal(1, "gap between the two status beats");
      end
      head_sent <= m_axis_tvalid && m_axis_tready && m_axis_tuser == 2'b10 && !m_axis_tlast;
    end
  end

endmodule
