module reset_assertion_hold (
  input logic rst_n
);

  // a random power-up state breaks the design's assertions until the first reset reaches it, so they wait for its end
  initial begin
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

endmodule

bind mce_tb reset_assertion_hold u_assertion_hold (.rst_n(rst_core_n));
