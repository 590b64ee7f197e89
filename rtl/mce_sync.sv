module mce_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_sync
);

  logic stage1_n;
  logic stage2_n;

  // the port is asynchronous, so it is sampled through two stages
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_async;
    stage2_n <= stage1_n;
  end

  assign rst_sync = ~stage2_n;

endmodule
