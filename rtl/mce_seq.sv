module mce_seq
  import mce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // from ingress
  output logic                 cfg_free,
  input  logic                 cfg_load,
  input  frame_cfg_t           cfg_data,
  input  logic [5:0]           cfg_errors,
  input  logic [15:0]          cfg_dropped,
  input  logic                 frame_start,
  input  logic                 frame_start_set,
  input  logic                 frame_error,
  input  logic                 frame_error_set,
  input  logic [5:0]           frame_error_flags,

  // configuration sets
  output frame_cfg_t [1:0]     cfg_set,
  output logic [1:0]           set_loaded,
  output logic [1:0]           set_status_only,
  output logic [1:0][5:0]      set_errors,
  output logic [1:0][31:0]     set_cycles,
  output logic [1:0][15:0]     set_dropped,

  // from egress
  input  logic                 last_beat_sent,
  input  logic                 last_beat_set,
  input  logic                 status_sent,
  input  logic                 status_set
);

  logic       load_set;
  logic [1:0] running;

  assign cfg_free = ~set_loaded[load_set];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_set <= 1'b0;
    end else if (cfg_load) begin
      load_set <= ~load_set;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic loading;
    logic started;
    logic counting;

    assign loading = cfg_load & (load_set == 1'(s));
    assign started = frame_start & (frame_start_set == 1'(s));
    assign counting = running[s] | started;

    // the cycle count covers the start and the last beat inclusive
    always_ff @(posedge clk) begin
      if (rst) begin
        cfg_set[s] <= '0;
        set_loaded[s] <= 1'b0;
        set_status_only[s] <= 1'b0;
        set_errors[s] <= '0;
        set_cycles[s] <= '0;
        set_dropped[s] <= '0;
        running[s] <= 1'b0;
      end else if (loading) begin
        cfg_set[s] <= cfg_data;
        set_loaded[s] <= 1'b1;
        set_status_only[s] <= cfg_errors != 6'd0;
        set_errors[s] <= cfg_errors;
        set_cycles[s] <= '0;
        set_dropped[s] <= cfg_dropped;
        running[s] <= 1'b0;
      end else begin
        if (status_sent & (status_set == 1'(s))) begin
          set_loaded[s] <= 1'b0;
        end
        if (frame_error & (frame_error_set == 1'(s))) begin
          set_errors[s] <= set_errors[s] | frame_error_flags;
        end
        if (counting & (set_cycles[s] != 32'hffff_ffff)) begin
          set_cycles[s] <= set_cycles[s] + 32'd1;
        end
        running[s] <= counting & ~(last_beat_sent & (last_beat_set == 1'(s)));
      end
    end
  end

endmodule
