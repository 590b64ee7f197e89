module mce_hist_geometry (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic [7:0]      tile_width,
  input  logic [6:0]      tile_height,
  output logic            busy,
  output logic [6:0][9:0] column_bound,
  output logic [6:0][9:0] row_bound,
  output logic [22:0]     column_step,
  output logic [22:0]     row_step
);

  logic [4:0]  cycle;
  logic [9:0]  column_sum;
  logic [9:0]  row_sum;
  logic [7:0]  column_remainder;
  logic [7:0]  row_remainder;
  logic [8:0]  column_trial;
  logic [8:0]  row_trial;
  logic        numerator_bit;

  // bound j is j*T + T/2: a pixel at or past it blends from tile j onward, and a count
  // position moved on by T/2 reaches it in tile j; step is 2**23 / T for the weights
  assign numerator_bit = (cycle == 5'd0);
  assign column_trial = {column_remainder, numerator_bit};
  assign row_trial = {row_remainder, numerator_bit};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      cycle <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      cycle <= 5'd0;
    end else if (busy) begin
      cycle <= cycle + 5'd1;
      if (cycle == 5'd23) begin
        busy <= 1'b0;
      end
    end
  end

  // bounds by repeated addition
  always_ff @(posedge clk) begin
    if (start) begin
      column_sum <= {3'd0, tile_width[7:1]} + {2'd0, tile_width};
      row_sum <= {4'd0, tile_height[6:1]} + {3'd0, tile_height};
    end else if (busy && cycle < 5'd7) begin
      column_bound <= {column_sum, column_bound[6:1]};
      row_bound <= {row_sum, row_bound[6:1]};
      column_sum <= column_sum + {2'd0, tile_width};
      row_sum <= row_sum + {3'd0, tile_height};
    end
  end

  // restoring division of 2**23, one quotient bit a clock
  always_ff @(posedge clk) begin
    if (start) begin
      column_remainder <= 8'd0;
      row_remainder <= 8'd0;
      column_step <= 23'd0;
      row_step <= 23'd0;
    end else if (busy) begin
      if (column_trial >= {1'b0, tile_width}) begin
        column_remainder <= 8'(column_trial - {1'b0, tile_width});
        column_step <= {column_step[21:0], 1'b1};
      end else begin
        column_remainder <= column_trial[7:0];
        column_step <= {column_step[21:0], 1'b0};
      end
      if (row_trial >= {2'd0, tile_height}) begin
        row_remainder <= 8'(row_trial - {2'd0, tile_height});
        row_step <= {row_step[21:0], 1'b1};
      end else begin
        row_remainder <= row_trial[7:0];
        row_step <= {row_step[21:0], 1'b0};
      end
    end
  end

endmodule
