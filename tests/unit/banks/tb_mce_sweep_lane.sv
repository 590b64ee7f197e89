module tb_mce_sweep_lane #(
  parameter int TILES = 1
);

  localparam int TILE_BITS = (TILES > 1) ? $clog2(TILES) : 1;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic [15:0]            pixels;
  logic [11:0]            limit;
  logic                   item_valid;
  logic                   item_map;
  logic [TILE_BITS-1:0]   item_tile;
  logic [5:0]             item_bin;
  logic [TILES-1:0][15:0] read_word;
  logic                   finish_start;
  logic                   finish_busy;
  logic [TILES-1:0][15:0] write_word;

  mce_sweep_lane #(.TILES(TILES)) dut (.*);

  int histogram [TILES][64];
  int expected [TILES][64];
  int passed = 0;
  int failed = 0;

  // reference: clip, spread with remainder to the lowest bins, cumulate, normalize
  task automatic reference(int tile, int count, int clip_limit);
    longint clipped [64];
    longint total;
    longint excess;
    longint share;
    longint rest;
    longint cdf;
    longint first;
    longint reciprocal;
    total = 0;
    for (int b = 0; b < 64; b++) begin
      clipped[b] = (histogram[tile][b] > clip_limit) ? clip_limit : histogram[tile][b];
      total += clipped[b];
    end
    excess = count - total;
    share = excess >> 6;
    rest = excess & 63;
    cdf = 0;
    first = clipped[0] + share + ((rest > 0) ? 1 : 0);
    reciprocal = (count - first > 0) ? (longint'(4095) << 14) / (count - first) : 0;
    for (int b = 0; b < 64; b++) begin
      cdf += clipped[b] + share + ((b < rest) ? 1 : 0);
      expected[tile][b] = int'(((cdf - first) * reciprocal + (1 << 13)) >> 14);
    end
  endtask

  task automatic run_case(string name, int count, int clip_limit);
    pixels = 16'(count);
    limit = 12'(clip_limit);
    for (int t = 0; t < TILES; t++) begin
      reference(t, count, clip_limit);
    end

    // excess pass
    for (int b = 0; b < 64; b++) begin
      for (int t = 0; t < TILES; t++) begin
        @(negedge clk);
        for (int u = 0; u < TILES; u++) begin
          read_word[u] = 16'(histogram[u][b]);
        end
        item_valid = 1'b1;
        item_map = 1'b0;
        item_tile = TILE_BITS'(t);
        item_bin = 6'(b);
      end
    end
    @(negedge clk);
    item_valid = 1'b0;
    repeat (3) @(negedge clk);
    finish_start = 1'b1;
    @(negedge clk);
    finish_start = 1'b0;
    @(negedge clk);
    while (finish_busy) begin
      @(negedge clk);
    end

    // map pass, one word at a time through the whole pipeline
    for (int b = 0; b < 64; b++) begin
      for (int t = 0; t < TILES; t++) begin
        @(negedge clk);
        for (int u = 0; u < TILES; u++) begin
          read_word[u] = 16'(histogram[u][b]);
        end
        item_valid = 1'b1;
        item_map = 1'b1;
        item_tile = TILE_BITS'(t);
        item_bin = 6'(b);
      end
      @(negedge clk);
      item_valid = 1'b0;
      repeat (6) @(negedge clk);
      for (int t = 0; t < TILES; t++) begin
        if (write_word[t] == 16'(expected[t][b])) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL %s tile %0d bin %0d: %0d, expected %0d", name, t, b, write_word[t], expected[t][b]);
        end
      end
    end
  endtask

  initial begin
    item_valid = 1'b0;
    item_map = 1'b0;
    finish_start = 1'b0;
    item_tile = '0;
    item_bin = '0;
    read_word = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // every pixel in bin 0 and a limit at the tile size: D = 0, so every mapping is 0
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < 64; b++) begin
        histogram[t][b] = (b == 0) ? 64 : 0;
      end
    end
    run_case("zero span", 64, 64);

    // one bin, 3072 pixels, clip factor 3: the largest excess
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < 64; b++) begin
        histogram[t][b] = (b == 0) ? 3072 : 0;
      end
    end
    run_case("one bin", 3072, (48 * 3072 + 512) >> 10);

    // every pixel in bin 63 of the largest tile
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < 64; b++) begin
        histogram[t][b] = (b == 63) ? 12288 : 0;
      end
    end
    run_case("top bin", 12288, (255 * 12288 + 512) >> 10);

    // random tiles
    for (int trial = 0; trial < 20; trial++) begin
      int count = 0;
      int clip = $urandom_range(255);
      for (int t = 0; t < TILES; t++) begin
        count = 0;
        for (int b = 0; b < 64; b++) begin
          histogram[t][b] = 0;
        end
      end
      count = $urandom_range(8, 12288);
      for (int t = 0; t < TILES; t++) begin
        for (int p = 0; p < count; p++) begin
          int b = (p % 3 == 0) ? $urandom_range(63) : $urandom_range(t + 3, t + 6 + trial);
          histogram[t][b]++;
        end
      end
      run_case($sformatf("random %0d", trial), count, (clip * count + 512) >> 10);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane unit test failed");
    end
    $finish;
  end

endmodule
