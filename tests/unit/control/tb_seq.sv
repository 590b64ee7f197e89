/* verilator lint_off WIDTHEXPAND */
module tb_seq;
  import mce_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic               cfg_free;
  logic               cfg_load = 1'b0;
  frame_cfg_t         cfg_data;
  logic [5:0]         cfg_errors;
  logic [15:0]        cfg_dropped;
  logic               frame_start = 1'b0;
  logic               frame_start_set;
  logic               frame_error = 1'b0;
  logic               frame_error_set;
  logic [5:0]         frame_error_flags;
  frame_cfg_t [1:0]   cfg_set;
  logic [1:0]         set_loaded;
  logic [1:0]         set_status_only;
  logic [1:0][5:0]    set_errors;
  logic [1:0][31:0]   set_cycles;
  logic [1:0][15:0]   set_dropped;
  logic               last_beat_sent = 1'b0;
  logic               last_beat_set;
  logic               status_sent = 1'b0;
  logic               status_set;

  mce_seq dut (.*);

  int failures = 0;
  int checks = 0;

  task automatic expect_equal(string what, longint seen, longint want);
    checks++;
    if (seen != want) begin
      $display("FAIL %s: seen %0d, expected %0d", what, seen, want);
      failures++;
    end
  endtask

  task automatic load(frame_cfg_t data, logic [5:0] errors, logic [15:0] dropped);
    @(negedge clk);
    cfg_load = 1'b1;
    cfg_data = data;
    cfg_errors = errors;
    cfg_dropped = dropped;
    @(negedge clk);
    cfg_load = 1'b0;
    cfg_data = 'x;
    cfg_errors = 'x;
    cfg_dropped = 'x;
  endtask

  task automatic pulse_start(logic set);
    @(negedge clk);
    frame_start = 1'b1;
    frame_start_set = set;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  task automatic pulse_error(logic set, logic [5:0] flags);
    @(negedge clk);
    frame_error = 1'b1;
    frame_error_set = set;
    frame_error_flags = flags;
    @(negedge clk);
    frame_error = 1'b0;
  endtask

  task automatic pulse_last(logic set);
    @(negedge clk);
    last_beat_sent = 1'b1;
    last_beat_set = set;
    @(negedge clk);
    last_beat_sent = 1'b0;
  endtask

  task automatic pulse_status(logic set);
    @(negedge clk);
    status_sent = 1'b1;
    status_set = set;
    @(negedge clk);
    status_sent = 1'b0;
  endtask

  // posedge count, to time the pulses
  longint edges = 0;
  longint start_edge;

  always @(posedge clk) edges <= edges + 1;

  // a pulse set at a falling edge is seen at the next rising edge
  task automatic mark_start();
    start_edge = edges + 1;
  endtask

  function automatic longint since_start();
    return edges - start_edge + 1;
  endfunction

  frame_cfg_t first;
  frame_cfg_t second;
  frame_cfg_t third;

  initial begin
    first = {11'd128, 10'd64, 16'h1111, 22'h3a5a5a, 22'h155555, 22'h2aaaaa};
    second = {11'd1024, 10'd768, 16'h2222, 22'h012345, 22'h0abcde, 22'h3fffff};
    third = {11'd256, 10'd96, 16'h3333, 22'h000001, 22'h000002, 22'h000003};
    repeat (3) @(negedge clk);

    // nothing is loaded during and after reset
    expect_equal("free in reset", cfg_free, 1);
    expect_equal("loaded in reset", set_loaded, 0);
    rst = 1'b0;
    @(negedge clk);

    // strict alternation, set 0 first
    load(first, 6'd0, 16'd7);
    expect_equal("set 0 loaded", set_loaded, 2'b01);
    expect_equal("set 0 data", cfg_set[0] == first, 1);
    expect_equal("set 0 dropped", set_dropped[0], 7);
    expect_equal("set 0 plain", set_status_only[0], 0);
    expect_equal("free for set 1", cfg_free, 1);
    load(third, 6'b000001, 16'd0);
    expect_equal("both loaded", set_loaded, 2'b11);
    expect_equal("set 1 status only", set_status_only[1], 1);
    expect_equal("set 1 errors", set_errors[1], 1);
    expect_equal("next set busy", cfg_free, 0);

    // frame cycles count from the start to the last beat, both included
    pulse_start(1'b0);
    repeat (97) @(negedge clk);
    pulse_error(1'b0, 6'b000100);
    pulse_error(1'b0, 6'b010000);
    expect_equal("errors gathered", set_errors[0], 6'b010100);
    expect_equal("other set untouched", set_errors[1], 1);
    pulse_last(1'b0);
    expect_equal("frame cycles", set_cycles[0], 104);
    repeat (5) @(negedge clk);
    expect_equal("cycles held", set_cycles[0], 104);
    expect_equal("data held", cfg_set[0] == first, 1);

    // a status packet frees its set, and loading goes on in alternation
    pulse_status(1'b0);
    expect_equal("set 0 freed", set_loaded, 2'b10);
    expect_equal("free for set 0", cfg_free, 1);
    load(second, 6'd0, 16'hffff);
    expect_equal("set 0 reloaded", cfg_set[0] == second, 1);
    expect_equal("set 0 cycles cleared", set_cycles[0], 0);
    expect_equal("set 0 errors cleared", set_errors[0], 0);
    expect_equal("set 0 dropped", set_dropped[0], 16'hffff);
    expect_equal("set 1 next but busy", cfg_free, 0);
    pulse_status(1'b1);
    expect_equal("free for set 1 again", cfg_free, 1);

    // the cycle count saturates
    pulse_start(1'b0);
    @(negedge clk);
    dut.set_cycles[0] = 32'hffff_fffc;
    repeat (10) @(negedge clk);
    expect_equal("saturated", set_cycles[0], 32'hffff_ffff);
    pulse_last(1'b0);
    expect_equal("saturated after the last beat", set_cycles[0], 32'hffff_ffff);

    // a start taken before its packet is loaded counts from the start
    pulse_status(1'b0);
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    mark_start();
    pulse_start(1'b0);
    repeat (20) @(negedge clk);
    load(first, 6'd0, 16'd0);
    repeat (10) @(negedge clk);
    last_beat_sent = 1'b1;
    last_beat_set = 1'b0;
    @(negedge clk);
    last_beat_sent = 1'b0;
    expect_equal("start before the load", set_cycles[0], since_start() - 1);

    // a start in the cycle of the load
    @(negedge clk);
    cfg_load = 1'b1;
    cfg_data = second;
    cfg_errors = '0;
    cfg_dropped = '0;
    frame_start = 1'b1;
    frame_start_set = 1'b1;
    mark_start();
    @(negedge clk);
    cfg_load = 1'b0;
    frame_start = 1'b0;
    repeat (7) @(negedge clk);
    pulse_last(1'b1);
    expect_equal("start with the load", set_cycles[1], since_start());

    // set 0 still holds its frame when the start of its next packet comes
    pulse_status(1'b0);
    pulse_status(1'b1);
    load(first, 6'd0, 16'd0);
    load(third, 6'd0, 16'd0);
    pulse_start(1'b0);
    repeat (4) @(negedge clk);
    pulse_last(1'b0);
    expect_equal("old frame", set_cycles[0], 7);
    mark_start();
    pulse_start(1'b0);
    repeat (30) @(negedge clk);
    expect_equal("old frame kept", set_cycles[0], 7);
    pulse_status(1'b0);
    load(second, 6'd0, 16'd0);
    repeat (3) @(negedge clk);
    pulse_last(1'b0);
    expect_equal("start carried to the next packet", set_cycles[0], since_start() - 1);

    // a frame abandoned before its first beat leaves the next start to the next packet
    pulse_start(1'b1);
    pulse_last(1'b1);
    pulse_status(1'b0);
    pulse_status(1'b1);
    load(first, 6'd0, 16'd0);
    expect_equal("loaded into set 1", set_loaded, 2'b10);
    pulse_error(1'b1, 6'b010000);
    mark_start();
    pulse_start(1'b1);
    pulse_last(1'b1);
    expect_equal("abandoned frame has no start", set_cycles[1], 0);
    load(third, 6'b000001, 16'd0);
    pulse_status(1'b1);
    load(second, 6'd0, 16'd0);
    pulse_last(1'b1);
    expect_equal("start after an abandoned frame", set_cycles[1], since_start() - 1);

    // reset drops both sets
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    expect_equal("loaded after reset", set_loaded, 0);
    expect_equal("cycles after reset", set_cycles[0], 0);

    $display("sequencer: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "sequencer test failed");
    $finish;
  end

endmodule
