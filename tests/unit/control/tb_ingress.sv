module tb_ingress;
  import mce_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic [63:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        cfg_free;
  logic        cfg_load;
  frame_cfg_t  cfg_data;
  logic [5:0]  cfg_errors;
  logic [15:0] cfg_dropped;
  logic        frame_start;
  logic        frame_start_set;
  logic        frame_error;
  logic        frame_error_set;
  logic [5:0]  frame_error_flags;
  logic        in_valid;
  logic        in_ready;
  logic [13:0] in_pixel;
  logic [9:0]  in_x;
  logic [9:0]  in_y;
  logic        in_pass;
  logic        in_set;
  logic        in_first;
  logic        in_last;

  mce_ingress dut (.*);

  // stimulus
  localparam int MAX_BEATS = 1 << 21;
  logic [67:0] beats [MAX_BEATS];
  int beat_count;
  int next_beat;
  int valid_percent;
  int ready_percent;
  int release_delay;
  int log_file;
  string beat_path;
  string log_path;

  // set release as the sequencer and egress would do it
  logic [1:0] set_busy;
  logic       load_pointer;
  int         release_timer [2];
  logic [1:0] release_armed;

  assign cfg_free = ~set_busy[load_pointer];

  initial begin
    s_axis_tvalid = 1'b0;
    in_ready = 1'b0;
    set_busy = '0;
    release_armed = '0;
    load_pointer = 1'b0;
    if (!$value$plusargs("beats=%s", beat_path)) $fatal(1, "no +beats");
    if (!$value$plusargs("log=%s", log_path)) $fatal(1, "no +log");
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 100;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("release=%d", release_delay)) release_delay = 50;
    for (int i = 0; i < MAX_BEATS; i++) beats[i] = '1;
    $readmemh(beat_path, beats);
    beat_count = 0;
    while (beats[beat_count][67:64] != 4'hf) beat_count++;
    log_file = $fopen(log_path, "w");
  end

  int cycle;
  int idle_cycles;

  // a design that never settles fails instead of running on
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 60 * beat_count + 100000) $fatal(1, "ingress bench: no end after %0d cycles", cycle);
  end

  initial begin
    cycle = 0;
    next_beat = 0;
    idle_cycles = 0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      s_axis_tvalid <= 1'b0;
      in_ready <= 1'b0;
      // nothing may be taken during reset
      if (cycle > 2 && s_axis_tready !== 1'b0) $fatal(1, "tready high in reset");
    end else begin
      if (s_axis_tvalid && s_axis_tready) next_beat = next_beat + 1;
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
      in_ready <= ($urandom % 100) < ready_percent;
      if (next_beat >= beat_count && !in_valid) idle_cycles++;
      else idle_cycles = 0;
      if (idle_cycles > 4 * release_delay + 100) begin
        $fclose(log_file);
        $display("ingress bench: %0d beats in %0d cycles", beat_count, cycle);
        $finish;
      end
    end
  end

  // event log
  always @(posedge clk) begin
    if (!rst) begin
      if (cfg_load) begin
        $fwrite(log_file, "L %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", load_pointer,
                cfg_data.width, cfg_data.height, cfg_data.tag,
                cfg_data.level[0].clip, cfg_data.level[0].shift, cfg_data.level[0].gain,
                cfg_data.level[1].clip, cfg_data.level[1].shift, cfg_data.level[1].gain,
                cfg_data.level[2].clip, cfg_data.level[2].shift, cfg_data.level[2].gain,
                cfg_errors, cfg_dropped);
      end
      if (frame_start) $fwrite(log_file, "S %0d\n", frame_start_set);
      if (frame_error) $fwrite(log_file, "E %0d %0d\n", frame_error_set, frame_error_flags);
      if (in_valid && in_ready) begin
        $fwrite(log_file, "P %0d %0d %0d %0d %0d %0d %0d\n", in_pixel, in_x, in_y, in_pass, in_set, in_first, in_last);
      end
    end
  end

  // set occupancy
  always @(posedge clk) begin
    if (!rst) begin
      if (cfg_load) begin
        if (!cfg_free) $fatal(1, "load into a busy set");
        set_busy[load_pointer] <= 1'b1;
        load_pointer <= ~load_pointer;
        if (cfg_errors != 0) begin
          release_armed[load_pointer] <= 1'b1;
          release_timer[load_pointer] <= release_delay;
        end
      end
      if (in_valid && in_ready && in_last && in_pass) begin
        release_armed[in_set] <= 1'b1;
        release_timer[in_set] <= release_delay;
      end
      for (int s = 0; s < 2; s++) begin
        if (release_armed[s] && !(cfg_load && load_pointer == 1'(s))) begin
          if (release_timer[s] == 0) begin
            set_busy[s] <= 1'b0;
            release_armed[s] <= 1'b0;
          end else begin
            release_timer[s] <= release_timer[s] - 1;
          end
        end
      end
    end
  end

endmodule
