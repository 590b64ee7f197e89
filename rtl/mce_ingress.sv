module mce_ingress
  import mce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // input stream
  input  logic [63:0]          s_axis_tdata,
  input  logic [1:0]           s_axis_tuser,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,

  // configuration packets, one set per packet in alternation
  input  logic                 cfg_free,
  output logic                 cfg_load,
  output frame_cfg_t           cfg_data,
  output logic [5:0]           cfg_errors,
  output logic [15:0]          cfg_dropped,

  // frame events
  output logic                 frame_start,
  output logic                 frame_start_set,
  output logic                 frame_error,
  output logic                 frame_error_set,
  output logic [5:0]           frame_error_flags,

  // pixel stream
  output logic                 in_valid,
  input  logic                 in_ready,
  output logic [13:0]          in_pixel,
  output logic [9:0]           in_x,
  output logic [9:0]           in_y,
  output logic                 in_pass,
  output logic                 in_set,
  output logic                 in_first,
  output logic                 in_last
);

endmodule
