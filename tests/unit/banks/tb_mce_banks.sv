module tb_mce_banks;
  import mce_pkg::*;

  localparam int DEPTH = 1 << 21;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  frame_cfg_t [1:0]      cfg_set;
  logic [2:0]            cnt_valid;
  logic [2:0]            cnt_ready;
  logic [2:0][9:0]       cnt_x;
  logic [2:0][9:0]       cnt_y;
  logic [2:0][15:0]      cnt_value;
  logic [2:0]            cnt_set;
  logic [2:0]            cnt_last;
  logic [2:0]            map_ready;
  logic [2:0]            map_valid;
  logic [2:0][9:0]       map_x;
  logic [2:0][9:0]       map_y;
  logic [2:0][15:0]      map_value;
  logic [2:0]            map_set;
  logic [2:0]            map_done;
  logic [2:0]            map_out_valid;
  logic [2:0][15:0]      map_out_value;

  mce_banks dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .cfg_set       (cfg_set),
    .cnt_valid     (cnt_valid),
    .cnt_ready     (cnt_ready),
    .cnt_x         (cnt_x),
    .cnt_y         (cnt_y),
    .cnt_value     (cnt_value),
    .cnt_set       (cnt_set),
    .cnt_last      (cnt_last),
    .map_ready     (map_ready),
    .map_valid     (map_valid),
    .map_x         (map_x),
    .map_y         (map_y),
    .map_value     (map_value),
    .map_set       (map_set),
    .map_done      (map_done),
    .map_out_valid (map_out_valid),
    .map_out_value (map_out_value)
  );

  logic [102:0] frames [64];
  logic [39:0]  count0 [DEPTH];
  logic [39:0]  count1 [DEPTH];
  logic [39:0]  count2 [DEPTH];
  logic [55:0]  map0 [DEPTH];
  logic [55:0]  map1 [DEPTH];
  logic [55:0]  map2 [DEPTH];

  int frame_total;
  int gap_percent;
  int reset_at;
  int reset_hold;
  int cycle;
  int passed;
  int failed;
  int released;
  int sweep_cycles;
  int map_wait_cycles;
  int blocked_cycles [3];

  typedef enum int {WAIT_RELEASE, COUNTING, WAIT_MAPS, MAPPING, FINISHED} step_t;

  step_t       step [3];
  int          frame [3];
  int          count_index [3];
  int          map_index [3];
  logic        count_fire [3];
  int          count_end_cycle [3];
  int          due_cycle [3][64];
  logic [15:0] due_value [3][64];
  logic [15:0] due_request [3][64];
  logic        due_last [3][64];
  int          done_frames [3];
  int          due_head [3];
  int          due_tail [3];

  function automatic logic [39:0] count_entry(int level, int index);
    case (level)
      0: return count0[index];
      1: return count1[index];
      default: return count2[index];
    endcase
  endfunction

  function automatic logic [55:0] map_entry(int level, int index);
    case (level)
      0: return map0[index];
      1: return map1[index];
      default: return map2[index];
    endcase
  endfunction

  task automatic fail(string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("cases=%s", directory)) begin
      $fatal(1, "no +cases directory");
    end
    if (!$value$plusargs("frames=%d", frame_total)) begin
      $fatal(1, "no +frames count");
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    $readmemh({directory, "/frames.hex"}, frames);
    $readmemh({directory, "/count0.hex"}, count0);
    $readmemh({directory, "/count1.hex"}, count1);
    $readmemh({directory, "/count2.hex"}, count2);
    $readmemh({directory, "/map0.hex"}, map0);
    $readmemh({directory, "/map1.hex"}, map1);
    $readmemh({directory, "/map2.hex"}, map2);
  end

  initial begin
    cycle = 0;
    passed = 0;
    failed = 0;
    released = 0;
    sweep_cycles = 0;
    map_wait_cycles = 0;
    blocked_cycles = '{0, 0, 0};
    cfg_set = '0;
    cnt_valid = '0;
    cnt_x = '0;
    cnt_y = '0;
    cnt_value = '0;
    cnt_set = '0;
    cnt_last = '0;
    map_valid = '0;
    map_x = '0;
    map_y = '0;
    map_value = '0;
    map_set = '0;
    map_done = '0;
    restart();
    repeat (5) @(negedge clk);
    rst = 1'b0;
  end

  // every frame starts again from the first after a reset
  task automatic restart();
    released = 0;
    cnt_valid = '0;
    map_valid = '0;
    map_done = '0;
    for (int level = 0; level < 3; level++) begin
      step[level] = WAIT_RELEASE;
      frame[level] = 0;
      count_index[level] = 0;
      map_index[level] = 0;
      count_fire[level] = 1'b0;
      due_head[level] = 0;
      done_frames[level] = 0;
      due_tail[level] = 0;
    end
  endtask

  // a reset in mid-traffic: nothing is accepted or answered while it lasts
  always @(negedge clk) begin
    if (reset_at != 0 && cycle == reset_at && !rst) begin
      $display("reset at cycle %0d", cycle);
      rst = 1'b1;
      reset_hold = 4;
      restart();
    end else if (rst && reset_hold > 0) begin
      if (cnt_ready != '0 || map_ready != '0) begin
        fail("ready during reset");
      end
      reset_hold--;
      if (reset_hold == 0) begin
        rst = 1'b0;
        reset_at = 0;
      end
    end
  end

  // drive and check on the falling edge, so every registered output is settled
  logic [39:0] count_word;
  logic [55:0] map_word;
  logic        ready_to_release;
  int          due;
  logic [15:0] value;
  logic [15:0] request;

  always @(negedge clk) begin
    if (!rst) begin
      cycle <= cycle + 1;
      blocked_cycles[0] += int'(dut.u_hist0.blocked);
      blocked_cycles[1] += int'(dut.u_hist1.blocked);
      blocked_cycles[2] += int'(dut.u_hist2.blocked);

      // a frame's configuration set is loaded once the frame two before it is done
      if (released < frame_total) begin
        ready_to_release = 1'b1;
        for (int level = 0; level < 3; level++) begin
          if (done_frames[level] < released - 1) begin
            ready_to_release = 1'b0;
          end
        end
        if (ready_to_release) begin
          cfg_set[released % 2] = frames[released];
          released <= released + 1;
        end
      end

      for (int level = 0; level < 3; level++) begin

        // responses
        if (map_out_valid[level]) begin
          if (due_head[level] == due_tail[level]) begin
            fail($sformatf("level %0d: response with no request", level));
          end else begin
            due = due_cycle[level][due_head[level] % 64];
            value = due_value[level][due_head[level] % 64];
            request = due_request[level][due_head[level] % 64];
            if (due_last[level][due_head[level] % 64]) begin
              done_frames[level]++;
            end
            due_head[level]++;
            if (due != cycle) begin
              fail($sformatf("level %0d: response at cycle %0d, due at %0d", level, cycle, due));
            end else if (map_out_value[level] !== value) begin
              fail($sformatf("level %0d frame %0d: value %0d for band %0d, model %0d", level, frame[level],
                             $signed(map_out_value[level]), $signed(request), $signed(value)));
            end else begin
              passed++;
            end
          end
        end else if (due_head[level] != due_tail[level] && due_cycle[level][due_head[level] % 64] <= cycle) begin
          fail($sformatf("level %0d: response due at cycle %0d missing", level, due_cycle[level][due_head[level] % 64]));
          due_head[level]++;
        end

        // count port
        if (count_fire[level]) begin
          count_word = count_entry(level, count_index[level]);
          count_index[level]++;
          if (count_word[36]) begin
            step[level] = WAIT_MAPS;
            count_end_cycle[level] = cycle;
          end
        end
        cnt_valid[level] = 1'b0;
        count_fire[level] = 1'b0;
        if (step[level] == WAIT_RELEASE && frame[level] < frame_total && released > frame[level]) begin
          step[level] = COUNTING;
        end
        if (step[level] == COUNTING) begin
          if (map_ready[level]) begin
            fail($sformatf("level %0d: map_ready while counting", level));
          end
          if ($urandom_range(99) >= gap_percent) begin
            count_word = count_entry(level, count_index[level]);
            cnt_valid[level] = 1'b1;
            cnt_last[level] = count_word[36];
            cnt_x[level] = count_word[35:26];
            cnt_y[level] = count_word[25:16];
            cnt_value[level] = count_word[15:0];
            cnt_set[level] = frame[level][0];
            count_fire[level] = cnt_ready[level];
          end
        end

        // map port
        map_valid[level] = 1'b0;
        map_done[level] = 1'b0;
        if (step[level] == WAIT_MAPS && map_ready[level]) begin
          if (level == 0) begin
            sweep_cycles = cycle - count_end_cycle[level];
          end
          step[level] = MAPPING;
        end
        if (step[level] == MAPPING) begin
          if (!map_ready[level]) begin
            fail($sformatf("level %0d: map_ready dropped while mapping", level));
          end
          if ($urandom_range(99) >= gap_percent) begin
            map_word = map_entry(level, map_index[level]);
            map_index[level]++;
            map_valid[level] = 1'b1;
            map_done[level] = map_word[52];
            map_x[level] = map_word[51:42];
            map_y[level] = map_word[41:32];
            map_value[level] = map_word[31:16];
            map_set[level] = frame[level][0];
            due_cycle[level][due_tail[level] % 64] = cycle + BLEND_LATENCY;
            due_value[level][due_tail[level] % 64] = map_word[15:0];
            due_request[level][due_tail[level] % 64] = map_word[31:16];
            due_last[level][due_tail[level] % 64] = map_word[52];
            due_tail[level]++;
            if (map_word[52]) begin
              frame[level]++;
              step[level] = (frame[level] < frame_total) ? WAIT_RELEASE : FINISHED;
            end
          end
        end
      end

      if (step[0] == FINISHED && step[1] == FINISHED && step[2] == FINISHED
          && due_head[0] == due_tail[0] && due_head[1] == due_tail[1] && due_head[2] == due_tail[2]) begin
        $display("FIGURE last_level0_count_to_map_cycles %0d", sweep_cycles);
        $display("FIGURE sweep_lanes %0d", SWEEP_LANES);
        $display("count updates held for a sweep: %0d %0d %0d clocks", blocked_cycles[0], blocked_cycles[1], blocked_cycles[2]);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
          $fatal(1, "bank unit test failed");
        end
        $finish;
      end
      if (cycle > 50_000_000) begin
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "timeout: steps %0d %0d %0d", step[0], step[1], step[2]);
      end
    end
  end

endmodule
