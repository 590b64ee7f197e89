module mce_line_window #(
  parameter bit WRITES = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic [7:0]           base,
  input  logic [7:0]           words,

  // column stream, four lines per word
  input  logic                 pop,
  output logic                 ready,
  output logic [3:0][15:0]     taps,
  input  logic                 write_line,
  input  logic [1:0]           write_slot,
  input  logic [15:0]          write_pixel,

  // memory port
  output logic                 read_request,
  output logic [7:0]           read_addr,
  input  logic                 read_grant,
  input  logic                 read_valid,
  input  logic [255:0]         read_data,
  output logic                 write_request,
  output logic [7:0]           write_addr,
  output logic [255:0]         write_word,
  input  logic                 write_grant
);

  logic [255:0]   cur_word;
  logic           cur_valid;
  logic [7:0]     cur_index;
  logic [255:0]   next_word;
  logic           next_valid;
  logic [7:0]     next_index;
  logic [1:0]     column;
  logic [7:0]     fetch_index;
  logic [1:0]     in_flight;
  logic [1:0]     discard;
  logic [7:0]     arrive_index;
  logic [7:0]     arrive_index_next;
  logic           leave;
  logic           cur_free;
  logic           arrive;

  assign ready = cur_valid;
  assign leave = pop & (column == 2'd3);
  assign cur_free = ~cur_valid | leave;
  assign arrive = read_valid & (discard == 2'd0);

  // the current column always sits at the bottom of the word
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      taps[slot] = cur_word[16 * slot +: 16];
    end
  end

  // prefetch, at most two words held or in flight
  assign read_request = ~clear & ((2'(cur_valid) + 2'(next_valid) + in_flight) < 2'd2);
  assign read_addr = base + fetch_index;

  always_comb begin
    arrive_index_next = arrive_index + 8'd1;
    if (arrive_index_next == words) begin
      arrive_index_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
      column <= '0;
      fetch_index <= '0;
      arrive_index <= '0;
      in_flight <= '0;
    end else begin
      if (pop) begin
        column <= column + 2'd1;
      end

      if (read_request & read_grant) begin
        if (fetch_index == words - 8'd1) begin
          fetch_index <= '0;
        end else begin
          fetch_index <= fetch_index + 8'd1;
        end
      end
      in_flight <= in_flight + 2'(read_request & read_grant) - 2'(arrive);

      if (arrive) begin
        arrive_index <= arrive_index_next;
      end

      if (cur_free) begin
        if (next_valid) begin
          cur_word <= next_word;
          cur_index <= next_index;
          cur_valid <= 1'b1;
          next_valid <= arrive;
          if (arrive) begin
            next_word <= read_data;
            next_index <= arrive_index;
          end
        end else begin
          cur_valid <= arrive;
          if (arrive) begin
            cur_word <= read_data;
            cur_index <= arrive_index;
          end
        end
      end else begin
        if (pop) begin
          cur_word <= {64'd0, cur_word[255:64]};
        end
        if (arrive) begin
          next_word <= read_data;
          next_index <= arrive_index;
          next_valid <= 1'b1;
        end
      end
    end
  end

  // reads in flight at a restart are dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= '0;
    end else if (clear) begin
      discard <= discard + in_flight - 2'(read_valid);
    end else if (read_valid & (discard != 2'd0)) begin
      discard <= discard - 2'd1;
    end
  end

  // each column goes back with the incoming line in its slot, and the word is
  // written once its last column has passed
  if (WRITES) begin : g_write
    logic [7:0] write_index;
    logic [3:0][15:0] column_word;

    always_comb begin
      column_word = taps;
      column_word[write_slot] = write_pixel;
    end

    always_ff @(posedge clk) begin
      if (rst | clear) begin
        write_request <= 1'b0;
      end else begin
        if (pop & write_line) begin
          for (int c = 0; c < 4; c++) begin
            if (column == 2'(c)) begin
              write_word[64 * c +: 64] <= column_word;
            end
          end
        end
        if (leave & write_line) begin
          write_index <= cur_index;
          write_request <= 1'b1;
        end else if (write_grant) begin
          write_request <= 1'b0;
        end
      end
    end

    assign write_addr = base + write_index;

    always_ff @(posedge clk) begin
      if (!rst && !clear) begin
        assert (!(pop && write_line && column == 2'd0 && write_request && !write_grant)) else $error("line window write overrun");
      end
    end
  end else begin : g_read_only
    assign write_request = 1'b0;
    assign write_addr = '0;
    assign write_word = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!(pop && !cur_valid)) else $error("line window popped while empty");
    end
  end

endmodule
