module scan_macro_monitor (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  initial begin
    scan_tb.macros_watched++;
  end

  // sampled at the edge, as the macro samples its pins
  always @(posedge clk) begin
    if (scan_tb.scan_en) begin
      scan_tb.macro_edges++;
      if (ce_in && we_in) begin
        if (scan_tb.macro_writes < 5) begin
          $display("macro written while scan_en is high: %m at %0t ps", $time);
        end
        scan_tb.macro_writes++;
      end else if (ce_in) begin
        if (scan_tb.macro_reads < 5) begin
          $display("macro read while scan_en is high: %m at %0t ps", $time);
        end
        scan_tb.macro_reads++;
      end
    end
  end

endmodule
