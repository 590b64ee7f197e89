module mce_line_reader #(
  parameter int DEPTH = 2,
  parameter int SETTLE = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic [7:0]           words,

  // next word to fetch
  output logic [15:0]          fetch_index,
  output logic [9:0]           fetch_line,
  output logic [7:0]           fetch_word,
  input  logic [7:0]           fetch_addr,
  input  logic                 fetch_select,
  input  logic                 fetch_allow,

  // memory port
  output logic                 read_request,
  output logic [7:0]           read_addr,
  output logic                 read_select,
  input  logic                 read_grant,
  input  logic                 read_valid,
  input  logic [255:0]         read_data,

  // pixel stream
  input  logic                 pop,
  output logic                 ready,
  output logic [15:0]          pixel
);

  localparam int COUNT = $clog2(DEPTH + 1);
  localparam int SPARES = DEPTH - 1;
  localparam int POINTER = (SPARES > 1) ? $clog2(SPARES) : 1;

  // the head word shifts out one pixel a pop, the words behind it wait in a ring
  logic [255:0]             read_word;
  logic [SPARES-1:0][255:0] spare_word;
  logic                     head_valid;
  logic [COUNT-1:0]         spares;
  logic [POINTER-1:0]       spare_head;
  logic [POINTER-1:0]       spare_tail;
  logic [COUNT-1:0]         held;
  logic [COUNT-1:0]         in_flight;
  logic [COUNT-1:0]         discard;
  logic [3:0]               position;
  logic                     leave;
  logic                     arrive;
  logic                     head_free;

  assign ready = head_valid;
  assign pixel = read_word[15:0];
  assign leave = pop & (position == 4'd15);
  assign arrive = read_valid & (discard == '0);
  assign head_free = ~head_valid | leave;
  assign held = COUNT'(head_valid) + spares;

  function automatic logic [POINTER-1:0] step_pointer(input logic [POINTER-1:0] pointer);
    return (int'(pointer) == SPARES - 1) ? '0 : pointer + POINTER'(1);
  endfunction

  // the head pointer stays below SPARES; the values past it read the last spare
  logic [(1 << POINTER)-1:0][255:0] spare_view;

  always_comb begin
    for (int i = 0; i < (1 << POINTER); i++) begin
      spare_view[i] = spare_word[(i < SPARES) ? i : SPARES - 1];
    end
  end

  // the address and permission of the next fetch are registered, so a fetch waits
  // SETTLE clocks after the one before while they follow the new position
  logic [1:0] quiet;
  logic       settled;
  logic       allow_q;
  logic [7:0] addr_q;
  logic       select_q;

  always_ff @(posedge clk) begin
    allow_q <= fetch_allow;
    addr_q <= fetch_addr;
    select_q <= fetch_select;
    if (rst | clear | (read_request & read_grant)) begin
      quiet <= 2'(SETTLE);
    end else if (quiet != 2'd0) begin
      quiet <= quiet - 2'd1;
    end
  end

  assign settled = (quiet == 2'd0);

  assign read_request = ~clear & settled & allow_q & ((held + in_flight) < COUNT'(DEPTH));
  assign read_addr = addr_q;
  assign read_select = select_q;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      head_valid <= 1'b0;
      spares <= '0;
      spare_head <= '0;
      spare_tail <= '0;
      in_flight <= '0;
      position <= '0;
      fetch_index <= '0;
      fetch_line <= '0;
      fetch_word <= '0;
    end else begin
      if (pop) begin
        position <= position + 4'd1;
      end

      if (read_request & read_grant) begin
        fetch_index <= fetch_index + 16'd1;
        if (fetch_word == words - 8'd1) begin
          fetch_word <= '0;
          fetch_line <= fetch_line + 10'd1;
        end else begin
          fetch_word <= fetch_word + 8'd1;
        end
      end
      in_flight <= in_flight + COUNT'(read_request & read_grant) - COUNT'(arrive);

      if (head_free) begin
        if (spares != '0) begin
          read_word <= spare_view[spare_head];
          spare_head <= step_pointer(spare_head);
          head_valid <= 1'b1;
          if (arrive) begin
            spare_word[spare_tail] <= read_data;
            spare_tail <= step_pointer(spare_tail);
          end else begin
            spares <= spares - COUNT'(1);
          end
        end else begin
          head_valid <= arrive;
          if (arrive) begin
            read_word <= read_data;
          end
        end
      end else begin
        if (pop) begin
          read_word <= {16'd0, read_word[255:16]};
        end
        if (arrive) begin
          spare_word[spare_tail] <= read_data;
          spare_tail <= step_pointer(spare_tail);
          spares <= spares + COUNT'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= '0;
    end else if (clear) begin
      discard <= discard + in_flight - COUNT'(read_valid);
    end else if (read_valid & (discard != '0)) begin
      discard <= discard - COUNT'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!(pop && !ready)) else $error("line reader popped while empty");
    end
  end

endmodule
