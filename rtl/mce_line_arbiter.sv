module mce_line_arbiter #(
  parameter int PORTS = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [PORTS-1:0]            request,
  input  logic [PORTS-1:0]            write,
  input  logic [PORTS-1:0][7:0]       addr,
  input  logic [PORTS-1:0][255:0]     write_word,
  output logic [PORTS-1:0]            grant,
  output logic [PORTS-1:0]            read_valid,
  output logic                        mem_read,
  output logic                        mem_write,
  output logic [7:0]                  mem_addr,
  output logic [255:0]                mem_write_word
);

  logic [PORTS-1:0] read_grant_q;
  logic [PORTS-1:0] read_grant_qq;

  // lowest port first
  always_comb begin
    grant = '0;
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (request[i]) begin
        grant = '0;
        grant[i] = 1'b1;
      end
    end
  end

  always_comb begin
    mem_read = 1'b0;
    mem_write = 1'b0;
    mem_addr = '0;
    mem_write_word = '0;
    for (int i = 0; i < PORTS; i++) begin
      mem_read = mem_read | (grant[i] & ~write[i]);
      mem_write = mem_write | (grant[i] & write[i]);
      mem_addr = mem_addr | ({8{grant[i]}} & addr[i]);
      mem_write_word = mem_write_word | ({256{grant[i] & write[i]}} & write_word[i]);
    end
  end

  // read data is registered in the wrapper, two clocks after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_grant_q <= '0;
      read_grant_qq <= '0;
    end else begin
      read_grant_q <= grant & ~write;
      read_grant_qq <= read_grant_q;
    end
  end

  assign read_valid = read_grant_qq;

endmodule
