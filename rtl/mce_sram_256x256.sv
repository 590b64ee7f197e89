module mce_sram_256x256 (
  input  logic         clk,
`ifdef MCE_MACRO_CLOCK_GATE
  input  logic         scan_en,
`endif
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [255:0] macro_data;
  logic         read_q;

`ifdef MCE_MACRO_CLOCK_GATE
  // the macro is clocked only in the cycles of its accesses
  // the access is held low while scan_en is high and the gate's test enable is tied low, because a shift would
  // otherwise write whatever the chains present
  logic access;
  logic macro_clk;

  assign access = (read | write) & ~scan_en;

  mce_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_ram (
    .rd_out (macro_data),
    .addr_in(addr),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (macro_clk),
    .ce_in  (access)
  );
`else
  fakeram7_256x256 u_ram (
    .rd_out (macro_data),
    .addr_in(addr),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (read | write)
  );
`endif

  // macro output is registered before any logic, two cycles after the read
  always_ff @(posedge clk) begin
    read_q <= read & ~write;
    if (read_q) begin
      read_data <= macro_data;
    end
  end

endmodule
