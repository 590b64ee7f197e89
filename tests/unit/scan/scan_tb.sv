module scan_tb;

  `include "chain_lengths.svh"
  `include "macro_count.svh"

  localparam int CHAINS = 8;
  localparam int HALF_PERIOD = 2500;

  // pattern longer than the longest chain: alternating bits, walking ones, then a shift register sequence
  localparam int ALTERNATING = 64;
  localparam int WALKING = 256;
  localparam int LONGEST = max_length();
  localparam int PATTERN = LONGEST + ALTERNATING + WALKING;

  function automatic int max_length();
    int longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (CHAIN_LENGTH[i] > longest) begin
        longest = CHAIN_LENGTH[i];
      end
    end
    return longest;
  endfunction

  logic clk_core = 0;
  logic rst_core_n = 1;
  logic scan_en = 1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic [63:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 0;

  mce_top dut (.*);

  // every macro of the netlist reports its clock edges while scan_en is high
  bind fakeram_256x128 scan_macro_monitor u_shift_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
  bind fakeram7_256x256 scan_macro_monitor u_shift_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));

  int macros_watched = 0;
  int macro_edges = 0;
  int macro_reads = 0;
  int macro_writes = 0;

  always #(HALF_PERIOD) clk_core = ~clk_core;

  bit pattern [CHAINS][PATTERN];

  initial begin
    logic [15:0] lfsr;
    for (int i = 0; i < CHAINS; i++) begin
      lfsr = 16'hace1 ^ 16'(i * 16'h1357);
      for (int k = 0; k < PATTERN; k++) begin
        if (k < ALTERNATING) begin
          pattern[i][k] = (k + i) % 2 == 1;
        end else if (k < ALTERNATING + WALKING) begin
          pattern[i][k] = (k - ALTERNATING) % 32 == (i * 3) % 32;
        end else begin
          pattern[i][k] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // inputs change and outputs are sampled on the falling edge
  // after edge e the chain of N flops shows the bit shifted in at edge e - N + 1, inverted when N is odd
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failed;

  initial begin
    int source;
    logic expected;
    failed = 0;
    for (int edge_index = 0; edge_index < PATTERN + LONGEST; edge_index++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = edge_index < PATTERN ? pattern[i][edge_index] : 1'b0;
      end
      @(posedge clk_core);
      @(negedge clk_core);
      for (int i = 0; i < CHAINS; i++) begin
        source = edge_index - CHAIN_LENGTH[i] + 1;
        if (source >= 0 && source < PATTERN) begin
          expected = pattern[i][source] ^ CHAIN_LENGTH[i][0];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            if (mismatches[i] < 5) begin
              $display("chain %0d: bit %0d came out as %b after edge %0d, %b expected", i, source, scan_out[i], edge_index, expected);
            end
            mismatches[i]++;
          end
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", i, CHAIN_LENGTH[i], checked[i], mismatches[i]);
      if (mismatches[i] != 0 || checked[i] != PATTERN) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan shift failed on %0d chains", failed);
    end

    // no macro may be read or written in shift, since its pins carry whatever the chains hold
    $display("macros: %0d of %0d watched, %0d clock edges, %0d reads and %0d writes while scan_en was high",
             macros_watched, MACROS, macro_edges, macro_reads, macro_writes);
    if (macros_watched != MACROS) begin
      $display("scan shift failed: %0d macros in the netlist, %0d watched", MACROS, macros_watched);
      failed++;
    end
    if (macro_writes != 0 || macro_reads != 0) begin
      $display("scan shift failed: macros were written %0d times and read %0d times while scan_en was high",
               macro_writes, macro_reads);
      failed++;
    end
    if (failed != 0) begin
      $fatal(1, "scan shift failed");
    end
    $display("scan shift passed");
    $finish;
  end

endmodule
