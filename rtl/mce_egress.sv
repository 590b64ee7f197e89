module mce_egress
  import mce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // output pixels
  input  logic                 out_valid,
  output logic                 out_ready,
  input  logic [13:0]          out_pixel,
  input  logic                 out_set,
  input  logic                 out_first,
  input  logic                 out_eol,
  input  logic                 out_eof,

  // status of each set
  input  logic [1:0]           set_loaded,
  input  logic [1:0]           set_status_only,
  input  frame_cfg_t [1:0]     cfg_set,
  input  logic [1:0][5:0]      set_errors,
  input  logic [1:0][31:0]     set_cycles,
  input  logic [1:0][15:0]     set_dropped,
  output logic                 last_beat_sent,
  output logic                 last_beat_set,
  output logic                 status_sent,
  output logic                 status_set,

  // output stream
  output logic [63:0]          m_axis_tdata,
  output logic [1:0]           m_axis_tuser,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready
);

endmodule
