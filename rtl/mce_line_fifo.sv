module mce_line_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4,
  parameter int PUSHES = 1
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          clear,
  input  logic [$clog2(PUSHES+1)-1:0]   push_count,
  input  logic [PUSHES-1:0][WIDTH-1:0]  push_data,
  input  logic                          pop,
  output logic                          empty,
  output logic [WIDTH-1:0]              head,
  output logic [$clog2(DEPTH+1)-1:0]    count
);

  localparam int PTR = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [PTR-1:0]              read_ptr;
  logic [PTR-1:0]              write_ptr;

  // the read pointer stays below DEPTH; the values past it read the last entry
  logic [(1 << PTR)-1:0][WIDTH-1:0] entry_view;

  always_comb begin
    for (int i = 0; i < (1 << PTR); i++) begin
      entry_view[i] = entry[(i < DEPTH) ? i : DEPTH - 1];
    end
  end

  assign empty = (count == '0);
  assign head = entry_view[read_ptr];

  function automatic logic [PTR-1:0] advance(input logic [PTR-1:0] pointer, input int steps);
    logic [PTR:0] sum;
    sum = {1'b0, pointer} + (PTR+1)'(steps);
    if (sum >= (PTR+1)'(DEPTH)) begin
      sum = sum - (PTR+1)'(DEPTH);
    end
    return sum[PTR-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      for (int i = 0; i < PUSHES; i++) begin
        if (i < int'(push_count)) begin
          entry[advance(write_ptr, i)] <= push_data[i];
        end
      end
      write_ptr <= advance(write_ptr, int'(push_count));
      if (pop) begin
        read_ptr <= advance(read_ptr, 1);
      end
      count <= count + ($clog2(DEPTH+1))'(push_count) - ($clog2(DEPTH+1))'(pop);
    end
  end

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (int'(count) + int'(push_count) - int'(pop) <= DEPTH) else $error("fifo overflow");
      assert (!(pop && empty)) else $error("fifo underflow");
    end
  end

endmodule
