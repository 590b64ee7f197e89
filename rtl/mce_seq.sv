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

endmodule
