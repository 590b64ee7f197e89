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
`ifdef MCE_CLAMP_FLAG
  input  logic [1:0]           set_clamp,
`endif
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

  typedef enum logic [2:0] {
    WAIT_SET,
    PIXELS,
    WAIT_LAST,
    STATUS_HEAD,
    STATUS_TAIL,
    WAIT_STATUS
  } state_t;

  state_t state;
  logic   serve_set;

`ifdef MCE_CLAMP_FLAG
  // clamp flag of each set (release 1.2): cleared while the set is free, so by the
  // reset and before the set's next frame, and set by a clamped pixel of the set's frame
  logic [1:0] set_clamped;

  always_ff @(posedge clk) begin
    set_clamped <= set_loaded & (set_clamped | set_clamp);
  end
`endif

  // pixel packing
  logic [2:0][13:0] lane_pixel;
  logic [1:0]       lane;
  logic             beat_first;

  // beat offered to the skid buffer
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [1:0]  beat_user;
  logic        beat_last;
  logic        beat_eof;
  logic        beat_end;
  logic        skid_valid;
  logic        push;

  always_comb begin
    beat_valid = 1'b0;
    beat_data = {2'b00, out_pixel, 2'b00, lane_pixel[2], 2'b00, lane_pixel[1], 2'b00, lane_pixel[0]};
    beat_user = {1'b0, beat_first};
    beat_last = out_eol;
    beat_eof = out_eof;
    beat_end = 1'b0;

    case (state)
      PIXELS: begin
        beat_valid = out_valid & (lane == 2'd3);
      end

      STATUS_HEAD: begin
        beat_valid = 1'b1;
`ifdef MCE_CLAMP_FLAG
        beat_data = {23'd0, set_clamped[serve_set], 8'(SWEEP_LANES), 10'd0, set_errors[serve_set], cfg_set[serve_set].tag};
`else
        beat_data = {24'd0, 8'(SWEEP_LANES), 10'd0, set_errors[serve_set], cfg_set[serve_set].tag};
`endif
        beat_user = 2'b10;
        beat_last = 1'b0;
        beat_eof = 1'b0;
      end

      STATUS_TAIL: begin
        beat_valid = 1'b1;
        beat_data = {16'd0, set_dropped[serve_set], set_cycles[serve_set]};
        beat_user = 2'b10;
        beat_last = 1'b1;
        beat_eof = 1'b0;
        beat_end = 1'b1;
      end

      default: begin
      end
    endcase
  end

  assign push = beat_valid & ~skid_valid;
  assign out_ready = (state == PIXELS) & ((lane != 2'd3) | ~skid_valid);

  always_ff @(posedge clk) begin
    if (out_valid & out_ready & (lane != 2'd3)) begin
      lane_pixel[lane] <= out_pixel;
      if (lane == 2'd0) begin
        beat_first <= out_first;
      end
    end
  end

  // the status packet waits until the frame's last beat has left, so the cycle
  // count is final, and the set is left only after its status packet has left,
  // so the sequencer has released it before its turn comes again
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_SET;
      serve_set <= 1'b0;
      lane <= '0;
    end else begin
      if (out_valid & out_ready) begin
        lane <= lane + 2'd1;
      end

      case (state)
        WAIT_SET: begin
          if (set_loaded[serve_set]) begin
            state <= set_status_only[serve_set] ? STATUS_HEAD : PIXELS;
          end
        end

        PIXELS: begin
          if (push & out_eof) begin
            state <= WAIT_LAST;
          end
        end

        WAIT_LAST: begin
          if (last_beat_sent) begin
            state <= STATUS_HEAD;
          end
        end

        STATUS_HEAD: begin
          if (push) begin
            state <= STATUS_TAIL;
          end
        end

        STATUS_TAIL: begin
          if (push) begin
            state <= WAIT_STATUS;
          end
        end

        WAIT_STATUS: begin
          if (status_sent) begin
            serve_set <= ~serve_set;
            state <= WAIT_SET;
          end
        end

        default: begin
          state <= WAIT_SET;
        end
      endcase
    end
  end

  assign last_beat_set = serve_set;
  assign status_set = serve_set;

  // output skid buffer
  logic [63:0] skid_data;
  logic [1:0]  skid_user;
  logic        skid_last;
  logic        skid_eof;
  logic        skid_end;
  logic        port_eof;
  logic        port_end;
  logic        port_load;
  logic        valid_q;

  // the valid register is cleared by rst, which the synchronizer asserts one
  // edge before the register can take it, so the port is also gated with rst:
  // no beat is sent from the first edge at which rst holds
  assign m_axis_tvalid = valid_q & ~rst;

  assign port_load = ~valid_q | m_axis_tready;

  always_ff @(posedge clk) begin
    if (port_load) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
      end else if (push) begin
        m_axis_tdata <= beat_data;
      end
    end else if (push) begin
      skid_data <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
      port_eof <= 1'b0;
      port_end <= 1'b0;
      skid_valid <= 1'b0;
      skid_user <= '0;
      skid_last <= 1'b0;
      skid_eof <= 1'b0;
      skid_end <= 1'b0;
      last_beat_sent <= 1'b0;
      status_sent <= 1'b0;
    end else begin
      if (port_load) begin
        valid_q <= skid_valid | push;
        skid_valid <= 1'b0;
        if (skid_valid) begin
          m_axis_tuser <= skid_user;
          m_axis_tlast <= skid_last;
          port_eof <= skid_eof;
          port_end <= skid_end;
        end else if (push) begin
          m_axis_tuser <= beat_user;
          m_axis_tlast <= beat_last;
          port_eof <= beat_eof;
          port_end <= beat_end;
        end
      end else if (push) begin
        skid_valid <= 1'b1;
        skid_user <= beat_user;
        skid_last <= beat_last;
        skid_eof <= beat_eof;
        skid_end <= beat_end;
      end
      last_beat_sent <= valid_q & m_axis_tready & port_eof;
      status_sent <= valid_q & m_axis_tready & port_end;
    end
  end

endmodule
