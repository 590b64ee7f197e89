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

  logic        load_set;
  logic [1:0]  running;
  logic [1:0]  waiting;
  logic [1:0]  direct;
  logic        pending;
  logic        pending_set;
  logic [31:0] pending_cycles;
  logic        early;

  assign cfg_free = ~set_loaded[load_set];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_set <= 1'b0;
    end else if (cfg_load) begin
      load_set <= ~load_set;
    end
  end

  // early frame start
  // the first pass-one beat can be taken at the port while its packet still
  // waits for this set, so its count is kept aside until the packet is loaded
  assign early = frame_start & ~direct[frame_start_set] & ~(cfg_load & (load_set == frame_start_set));

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      pending_set <= 1'b0;
      pending_cycles <= '0;
    end else if (early) begin
      pending <= 1'b1;
      pending_set <= frame_start_set;
      pending_cycles <= 32'd1;
    end else if (cfg_load & (load_set == pending_set)) begin
      pending <= 1'b0;
    end else if (pending & (pending_cycles != 32'hffff_ffff)) begin
      pending_cycles <= pending_cycles + 32'd1;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic loading;
    logic started;
    logic carried;
    logic counting;

    assign loading = cfg_load & (load_set == 1'(s));
    assign started = frame_start & (frame_start_set == 1'(s));
    assign carried = pending & (pending_set == 1'(s));
    assign direct[s] = started & waiting[s];
    assign counting = running[s] | direct[s];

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
        waiting[s] <= 1'b0;
      end else if (loading) begin
        cfg_set[s] <= cfg_data;
        set_loaded[s] <= 1'b1;
        set_status_only[s] <= cfg_errors != 6'd0;
        set_errors[s] <= cfg_errors;
        set_dropped[s] <= cfg_dropped;
        if (cfg_errors != 6'd0) begin
          set_cycles[s] <= '0;
          running[s] <= 1'b0;
          waiting[s] <= 1'b0;
        end else if (started) begin
          set_cycles[s] <= 32'd1;
          running[s] <= 1'b1;
          waiting[s] <= 1'b0;
        end else if (carried) begin
          set_cycles[s] <= (pending_cycles == 32'hffff_ffff) ? pending_cycles : pending_cycles + 32'd1;
          running[s] <= 1'b1;
          waiting[s] <= 1'b0;
        end else begin
          set_cycles[s] <= '0;
          running[s] <= 1'b0;
          waiting[s] <= 1'b1;
        end
      end else begin
        if (status_sent & (status_set == 1'(s))) begin
          set_loaded[s] <= 1'b0;
        end
        // a frame abandoned before its first beat takes no later start
        if (frame_error & (frame_error_set == 1'(s))) begin
          set_errors[s] <= set_errors[s] | frame_error_flags;
          waiting[s] <= 1'b0;
        end
        if (direct[s]) begin
          waiting[s] <= 1'b0;
        end
        if (counting & (set_cycles[s] != 32'hffff_ffff)) begin
          set_cycles[s] <= set_cycles[s] + 32'd1;
        end
        running[s] <= counting & ~(last_beat_sent & (last_beat_set == 1'(s)));
      end
    end
  end

endmodule
