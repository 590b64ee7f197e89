module mce_pyramid
  import mce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  frame_cfg_t [1:0]     cfg_set,

  // input pixels
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [13:0]          in_pixel,
  input  logic [9:0]           in_x,
  input  logic [9:0]           in_y,
  input  logic                 in_pass,
  input  logic                 in_set,
  input  logic                 in_first,
  input  logic                 in_last,

  // count ports
  output logic [2:0]           cnt_valid,
  input  logic [2:0]           cnt_ready,
  output logic [2:0][9:0]      cnt_x,
  output logic [2:0][9:0]      cnt_y,
  output logic [2:0][15:0]     cnt_value,
  output logic [2:0]           cnt_set,
  output logic [2:0]           cnt_last,

  // map requests
  input  logic [2:0]           map_ready,
  output logic [2:0]           map_valid,
  output logic [2:0][9:0]      map_x,
  output logic [2:0][9:0]      map_y,
  output logic [2:0][15:0]     map_value,
  output logic [2:0]           map_set,
  output logic [2:0]           map_done,

  // reconstruct
  output logic                 recon_start,
  output logic                 recon_set,
  input  logic                 recon_busy,
  input  logic [15:0]          ring_fetched,
  input  logic                 r1_push,
  input  logic [15:0]          r1_pixel,
  input  logic                 r1_pop,
  output logic                 r1_ready,
  output logic [2:0][15:0]     r1_taps
);

  assign in_ready = 1'b0;
  assign cnt_valid = '0;
  assign cnt_x = '0;
  assign cnt_y = '0;
  assign cnt_value = '0;
  assign cnt_set = '0;
  assign cnt_last = '0;
  assign map_valid = '0;
  assign map_x = '0;
  assign map_y = '0;
  assign map_value = '0;
  assign map_set = '0;
  assign map_done = '0;
  assign recon_start = 1'b0;
  assign recon_set = 1'b0;
  assign r1_ready = 1'b0;
  assign r1_taps = '0;

endmodule
