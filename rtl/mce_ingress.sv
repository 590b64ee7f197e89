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

  typedef enum logic [2:0] {
    IDLE,
    CONFIG,
    LOAD,
    FRAME,
    FILL
  } state_t;

  localparam int SKID_DEPTH = 4;

  // port registers
  // bits 63:62 carry neither a pixel nor a configuration field, so they are not kept
  logic [61:0] edge_data;
  logic [1:0]  edge_user;
  logic        edge_last;
  logic        edge_valid;
  logic        edge_ready;
  logic        edge_beat;
  logic        ready_q;

  // the ready register is cleared by rst, which the synchronizer asserts one
  // edge before the register can take it, so the port is also gated with rst:
  // no beat is taken from the first edge at which rst holds
  assign s_axis_tready = ready_q & ~rst;

  always_ff @(posedge clk) begin
    edge_data <= s_axis_tdata[61:0];
    edge_user <= s_axis_tuser;
    edge_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid <= 1'b0;
      edge_ready <= 1'b0;
    end else begin
      edge_valid <= s_axis_tvalid;
      edge_ready <= ready_q;
    end
  end

  assign edge_beat = edge_valid & edge_ready;

  // frame start at the port
  // the frame cycles run from the port transfer of the first pass-one beat, which
  // can wait in the skid buffer for a long time, so the packet framing is also
  // followed here, ahead of the buffer
  logic [15:0] edge_width;
  logic [15:0] edge_height;
  logic        edge_size_ok;
  logic        edge_config;
  logic        edge_in_config;
  logic [1:0]  edge_config_index;
  logic        edge_config_good;
  logic        edge_after_config;
  logic        edge_next_set;

  assign edge_width = edge_data[15:0];
  assign edge_height = edge_data[31:16];
  assign edge_size_ok = (edge_width[4:0] == 5'd0) & (edge_width >= 16'd128) & (edge_width <= 16'd1024)
                      & (edge_height[4:0] == 5'd0) & (edge_height >= 16'd64) & (edge_height <= 16'd768);
  assign edge_config = edge_in_config | edge_user[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_in_config <= 1'b0;
      edge_config_index <= '0;
      edge_config_good <= 1'b0;
      edge_after_config <= 1'b0;
      edge_next_set <= 1'b0;
      frame_start <= 1'b0;
      frame_start_set <= 1'b0;
    end else begin
      frame_start <= edge_beat & ~edge_config & edge_user[0] & edge_after_config;
      if (edge_beat) begin
        if (edge_config) begin
          edge_in_config <= ~edge_last;
          edge_after_config <= edge_last & edge_in_config & (edge_config_index == 2'd2) & edge_config_good;
          if (~edge_in_config) begin
            edge_config_index <= 2'd1;
            edge_config_good <= edge_size_ok;
          end else if (edge_config_index != 2'd3) begin
            edge_config_index <= edge_config_index + 2'd1;
          end
          if (edge_last) begin
            edge_next_set <= ~edge_next_set;
            frame_start_set <= edge_next_set;
          end
        end else begin
          edge_after_config <= 1'b0;
        end
      end
    end
  end

  // skid buffer
  // ready and the port are both registered, so two beats can still arrive after
  // ready falls. ready is dropped unless two entries stay free, ignoring this
  // cycle's pop to keep the downstream ready out of the path.
  logic [61:0] skid_entry [SKID_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  skid_count;
  logic [3:0]  skid_claim;
  logic        pop;

  always_ff @(posedge clk) begin
    if (edge_beat) begin
      skid_entry[write_pointer] <= {edge_size_ok, edge_last, edge_user, edge_data[61:32], edge_data[29:16], edge_data[13:0]};
    end
  end

  assign skid_claim = {1'b0, skid_count} + {3'b0, edge_beat} + {3'b0, ready_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      skid_count <= '0;
      ready_q <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, edge_beat};
      read_pointer <= read_pointer + {1'b0, pop};
      skid_count <= skid_count + {2'b0, edge_beat} - {2'b0, pop};
      ready_q <= skid_claim <= 4'(SKID_DEPTH - 1);
    end
  end

  logic [61:0] head_data;
  logic [1:0]  head_user;
  logic        head_last;
  logic        head_size_ok;
  logic        head_valid;

  logic [57:0] head_lanes;

  // bits 15:14 and 31:30 are only needed for the size check, which is made ahead of the buffer
  assign {head_size_ok, head_last, head_user, head_lanes} = skid_entry[read_pointer];
  assign head_data = {head_lanes[57:28], 2'b00, head_lanes[27:14], 2'b00, head_lanes[13:0]};
  assign head_valid = skid_count != 3'd0;

  // frame position
  state_t     state;
  logic [7:0] beat_x;
  logic [9:0] line_y;
  logic       frame_pass;
  logic       pass_start;
  logic [7:0] line_end;
  logic [9:0] last_line;
  logic       frame_set;
  logic       load_set;
  logic       at_line_end;
  logic       at_pass_end;
  logic       at_frame_end;

  assign at_line_end = beat_x == line_end;
  assign at_pass_end = at_line_end & (line_y == last_line);
  assign at_frame_end = at_pass_end & frame_pass;

  // serializer
  logic        job_valid;
  logic [55:0] job_pixels;
  logic [7:0]  job_x;
  logic [9:0]  job_y;
  logic        job_pass;
  logic        job_set;
  logic        job_first;
  logic        job_last;
  logic [1:0]  lane;
  logic        advance;
  logic        job_done;
  logic        job_free;

  assign advance = ~in_valid | in_ready;
  assign job_done = job_valid & advance & (lane == 2'd3);
  assign job_free = ~job_valid | job_done;

  // beat decisions
  logic       push;
  logic       step;
  logic       drop;
  logic       config_beat;
  logic [5:0] error_flags;
  state_t     state_next;

  always_comb begin
    pop = 1'b0;
    push = 1'b0;
    step = 1'b0;
    drop = 1'b0;
    config_beat = 1'b0;
    error_flags = '0;
    state_next = state;

    case (state)
      IDLE: begin
        if (head_valid) begin
          if (head_user[1]) begin
            if (cfg_free) begin
              pop = 1'b1;
              config_beat = 1'b1;
              state_next = head_last ? LOAD : CONFIG;
            end
          end else begin
            pop = 1'b1;
            drop = 1'b1;
          end
        end
      end

      CONFIG: begin
        if (head_valid) begin
          pop = 1'b1;
          config_beat = 1'b1;
          if (head_last) begin
            state_next = LOAD;
          end
        end
      end

      LOAD: begin
        state_next = (cfg_errors == 6'd0) ? FRAME : IDLE;
      end

      FRAME: begin
        if (head_valid) begin
          if (head_user[1]) begin
            error_flags[5] = 1'b1;
            state_next = FILL;
          end else if (head_user[0] & ~pass_start) begin
            error_flags[3] = 1'b1;
            state_next = FILL;
          end else if (~head_user[0] & pass_start) begin
            error_flags[4] = 1'b1;
            state_next = FILL;
          end else if (job_free) begin
            pop = 1'b1;
            push = 1'b1;
            step = 1'b1;
            if (head_last != at_line_end) begin
              error_flags[2] = 1'b1;
              state_next = at_frame_end ? IDLE : FILL;
            end else if (at_frame_end) begin
              state_next = IDLE;
            end
          end
        end
      end

      FILL: begin
        if (job_free) begin
          push = 1'b1;
          step = 1'b1;
          if (at_frame_end) begin
            state_next = IDLE;
          end
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // configuration beats
  logic [1:0]  config_index;
  logic [1:0]  field_beat;

  assign field_beat = (state == IDLE) ? 2'd0 : config_index;

  always_ff @(posedge clk) begin
    if (config_beat) begin
      case (field_beat)
        2'd0: begin
          cfg_data.width <= head_data[10:0];
          cfg_data.height <= head_data[25:16];
          cfg_data.tag <= head_data[47:32];
          line_end <= head_data[9:2] - 8'd1;
          last_line <= head_data[25:16] - 10'd1;
        end
        2'd1: begin
          cfg_data.level[0].clip <= head_data[7:0];
          cfg_data.level[0].shift <= head_data[11:8];
          cfg_data.level[0].gain <= head_data[25:16];
          cfg_data.level[1].clip <= head_data[39:32];
          cfg_data.level[1].shift <= head_data[43:40];
          cfg_data.level[1].gain <= head_data[57:48];
        end
        2'd2: begin
          cfg_data.level[2].clip <= head_data[7:0];
          cfg_data.level[2].shift <= head_data[11:8];
          cfg_data.level[2].gain <= head_data[25:16];
        end
        default: begin
        end
      endcase
    end
  end

  // a packet ends on beat 2 exactly, and beats past it only wait for tlast
  always_ff @(posedge clk) begin
    if (rst) begin
      config_index <= '0;
      cfg_errors <= '0;
    end else if (config_beat) begin
      if (state == IDLE) begin
        config_index <= 2'd1;
        cfg_errors <= {4'd0, head_last, ~head_size_ok};
      end else begin
        if (config_index != 2'd3) begin
          config_index <= config_index + 2'd1;
        end
        if (head_last != (config_index == 2'd2)) begin
          cfg_errors[1] <= 1'b1;
        end
      end
    end
  end

  // dropped beats
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_dropped <= '0;
    end else if (state == LOAD) begin
      cfg_dropped <= '0;
    end else if (drop & (cfg_dropped != 16'hffff)) begin
      cfg_dropped <= cfg_dropped + 16'd1;
    end
  end

  assign cfg_load = state == LOAD;

  // sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      load_set <= 1'b0;
      frame_set <= 1'b0;
      beat_x <= '0;
      line_y <= '0;
      frame_pass <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      state <= state_next;
      if (state == LOAD) begin
        load_set <= ~load_set;
        frame_set <= load_set;
        beat_x <= '0;
        line_y <= '0;
        frame_pass <= 1'b0;
        pass_start <= 1'b1;
      end else if (step) begin
        pass_start <= at_pass_end;
        if (at_line_end) begin
          beat_x <= '0;
          if (line_y == last_line) begin
            line_y <= '0;
            frame_pass <= ~frame_pass;
          end else begin
            line_y <= line_y + 10'd1;
          end
        end else begin
          beat_x <= beat_x + 8'd1;
        end
      end
    end
  end

  // frame events
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_error <= 1'b0;
      frame_error_flags <= '0;
    end else begin
      frame_error <= error_flags != 6'd0;
      frame_error_flags <= error_flags;
    end
  end

  always_ff @(posedge clk) begin
    frame_error_set <= frame_set;
  end

  // beat to pixels
  always_ff @(posedge clk) begin
    if (push) begin
      job_pixels <= (state == FILL) ? '0 : {head_data[61:48], head_data[45:32], head_data[29:16], head_data[13:0]};
      job_x <= beat_x;
      job_y <= line_y;
      job_pass <= frame_pass;
      job_set <= frame_set;
      job_first <= pass_start;
      job_last <= at_pass_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      lane <= '0;
      in_valid <= 1'b0;
      in_pass <= 1'b0;
      in_set <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else begin
      job_valid <= push | (job_valid & ~job_done);
      if (advance) begin
        in_valid <= job_valid;
        if (job_valid) begin
          lane <= lane + 2'd1;
          in_pass <= job_pass;
          in_set <= job_set;
          in_first <= job_first & (lane == 2'd0);
          in_last <= job_last & (lane == 2'd3);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance & job_valid) begin
      in_pixel <= job_pixels[14 * lane +: 14];
      in_x <= {job_x, lane};
      in_y <= job_y;
    end
  end

endmodule
