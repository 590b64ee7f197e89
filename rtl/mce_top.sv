module mce_top
  import mce_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic rst;

  // configuration and status
  logic              cfg_free;
  logic              cfg_load;
  frame_cfg_t        cfg_data;
  logic [5:0]        cfg_errors;
  logic [15:0]       cfg_dropped;
  logic              frame_start;
  logic              frame_start_set;
  logic              frame_error;
  logic              frame_error_set;
  logic [5:0]        frame_error_flags;
  frame_cfg_t [1:0]  cfg_set;
  logic [1:0]        set_loaded;
  logic [1:0]        set_status_only;
  logic [1:0][5:0]   set_errors;
  logic [1:0][31:0]  set_cycles;
  logic [1:0][15:0]  set_dropped;
  logic              last_beat_sent;
  logic              last_beat_set;
  logic              status_sent;
  logic              status_set;

  // input pixels
  logic              in_valid;
  logic              in_ready;
  logic [13:0]       in_pixel;
  logic [9:0]        in_x;
  logic [9:0]        in_y;
  logic              in_pass;
  logic              in_set;
  logic              in_first;
  logic              in_last;

  // count and map ports
  logic [2:0]        cnt_valid;
  logic [2:0]        cnt_ready;
  logic [2:0][9:0]   cnt_x;
  logic [2:0][9:0]   cnt_y;
  logic [2:0][15:0]  cnt_value;
  logic [2:0]        cnt_set;
  logic [2:0]        cnt_last;
  logic [2:0]        map_ready;
  logic [2:0]        map_valid;
  logic [2:0][9:0]   map_x;
  logic [2:0][9:0]   map_y;
  logic [2:0][15:0]  map_value;
  logic [2:0]        map_set;
  logic [2:0]        map_done;
  logic [2:0]        map_out_valid;
  logic [2:0][15:0]  map_out_value;

  // pyramid to reconstruct
  logic              recon_start;
`ifdef MCE_CLAMP_FLAG
  logic [1:0]        out_clamp;
`endif
  logic              recon_set;
  logic              recon_busy;
  logic [15:0]       ring_fetched;
  logic              band_start;
  logic              band_push;
  logic [15:0]       band_value;
  logic              band_ready;
  logic              band_out_valid;
  logic [15:0]       band_out_value;
  logic              band_out_pop;
  logic              r1_push;
  logic [15:0]       r1_pixel;
  logic              r1_pop;
  logic              r1_ready;
  logic [2:0][15:0]  r1_taps;

  // output pixels
  logic              out_valid;
  logic              out_ready;
  logic [13:0]       out_pixel;
  logic              out_set;
  logic              out_first;
  logic              out_eol;
  logic              out_eof;

  mce_sync u_sync (
    .clk        (clk_core),
    .rst_n_async(rst_core_n),
    .rst_sync   (rst)
  );

  mce_ingress u_ingress (
    .clk              (clk_core),
    .rst              (rst),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .cfg_free         (cfg_free),
    .cfg_load         (cfg_load),
    .cfg_data         (cfg_data),
    .cfg_errors       (cfg_errors),
    .cfg_dropped      (cfg_dropped),
    .frame_start      (frame_start),
    .frame_start_set  (frame_start_set),
    .frame_error      (frame_error),
    .frame_error_set  (frame_error_set),
    .frame_error_flags(frame_error_flags),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_pixel         (in_pixel),
    .in_x             (in_x),
    .in_y             (in_y),
    .in_pass          (in_pass),
    .in_set           (in_set),
    .in_first         (in_first),
    .in_last          (in_last)
  );

  mce_seq u_seq (
    .clk              (clk_core),
    .rst              (rst),
    .cfg_free         (cfg_free),
    .cfg_load         (cfg_load),
    .cfg_data         (cfg_data),
    .cfg_errors       (cfg_errors),
    .cfg_dropped      (cfg_dropped),
    .frame_start      (frame_start),
    .frame_start_set  (frame_start_set),
    .frame_error      (frame_error),
    .frame_error_set  (frame_error_set),
    .frame_error_flags(frame_error_flags),
    .cfg_set          (cfg_set),
    .set_loaded       (set_loaded),
    .set_status_only  (set_status_only),
    .set_errors       (set_errors),
    .set_cycles       (set_cycles),
    .set_dropped      (set_dropped),
    .last_beat_sent   (last_beat_sent),
    .last_beat_set    (last_beat_set),
    .status_sent      (status_sent),
    .status_set       (status_set)
  );

  mce_pyramid u_pyramid (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .cfg_set     (cfg_set),
    .set_loaded  (set_loaded),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_pixel    (in_pixel),
    .in_x        (in_x),
    .in_y        (in_y),
    .in_pass     (in_pass),
    .in_set      (in_set),
    .in_first    (in_first),
    .in_last     (in_last),
    .cnt_valid   (cnt_valid),
    .cnt_ready   (cnt_ready),
    .cnt_x       (cnt_x),
    .cnt_y       (cnt_y),
    .cnt_value   (cnt_value),
    .cnt_set     (cnt_set),
    .cnt_last    (cnt_last),
    .map_ready   (map_ready),
    .map_valid   (map_valid),
    .map_x       (map_x),
    .map_y       (map_y),
    .map_value   (map_value),
    .map_set     (map_set),
    .map_done    (map_done),
    .recon_start (recon_start),
    .recon_set   (recon_set),
    .recon_busy  (recon_busy),
    .ring_fetched(ring_fetched),
    .band_start  (band_start),
    .band_push   (band_push),
    .band_value  (band_value),
    .band_ready  (band_ready),
    .band_out_valid(band_out_valid),
    .band_out_value(band_out_value),
    .band_out_pop(band_out_pop),
    .r1_push     (r1_push),
    .r1_pixel    (r1_pixel),
    .r1_pop      (r1_pop),
    .r1_ready    (r1_ready),
    .r1_taps     (r1_taps)
  );

  mce_banks u_banks (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg_set      (cfg_set),
    .cnt_valid    (cnt_valid),
    .cnt_ready    (cnt_ready),
    .cnt_x        (cnt_x),
    .cnt_y        (cnt_y),
    .cnt_value    (cnt_value),
    .cnt_set      (cnt_set),
    .cnt_last     (cnt_last),
    .map_ready    (map_ready),
    .map_valid    (map_valid),
    .map_x        (map_x),
    .map_y        (map_y),
    .map_value    (map_value),
    .map_set      (map_set),
    .map_done     (map_done),
    .map_out_valid(map_out_valid),
    .map_out_value(map_out_value)
  );

  mce_recon u_recon (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg_set      (cfg_set),
    .start        (recon_start),
    .start_set    (recon_set),
    .busy         (recon_busy),
    .ring_fetched (ring_fetched),
    .band_start   (band_start),
    .band_push    (band_push),
    .band_value   (band_value),
    .band_ready   (band_ready),
    .band_out_valid(band_out_valid),
    .band_out_value(band_out_value),
    .band_out_pop (band_out_pop),
    .map_out_valid(map_out_valid),
    .map_out_value(map_out_value),
    .r1_push      (r1_push),
    .r1_pixel     (r1_pixel),
    .r1_pop       (r1_pop),
    .r1_ready     (r1_ready),
    .r1_taps      (r1_taps),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_pixel    (out_pixel),
    .out_set      (out_set),
    .out_first    (out_first),
    .out_eol      (out_eol),
    .out_eof      (out_eof)
`ifdef MCE_CLAMP_FLAG
    ,
    .out_clamp    (out_clamp)
`endif
  );

  mce_egress u_egress (
    .clk            (clk_core),
    .rst            (rst),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_pixel      (out_pixel),
    .out_set        (out_set),
    .out_first      (out_first),
    .out_eol        (out_eol),
    .out_eof        (out_eof),
    .set_loaded     (set_loaded),
    .set_status_only(set_status_only),
    .cfg_set        (cfg_set),
    .set_errors     (set_errors),
    .set_cycles     (set_cycles),
    .set_dropped    (set_dropped),
`ifdef MCE_CLAMP_FLAG
    .set_clamp      (out_clamp),
`endif
    .last_beat_sent (last_beat_sent),
    .last_beat_set  (last_beat_set),
    .status_sent    (status_sent),
    .status_set     (status_set),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
