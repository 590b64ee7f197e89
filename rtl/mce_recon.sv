module mce_recon
  import mce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  frame_cfg_t [1:0]     cfg_set,

  // frame from the pyramid
  input  logic                 start,
  input  logic                 start_set,
  output logic                 busy,
  output logic [15:0]          ring_fetched,

  // map responses
  input  logic [2:0]           map_out_valid,
  input  logic [2:0][15:0]     map_out_value,

  // R1 lines
  output logic                 r1_push,
  output logic [15:0]          r1_pixel,
  output logic                 r1_pop,
  input  logic                 r1_ready,
  input  logic [2:0][15:0]     r1_taps,

  // output pixels
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [13:0]          out_pixel,
  output logic                 out_set,
  output logic                 out_first,
  output logic                 out_eol,
  output logic                 out_eof
);

  assign busy = 1'b0;
  assign ring_fetched = '0;
  assign r1_push = 1'b0;
  assign r1_pixel = '0;
  assign r1_pop = 1'b0;
  assign out_valid = 1'b0;
  assign out_pixel = '0;
  assign out_set = 1'b0;
  assign out_first = 1'b0;
  assign out_eol = 1'b0;
  assign out_eof = 1'b0;

endmodule
