module mce_sram_256x128 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_data;
  logic         read_q;

  fakeram_256x128 u_ram (
    .rd_out (macro_data),
    .addr_in(addr),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (read | write)
  );

  // macro output is registered before any logic, two cycles after the read
  always_ff @(posedge clk) begin
    read_q <= read & ~write;
    if (read_q) begin
      read_data <= macro_data;
    end
  end

endmodule
