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

  logic [2:0]            level_enable;
  logic [2:0]            level_clk;
  logic [2:0]            pipeline_enable;
  logic [2:0]            bank_read;
  logic [2:0][7:0]       bank_even_address;
  logic [2:0][7:0]       bank_odd_address;
  logic [2:0][127:0]     even_word;
  logic [2:0][127:0]     odd_word;
  logic [2:0][127:0]     map_even_word;
  logic [2:0][127:0]     map_odd_word;
  logic [2:0][7:0]       tile_width;
  logic [2:0][6:0]       tile_height;
  logic [2:0][6:0][9:0]  column_bound;
  logic [2:0][6:0][9:0]  row_bound;
  logic [2:0][22:0]      column_step;
  logic [2:0][22:0]      row_step;

  logic [2:0]            sweep_request;
  logic [2:0][2:0]       sweep_row;
  logic [2:0]            level_set;
  logic [2:0]            sweep_grant;
  logic [2:0]            sweep_done;
  logic [1:0]            sweep_read;
  logic [1:0]            sweep_write;
  logic [1:0][7:0]       sweep_address;
  logic [127:0]          sweep_write_word;

  // one gated clock per level for its count and blend pipelines
  assign level_enable = {3{rst}} | pipeline_enable;

  for (genvar level = 0; level < 3; level++) begin : g_gate
    mce_clock_gate u_level_gate (
      .clk         (clk),
      .enable      (level_enable[level]),
      .test_enable (scan_en),
      .gated_clk   (level_clk[level])
    );
  end

`ifdef MCE_MACRO_CLOCK_GATE
  // one gate per level below the level gate for the blend's data stages, on while the blend holds a request
  logic [2:0] blend_busy;
  logic [2:0] blend_clk;

  for (genvar level = 0; level < 3; level++) begin : g_blend_gate
    mce_clock_gate u_blend_gate (
      .clk         (level_clk[level]),
      .enable      (rst | blend_busy[level]),
      .test_enable (scan_en),
      .gated_clk   (blend_clk[level])
    );
  end

`endif
  mce_hist #(.LEVEL(0)) u_hist0 (
    .clk                 (clk),
    .pipeline_clk        (level_clk[0]),
    .rst                 (rst),
`ifdef MCE_MACRO_CLOCK_GATE
    .scan_en             (scan_en),
`endif
    .cfg_set             (cfg_set),
    .cnt_valid           (cnt_valid[0]),
    .cnt_ready           (cnt_ready[0]),
    .cnt_x               (cnt_x[0]),
    .cnt_y               (cnt_y[0]),
    .cnt_value           (cnt_value[0]),
    .cnt_set             (cnt_set[0]),
    .cnt_last            (cnt_last[0]),
    .map_ready           (map_ready[0]),
    .map_done            (map_done[0] & map_valid[0]),
    .map_read            (bank_read[0]),
    .map_even_address    (bank_even_address[0]),
    .map_odd_address     (bank_odd_address[0]),
    .pipeline_enable     (pipeline_enable[0]),
    .tile_width          (tile_width[0]),
    .tile_height         (tile_height[0]),
    .column_bound        (column_bound[0]),
    .row_bound           (row_bound[0]),
    .column_step         (column_step[0]),
    .row_step            (row_step[0]),
    .sweep_request       (sweep_request[0]),
    .sweep_row           (sweep_row[0]),
    .level_set           (level_set[0]),
    .sweep_grant         (sweep_grant[0]),
    .sweep_done          (sweep_done[0]),
    .sweep_read          (sweep_read),
    .sweep_address       (sweep_address),
    .sweep_write         (sweep_write),
    .sweep_write_word    (sweep_write_word),
    .even_word           (even_word[0]),
    .odd_word            (odd_word[0]),
    .map_even_word       (map_even_word[0]),
    .map_odd_word        (map_odd_word[0])
  );

  mce_hist #(.LEVEL(1)) u_hist1 (
    .clk                 (clk),
    .pipeline_clk        (level_clk[1]),
    .rst                 (rst),
`ifdef MCE_MACRO_CLOCK_GATE
    .scan_en             (scan_en),
`endif
    .cfg_set             (cfg_set),
    .cnt_valid           (cnt_valid[1]),
    .cnt_ready           (cnt_ready[1]),
    .cnt_x               (cnt_x[1]),
    .cnt_y               (cnt_y[1]),
    .cnt_value           (cnt_value[1]),
    .cnt_set             (cnt_set[1]),
    .cnt_last            (cnt_last[1]),
    .map_ready           (map_ready[1]),
    .map_done            (map_done[1] & map_valid[1]),
    .map_read            (bank_read[1]),
    .map_even_address    (bank_even_address[1]),
    .map_odd_address     (bank_odd_address[1]),
    .pipeline_enable     (pipeline_enable[1]),
    .tile_width          (tile_width[1]),
    .tile_height         (tile_height[1]),
    .column_bound        (column_bound[1]),
    .row_bound           (row_bound[1]),
    .column_step         (column_step[1]),
    .row_step            (row_step[1]),
    .sweep_request       (sweep_request[1]),
    .sweep_row           (sweep_row[1]),
    .level_set           (level_set[1]),
    .sweep_grant         (sweep_grant[1]),
    .sweep_done          (sweep_done[1]),
    .sweep_read          (sweep_read),
    .sweep_address       (sweep_address),
    .sweep_write         (sweep_write),
    .sweep_write_word    (sweep_write_word),
    .even_word           (even_word[1]),
    .odd_word            (odd_word[1]),
    .map_even_word       (map_even_word[1]),
    .map_odd_word        (map_odd_word[1])
  );

  mce_hist #(.LEVEL(2)) u_hist2 (
    .clk                 (clk),
    .pipeline_clk        (level_clk[2]),
    .rst                 (rst),
`ifdef MCE_MACRO_CLOCK_GATE
    .scan_en             (scan_en),
`endif
    .cfg_set             (cfg_set),
    .cnt_valid           (cnt_valid[2]),
    .cnt_ready           (cnt_ready[2]),
    .cnt_x               (cnt_x[2]),
    .cnt_y               (cnt_y[2]),
    .cnt_value           (cnt_value[2]),
    .cnt_set             (cnt_set[2]),
    .cnt_last            (cnt_last[2]),
    .map_ready           (map_ready[2]),
    .map_done            (map_done[2] & map_valid[2]),
    .map_read            (bank_read[2]),
    .map_even_address    (bank_even_address[2]),
    .map_odd_address     (bank_odd_address[2]),
    .pipeline_enable     (pipeline_enable[2]),
    .tile_width          (tile_width[2]),
    .tile_height         (tile_height[2]),
    .column_bound        (column_bound[2]),
    .row_bound           (row_bound[2]),
    .column_step         (column_step[2]),
    .row_step            (row_step[2]),
    .sweep_request       (sweep_request[2]),
    .sweep_row           (sweep_row[2]),
    .level_set           (level_set[2]),
    .sweep_grant         (sweep_grant[2]),
    .sweep_done          (sweep_done[2]),
    .sweep_read          (sweep_read),
    .sweep_address       (sweep_address),
    .sweep_write         (sweep_write),
    .sweep_write_word    (sweep_write_word),
    .even_word           (even_word[2]),
    .odd_word            (odd_word[2]),
    .map_even_word       (map_even_word[2]),
    .map_odd_word        (map_odd_word[2])
  );

  mce_sweep u_sweep (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg_set            (cfg_set),
    .sweep_request      (sweep_request),
    .request_row        (sweep_row),
    .level_set          (level_set),
    .sweep_grant        (sweep_grant),
    .sweep_done         (sweep_done),
    .bank_read          (sweep_read),
    .bank_write         (sweep_write),
    .bank_address       (sweep_address),
    .bank_write_word    (sweep_write_word),
    .bank_even_word     (even_word),
    .bank_odd_word      (odd_word)
  );

  mce_blend #(.LEVEL(0)) u_blend0 (
    .clk               (level_clk[0]),
`ifdef MCE_MACRO_CLOCK_GATE
    .data_clk          (blend_clk[0]),
    .busy              (blend_busy[0]),
`endif
    .rst               (rst),
    .cfg_set           (cfg_set),
    .map_valid         (map_valid[0]),
    .map_x             (map_x[0]),
    .map_y             (map_y[0]),
    .map_value         (map_value[0]),
    .map_set           (map_set[0]),
    .level_set         (level_set[0]),
    .tile_width        (tile_width[0]),
    .tile_height       (tile_height[0]),
    .column_bound      (column_bound[0]),
    .row_bound         (row_bound[0]),
    .column_step       (column_step[0]),
    .row_step          (row_step[0]),
    .bank_read         (bank_read[0]),
    .bank_even_address (bank_even_address[0]),
    .bank_odd_address  (bank_odd_address[0]),
    .bank_even_word    (map_even_word[0]),
    .bank_odd_word     (map_odd_word[0]),
    .map_out_valid     (map_out_valid[0]),
    .map_out_value     (map_out_value[0])
  );

  mce_blend #(.LEVEL(1)) u_blend1 (
    .clk               (level_clk[1]),
`ifdef MCE_MACRO_CLOCK_GATE
    .data_clk          (blend_clk[1]),
    .busy              (blend_busy[1]),
`endif
    .rst               (rst),
    .cfg_set           (cfg_set),
    .map_valid         (map_valid[1]),
    .map_x             (map_x[1]),
    .map_y             (map_y[1]),
    .map_value         (map_value[1]),
    .map_set           (map_set[1]),
    .level_set         (level_set[1]),
    .tile_width        (tile_width[1]),
    .tile_height       (tile_height[1]),
    .column_bound      (column_bound[1]),
    .row_bound         (row_bound[1]),
    .column_step       (column_step[1]),
    .row_step          (row_step[1]),
    .bank_read         (bank_read[1]),
    .bank_even_address (bank_even_address[1]),
    .bank_odd_address  (bank_odd_address[1]),
    .bank_even_word    (map_even_word[1]),
    .bank_odd_word     (map_odd_word[1]),
    .map_out_valid     (map_out_valid[1]),
    .map_out_value     (map_out_value[1])
  );

  mce_blend #(.LEVEL(2)) u_blend2 (
    .clk               (level_clk[2]),
`ifdef MCE_MACRO_CLOCK_GATE
    .data_clk          (blend_clk[2]),
    .busy              (blend_busy[2]),
`endif
    .rst               (rst),
    .cfg_set           (cfg_set),
    .map_valid         (map_valid[2]),
    .map_x             (map_x[2]),
    .map_y             (map_y[2]),
    .map_value         (map_value[2]),
    .map_set           (map_set[2]),
    .level_set         (level_set[2]),
    .tile_width        (tile_width[2]),
    .tile_height       (tile_height[2]),
    .column_bound      (column_bound[2]),
    .row_bound         (row_bound[2]),
    .column_step       (column_step[2]),
    .row_step          (row_step[2]),
    .bank_read         (bank_read[2]),
    .bank_even_address (bank_even_address[2]),
    .bank_odd_address  (bank_odd_address[2]),
    .bank_even_word    (map_even_word[2]),
    .bank_odd_word     (map_odd_word[2]),
    .map_out_valid     (map_out_valid[2]),
    .map_out_value     (map_out_value[2])
  );

endmodule
