module mce_banks
  import mce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  frame_cfg_t [1:0]     cfg_set,

  // count ports, one per level
  input  logic [2:0]           cnt_valid,
  output logic [2:0]           cnt_ready,
  input  logic [2:0][9:0]      cnt_x,
  input  logic [2:0][9:0]      cnt_y,
  input  logic [2:0][15:0]     cnt_value,
  input  logic [2:0]           cnt_set,
  input  logic [2:0]           cnt_last,

  // map ports, one per level
  output logic [2:0]           map_ready,
  input  logic [2:0]           map_valid,
  input  logic [2:0][9:0]      map_x,
  input  logic [2:0][9:0]      map_y,
  input  logic [2:0][15:0]     map_value,
  input  logic [2:0]           map_set,
  input  logic [2:0]           map_done,
  output logic [2:0]           map_out_valid,
  output logic [2:0][15:0]     map_out_value
);

endmodule
