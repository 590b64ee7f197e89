module mce_pyramid
  import mce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  frame_cfg_t [1:0]     cfg_set,
  input  logic [1:0]           set_loaded,

  // input pixels
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [13:0]          in_pixel,
  input  logic [9:0]           in_x,
  input  logic [9:0]           in_y,
  input  logic                 in_pass,
  input  logic                 in_set,
  input  logic                 in_first,
  input  logic                 in_last,

  // count ports
  output logic [2:0]           cnt_valid,
  input  logic [2:0]           cnt_ready,
  output logic [2:0][9:0]      cnt_x,
  output logic [2:0][9:0]      cnt_y,
  output logic [2:0][15:0]     cnt_value,
  output logic [2:0]           cnt_set,
  output logic [2:0]           cnt_last,

  // map requests
  input  logic [2:0]           map_ready,
  output logic [2:0]           map_valid,
  output logic [2:0][9:0]      map_x,
  output logic [2:0][9:0]      map_y,
  output logic [2:0][15:0]     map_value,
  output logic [2:0]           map_set,
  output logic [2:0]           map_done,

  // reconstruct
  output logic                 recon_start,
  output logic                 recon_set,
  input  logic                 recon_busy,
  input  logic [15:0]          ring_fetched,
  output logic                 band_start,
  output logic                 band_push,
  output logic [15:0]          band_value,
  input  logic                 band_ready,
  input  logic                 band_out_valid,
  input  logic [15:0]          band_out_value,
  output logic                 band_out_pop,
  input  logic                 r1_push,
  input  logic [15:0]          r1_pixel,
  input  logic                 r1_pop,
  output logic                 r1_ready,
  output logic [2:0][15:0]     r1_taps
);

  typedef enum logic [1:0] {IDLE, START, RUN} state_t;

  // request queue entry of column, line, value and last flag
  localparam int ENTRY = 10 + 10 + 16 + 1;

  // level 0 and level 1 each hold the frame they work on, since at a hand-over
  // level 0 starts the next frame while level 1 still finishes the previous one
  state_t      state0;
  state_t      state1;
  logic        pending1;
  logic        pass0;
  logic        pass1;
  logic        set0;
  logic [10:0] width0;
  logic [9:0]  height0;
  logic [10:0] width1;
  logic [9:0]  height_l1;
  logic        start0;
  logic        start1;
  logic [2:0]  count_set;
  logic [2:0]  map_frame_set;
  logic [7:0]  words_expand;
  logic [9:0]  count_height;
  logic [9:0]  count_last_x;
  logic        clk_pyramid;

  // frame sizes
  logic [9:0]  last_x0;
  logic [9:0]  last_x1;
  logic [9:0]  height1;
  logic [9:0]  last_row2;
  logic [9:0]  last_col2;
  logic [7:0]  words0;
  logic [7:0]  words_g1;
  logic [7:0]  words_g2;
  logic [7:0]  words_r1;
  logic [9:0]  r1_height;
  logic [9:0]  r1_tail_row;
  logic [9:0]  r1_tail_first;
  logic        r1_tail_decided;
  logic        r1_tail_used;
  logic [9:0]  r1_tail_row1;
  logic [9:0]  r1_tail_row2;
  logic [7:0]  r1_tail_base1;
  logic [7:0]  r1_tail_base2;
  logic [7:0]  base_g2;
  logic [7:0]  base_r1;
  logic [7:0]  base_r1_odd;

  // a 1024-wide L0 window has 256 words, which the window takes as 0
  assign words0 = 8'(width0 >> 2);
  assign words_expand = 8'(width0 >> 3);
  assign height1 = height_l1 >> 1;
  assign words_g1 = 8'(width1 >> 3);
  assign words_g2 = 8'(width1 >> 4);
  assign base_g2 = words_g1;

  // R1 lines sit at the top of L3 with the sizes of their own frame, so the next
  // frame's G1 and G2 windows, which end at word 192 at most, never reach them
  always_ff @(posedge clk_pyramid) begin
    if (rst) begin
      words_r1 <= 8'd4;
      r1_height <= 10'd32;
      r1_tail_first <= 10'd29;
    end else if (recon_start) begin
      words_r1 <= 8'(width0 >> 5);
      r1_height <= height0 >> 1;
      r1_tail_first <= (height0 >> 1) - 10'd3;
    end
  end

  assign base_r1 = 8'd0 - (words_r1 << 1);
  assign base_r1_odd = 8'd0 - words_r1;

  // level engines
  logic             step0;
  logic             step1;
  logic             go0;
  logic             go1;
  logic [9:0]       line0;
  logic [9:0]       column0;
  logic             own_input0;
  logic             own_pop0;
  logic [1:0]       own_slot0;
  logic             coarse_pop0;
  logic             coarse_produce0;
  logic [13:0]      coarse_value0;
  logic [1:0]       coarse_slot0;
  logic             band_valid0;
  logic [15:0]      band_value0;
  logic [9:0]       band_x0;
  logic [9:0]       band_y0;
  logic             band_last0;
  logic             finished0;
  logic             own_pop1;
  logic             coarse_pop1;
  logic             coarse_produce1;
  logic [13:0]      coarse_value1;
  logic [9:0]       coarse_row1;
  logic [9:0]       coarse_column1;
  logic [1:0]       coarse_slot1;
  logic             expand_valid1;
  logic             expand_odd1;
  logic [2:0][13:0] expand_taps1;
  logic [2:0][9:0]  expand_rows1;
  logic [9:0]       expand_line1;
  logic             band_valid1;
  logic [15:0]      band_value1;
  logic [9:0]       band_x1;
  logic [9:0]       band_y1;
  logic             band_last1;
  logic             finished1;
  logic             own_input1;
  logic             lockstep1;

  // windows
  logic [3:0][15:0] taps0;
  logic [3:0][15:0] taps_g1;
  logic [3:0][15:0] taps_expand;
  logic             ready_expand;
  logic [3:0][15:0] taps_g2;
  logic             ready0;
  logic             ready_g1;
  logic             ready_g2;
  logic             pop_g1;

  // request queues
  logic [2:0]       cnt_push;
  logic [2:0][ENTRY-1:0] cnt_entry;
  logic [2:0][ENTRY-1:0] cnt_head;
  logic [2:0]       cnt_empty;
  logic [2:0][1:0]  cnt_count;
  logic [1:0]       map_push;
  logic [1:0][ENTRY-1:0] map_entry;
  logic [2:0][ENTRY-1:0] map_head;
  logic [2:0]       map_empty;
  logic [2:0]       map_pop;
  logic [2:0]       map_held;
  logic [1:0][2:0]  map_count;
  logic [1:0]       m2_push_count;
  logic [2:0][ENTRY-1:0] m2_entry;
  logic [2:0]       m2_count;
  logic             queues_empty;

  // line memory interlocks
  logic [19:0]      band0_pushed;
  logic             ring_free;
  logic             r1_free;
  logic [7:0]       r1_tail_base;
  logic             r1_tail_open;
  logic [9:0]       released_row;
  logic [7:0]       released_words;
  logic             released_any;

  // frame control
  logic pass_two_allowed;
  logic pass_one_allowed;

  assign start0 = (state0 == START);
  assign start1 = (state1 == START);
  assign recon_start = start0 & pass0;
  assign recon_set = set0;
  assign queues_empty = (&cnt_empty) & (&map_empty) & ~(|map_held);

  // pass one keeps off the R1 rows that the last frame left at the top of L0
  assign pass_one_allowed = ~recon_busy | ~r1_tail_used | (cfg_set[in_set].width[10:2] <= {1'b0, r1_tail_base});

  // pass two takes the ring, the R1 lines and level 1 from the frame before
  assign pass_two_allowed = ~recon_busy & (state1 == IDLE) & ~pending1;

  always_ff @(posedge clk_pyramid) begin
    if (rst) begin
      state0 <= IDLE;
      pass0 <= 1'b0;
      set0 <= 1'b0;
      width0 <= 11'd128;
      height0 <= 10'd64;
      last_x0 <= 10'd127;
      pending1 <= 1'b0;
      count_set[0] <= 1'b0;
      map_frame_set[0] <= 1'b0;
    end else begin
      case (state0)
        IDLE: begin
          if (in_valid & in_first & ~pending1 & (in_pass ? pass_two_allowed : pass_one_allowed)) begin
            state0 <= START;
            pass0 <= in_pass;
            set0 <= in_set;
            width0 <= cfg_set[in_set].width;
            height0 <= cfg_set[in_set].height;
            last_x0 <= 10'(cfg_set[in_set].width - 11'd1);
            pending1 <= 1'b1;
            if (in_pass) begin
              map_frame_set[0] <= in_set;
            end else begin
              count_set[0] <= in_set;
            end
          end
        end
        START: begin
          state0 <= RUN;
        end
        default: begin
          if (finished0) begin
            state0 <= IDLE;
          end
        end
      endcase
      if (start1) begin
        pending1 <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_pyramid) begin
    if (rst) begin
      state1 <= IDLE;
      pass1 <= 1'b0;
      width1 <= 11'd128;
      height_l1 <= 10'd64;
      last_x1 <= 10'd63;
      last_row2 <= 10'd15;
      last_col2 <= 10'd31;
      count_set[2:1] <= '0;
      map_frame_set[2:1] <= '0;
    end else begin
      case (state1)
        IDLE: begin
          if (pending1 & (state0 != START)) begin
            state1 <= START;
            pass1 <= pass0;
            width1 <= width0;
            height_l1 <= height0;
            last_x1 <= 10'((width0 >> 1) - 11'd1);
            last_row2 <= (height0 >> 2) - 10'd1;
            last_col2 <= 10'((width0 >> 2) - 11'd1);
            if (pass0) begin
              map_frame_set[2:1] <= {2{set0}};
            end else begin
              count_set[2:1] <= {2{set0}};
            end
          end
        end
        START: begin
          state1 <= RUN;
        end
        default: begin
          if (finished1) begin
            state1 <= IDLE;
          end
        end
      endcase
    end
  end

  // step conditions
  logic ok_band0;
  logic band_tail0;
  logic ok_band1;
  logic ok_coarse1;
  logic ok_expand1;

  // The interlocks are registered for the band word and the one after it, in two
  // stages, which is safe because a word only ever becomes free, and a band crosses
  // one word in 16 steps.
  typedef struct packed {
    logic       candidate;
    logic       tail;
    logic [7:0] addr;
    logic [9:0] row;
    logic [7:0] word;
  } r1_word_t;

  function automatic r1_word_t r1_word_of(input logic [9:0] row, input logic [7:0] word);
    r1_word_t result;
    result.candidate = (row >= r1_tail_first) & (row < r1_height);
    result.tail = (row >= r1_tail_row);
    result.addr = ((row == r1_tail_row2) ? r1_tail_base2 : (row == r1_tail_row1) ? r1_tail_base1 : r1_tail_base) + word;
    result.row = row - 10'd2;
    result.word = word;
    return result;
  endfunction

  function automatic logic r1_word_free(input r1_word_t place, input logic settled, input logic tail_open,
                                        input logic last_line, input logic [9:0] column, input logic any,
                                        input logic [9:0] rel_row, input logic [7:0] rel_words);
    if (place.candidate & ~settled) begin
      return 1'b0;
    end
    if (place.tail) begin
      return tail_open | (last_line & (column > {place.addr, 2'b11}));
    end
    return place.row[9] | (any & ((place.row < rel_row) | ((place.row == rel_row) & (place.word < rel_words))));
  endfunction

  logic [9:0] r1_next_row;
  logic [7:0] r1_next_word;
  logic       r1_last_line;
  r1_word_t   r1_place_here;
  r1_word_t   r1_place_next;
  logic [5:0] r1_place_word;

  assign r1_last_line = (state0 == RUN) & pass0 & (line0 == height0 + 10'd3);
  assign r1_next_row = ({2'b00, band_x1[9:4]} + 8'd1 == words_r1) ? band_y1 + 10'd1 : band_y1;
  assign r1_next_word = ({2'b00, band_x1[9:4]} + 8'd1 == words_r1) ? 8'd0 : {2'b00, band_x1[9:4]} + 8'd1;

  logic [9:0] r1_here_row;
  logic [7:0] r1_here_word;
  logic [9:0] r1_ahead_row;
  logic [7:0] r1_ahead_word;
  logic [5:0] r1_here_index;

  always_ff @(posedge clk_pyramid) begin
    r1_here_row <= band_y1;
    r1_here_word <= {2'b00, band_x1[9:4]};
    r1_ahead_row <= r1_next_row;
    r1_ahead_word <= r1_next_word;
    r1_here_index <= band_x1[9:4];
    r1_place_here <= r1_word_of(r1_here_row, r1_here_word);
    r1_place_next <= r1_word_of(r1_ahead_row, r1_ahead_word);
    r1_place_word <= r1_here_index;
  end

  logic [19:0] ring_limit;
  logic       ring_free_here;
  logic       ring_free_next;
  logic [3:0] ring_free_word;
  logic       r1_free_here;
  logic       r1_free_next;
  logic [5:0] r1_free_word;

  // The last three R1 rows go to the top of L0 only when the next frame, as far as
  // its packet is in, fits below them; else they stay in L3 and wait for the output.
  // The choice is made when level 1 first reaches them, before any is written, and
  // only while level 0 is still on their frame; the interlocks then settle for a
  // few clocks before the first of them goes out.
  logic       tail_reached;
  logic [1:0] tail_settle;
  logic       tail_settled;

  // the places follow the band a few clocks late, so they count once they are of this frame
  logic [1:0] place_age;

  always_ff @(posedge clk_pyramid) begin
    if (rst | start1) begin
      place_age <= 2'd3;
    end else if (place_age != 2'd0) begin
      place_age <= place_age - 2'd1;
    end
  end

  assign tail_reached = r1_place_here.candidate & pass1 & (state1 == RUN) & (place_age == 2'd0);
  assign tail_settled = r1_tail_decided & (tail_settle == 2'd0);

  always_ff @(posedge clk_pyramid) begin
    if (rst | recon_start) begin
      r1_tail_decided <= 1'b0;
      r1_tail_used <= 1'b0;
      tail_settle <= 2'd3;
    end else if (tail_reached & ~r1_tail_decided) begin
      r1_tail_decided <= 1'b1;
      r1_tail_used <= (state0 == RUN) & pass0 & set_loaded[~set0]
                    & (cfg_set[~set0].width[10:2] <= {1'b0, r1_tail_base});
    end else if (r1_tail_decided & (tail_settle != 2'd0)) begin
      tail_settle <= tail_settle - 2'd1;
    end
  end

  assign r1_tail_row = r1_tail_used ? r1_tail_first : 10'h3ff;

  // the last ring word that may be written, behind the reader by one clock
  always_ff @(posedge clk_pyramid) begin
    ring_limit <= {4'd0, ring_fetched} + 20'd511;
  end

  always_ff @(posedge clk_pyramid) begin
    if (rst | start0) begin
      ring_free_here <= 1'b0;
      ring_free_next <= 1'b0;
      ring_free_word <= '0;
    end else begin
      ring_free_here <= ((band0_pushed >> 4) <= ring_limit);
      ring_free_next <= ((band0_pushed >> 4) < ring_limit);
      ring_free_word <= band0_pushed[7:4];
    end
    if (rst | start1) begin
      r1_free_here <= 1'b0;
      r1_free_next <= 1'b0;
      r1_free_word <= '0;
    end else begin
      r1_free_here <= r1_word_free(r1_place_here, tail_settled, r1_tail_open, r1_last_line, column0, released_any,
                                   released_row, released_words);
      r1_free_next <= r1_word_free(r1_place_next, tail_settled, r1_tail_open, r1_last_line, column0, released_any,
                                   released_row, released_words);
      r1_free_word <= r1_place_word;
    end
  end

  assign ring_free = (band0_pushed[7:4] == ring_free_word) ? ring_free_here : ring_free_next;
  assign r1_free = (band_x1[9:4] == r1_free_word) ? r1_free_here : r1_free_next;

  assign ok_band0 = pass0 ? ((map_count[0] < 3'd4) & ring_free) : (band_tail0 ? band_ready : (cnt_count[0] < 2'd2));
  assign ok_band1 = pass1 ? ((map_count[1] < 3'd4) & r1_free) : (cnt_count[1] < 2'd2);
  assign ok_coarse1 = pass1 | (cnt_count[2] < 2'd2);
  assign ok_expand1 = ~pass1 | (m2_count <= 3'd3);

  assign go1 = (~own_pop1 | ready_g1)
             & (~coarse_pop1 | ready_g2)
             & (~band_valid1 | ok_band1)
             & (~coarse_produce1 | ok_coarse1)
             & (~expand_valid1 | ok_expand1)
             & ~finished1;

  assign go0 = (state0 == RUN) & ~finished0
             & (~own_pop0 | ready0)
             & (~coarse_pop0 | ready_expand)
             & (~band_valid0 | ok_band0)
             & (~coarse_produce0 | (go1 & lockstep1));

  // level 1 takes each G1 pixel in step with level 0, and makes its padding and its
  // last four lines on its own, while level 0 reads the G1 lines through a reader of its own
  assign lockstep1 = (state1 == RUN) & ~pending1 & own_input1;
  assign in_ready = go0 & own_input0;
  assign step0 = go0 & (~own_input0 | in_valid);
  always_comb begin
    if (lockstep1) begin
      step1 = step0 & coarse_produce0;
    end else begin
      step1 = (state1 == RUN) & go1;
    end
  end

  always_ff @(posedge clk_pyramid) begin
    if (!rst && state0 == RUN && in_valid && in_ready) begin
      assert (in_x == column0 && in_y == line0 && in_pass == pass0) else $error("input pixel out of order");
      assert (in_first == (line0 == 10'd0 && column0 == 10'd0)) else $error("input first flag");
      assert (in_last == (line0 == height0 - 10'd1 && column0 == last_x0)) else $error("input last flag");
    end
  end

  mce_pyr_level u_level0 (
    .clk           (clk_pyramid),
    .rst           (rst),
    .start         (start0),
    .step          (step0),
    .last_x        (last_x0),
    .height        (height0),
    .incoming      (in_pixel),
    .own_taps      (taps0),
    .coarse_taps   (taps_expand),
    .line          (line0),
    .column        (column0),
    .own_input     (own_input0),
    .own_pop       (own_pop0),
    .own_slot      (own_slot0),
    .coarse_pop    (coarse_pop0),
    .coarse_produce(coarse_produce0),
    .coarse_value  (coarse_value0),
    .coarse_row    (),
    .coarse_column (),
    .coarse_slot   (coarse_slot0),
    .expand_valid  (),
    .expand_odd    (),
    .expand_taps   (),
    .expand_rows   (),
    .expand_line   (),
    .band_valid    (band_valid0),
    .band_value    (band_value0),
    .band_x        (band_x0),
    .band_y        (band_y0),
    .band_last     (band_last0),
    .finished      (finished0)
  );

  mce_pyr_level #(.LINE_PAD(20)) u_level1 (
    .clk           (clk_pyramid),
    .rst           (rst),
    .start         (start1),
    .step          (step1),
    .last_x        (last_x1),
    .height        (height1),
    .incoming      (coarse_value0),
    .own_taps      (taps_g1),
    .coarse_taps   (taps_g2),
    .line          (),
    .column        (),
    .own_input     (own_input1),
    .own_pop       (own_pop1),
    .own_slot      (),
    .coarse_pop    (coarse_pop1),
    .coarse_produce(coarse_produce1),
    .coarse_value  (coarse_value1),
    .coarse_row    (coarse_row1),
    .coarse_column (coarse_column1),
    .coarse_slot   (coarse_slot1),
    .expand_valid  (expand_valid1),
    .expand_odd    (expand_odd1),
    .expand_taps   (expand_taps1),
    .expand_rows   (expand_rows1),
    .expand_line   (expand_line1),
    .band_valid    (band_valid1),
    .band_value    (band_value1),
    .band_x        (band_x1),
    .band_y        (band_y1),
    .band_last     (band_last1),
    .finished      (finished1)
  );

  // R1 line store
  logic [239:0] r1_write_word;
  logic [255:0] r1_hold_word;
  logic         r1_hold_valid;
  logic [3:0]   r1_write_position;
  logic [9:0]   r1_write_row;
  logic [7:0]   r1_write_words;
  logic         r1_write_tail;
  logic         r1_write_grant;
  logic [7:0]   r1_tail_addr;
  logic [2:0][15:0] r1_fetch_index;
  logic [2:0][9:0]  r1_fetch_line;
  logic [2:0][7:0]  r1_fetch_word;
  logic [2:0]       r1_fetch_tail;
  logic [2:0][7:0]  r1_fetch_addr;
  logic [2:0]       r1_fetch_allow;
  logic [2:0]       r1_reader_ready;
  logic [2:0]       r1_read_request;
  logic [2:0][7:0]  r1_read_addr;
  logic [2:0]       r1_read_tail;

  // L0 with the G0 window, four lines of four columns a word
  logic         read_request0;
  logic [7:0]   read_addr0;
  logic         write_request0;
  logic [7:0]   write_addr0;
  logic [255:0] write_word0;
  logic [5:0]   grant0;
  logic [5:0]   read_valid0;
  logic         mem_read0;
  logic         mem_write0;
  logic [7:0]   mem_addr0;
  logic [255:0] mem_write_word0;
  logic [255:0] read_word0;

  mce_line_window u_window0 (
    .clk          (clk_pyramid),
    .rst          (rst),
    .clear        (start0),
    .base         (8'd0),
    .words        (words0),
    .pop          (step0 & own_pop0),
    .ready        (ready0),
    .taps         (taps0),
    .write_line   (own_input0),
    .write_slot   (own_slot0),
    .write_pixel  ({2'b00, in_pixel}),
    .read_request (read_request0),
    .read_addr    (read_addr0),
    .read_grant   (grant0[1]),
    .read_valid   (read_valid0[1]),
    .read_data    (read_word0),
    .write_request(write_request0),
    .write_addr   (write_addr0),
    .write_word   (write_word0),
    .write_grant  (grant0[0])
  );

  mce_line_arbiter #(.PORTS(6)) u_arbiter0 (
    .clk           (clk_pyramid),
    .rst           (rst),
    .request       ({r1_read_request & r1_read_tail, r1_hold_valid & r1_write_tail, read_request0, write_request0}),
    .write         (6'b000101),
    .addr          ({r1_read_addr, r1_tail_addr, read_addr0, write_addr0}),
    .write_word    ({768'd0, r1_hold_word, 256'd0, write_word0}),
    .grant         (grant0),
    .read_valid    (read_valid0),
    .mem_read      (mem_read0),
    .mem_write     (mem_write0),
    .mem_addr      (mem_addr0),
    .mem_write_word(mem_write_word0)
  );

  mce_sram_256x256 u_line0 (
    .clk       (clk_pyramid),
`ifdef MCE_MACRO_CLOCK_GATE
    .scan_en   (scan_en),
`endif
    .read      (mem_read0),
    .write     (mem_write0),
    .addr      (mem_addr0),
    .write_data(mem_write_word0),
    .read_data (read_word0)
  );

  // L3 with the G1 and G2 windows and two R1 lines
  localparam int PORTS3 = 9;

  logic [PORTS3-1:0]            request3;
  logic [PORTS3-1:0]            write3;
  logic [PORTS3-1:0][7:0]       addr3;
  logic [PORTS3-1:0][255:0]     write_word3;
  logic [PORTS3-1:0]            grant3;
  logic [PORTS3-1:0]            read_valid3;
  logic                         mem_read3;
  logic                         mem_write3;
  logic [7:0]                   mem_addr3;
  logic [255:0]                 mem_write_word3;
  logic [255:0]                 read_word3;

  assign pop_g1 = step1 & own_pop1;

  mce_line_window u_window_g1 (
    .clk          (clk_pyramid),
    .rst          (rst),
    .clear        (start1),
    .base         (8'd0),
    .words        (words_g1),
    .pop          (pop_g1),
    .ready        (ready_g1),
    .taps         (taps_g1),
    .write_line   (lockstep1),
    .write_slot   (coarse_slot0),
    .write_pixel  ({2'b00, coarse_value0}),
    .read_request (request3[3]),
    .read_addr    (addr3[3]),
    .read_grant   (grant3[3]),
    .read_valid   (read_valid3[3]),
    .read_data    (read_word3),
    .write_request(request3[1]),
    .write_addr   (addr3[1]),
    .write_word   (write_word3[1]),
    .write_grant  (grant3[1])
  );

  // the G1 lines again, for the expand of level 0, read only
  mce_line_window #(.WRITES(1'b0)) u_window_expand (
    .clk          (clk_pyramid),
    .rst          (rst),
    .clear        (start0),
    .base         (8'd0),
    .words        (words_expand),
    .pop          (step0 & coarse_pop0),
    .ready        (ready_expand),
    .taps         (taps_expand),
    .write_line   (1'b0),
    .write_slot   (2'b00),
    .write_pixel  (16'd0),
    .read_request (request3[4]),
    .read_addr    (addr3[4]),
    .read_grant   (grant3[4]),
    .read_valid   (read_valid3[4]),
    .read_data    (read_word3),
    .write_request(),
    .write_addr   (),
    .write_word   (),
    .write_grant  (1'b0)
  );

  mce_line_window u_window_g2 (
    .clk          (clk_pyramid),
    .rst          (rst),
    .clear        (start1),
    .base         (base_g2),
    .words        (words_g2),
    .pop          (step1 & coarse_pop1),
    .ready        (ready_g2),
    .taps         (taps_g2),
    .write_line   (coarse_produce1),
    .write_slot   (coarse_slot1),
    .write_pixel  ({2'b00, coarse_value1}),
    .read_request (request3[5]),
    .read_addr    (addr3[5]),
    .read_grant   (grant3[5]),
    .read_valid   (read_valid3[5]),
    .read_data    (read_word3),
    .write_request(request3[2]),
    .write_addr   (addr3[2]),
    .write_word   (write_word3[2]),
    .write_grant  (grant3[2])
  );

  // R1 lines are written from the reconstruct and read three lines a row. The last
  // three rows go to the top of L0 once level 0 has left the frame, so level 1 can
  // finish the frame without waiting for the output to release an L3 line.

  assign r1_tail_base = 8'd0 - (words_r1 + (words_r1 << 1));

  // rows and bases of the three tail rows, settled long before the first is needed
  always_ff @(posedge clk_pyramid) begin
    r1_tail_row1 <= r1_tail_row + 10'd1;
    r1_tail_row2 <= r1_tail_row + 10'd2;
    r1_tail_base1 <= r1_tail_base + words_r1;
    r1_tail_base2 <= r1_tail_base + (words_r1 << 1);
  end

  always_ff @(posedge clk_pyramid) begin
    r1_write_tail <= (r1_write_row >= r1_tail_row);
  end

  assign r1_write_grant = r1_write_tail ? grant0[2] : grant3[0];

  // the last three rows, in order from the top of L0 down by three lines
  assign r1_tail_addr = ((r1_write_row == r1_tail_row2) ? r1_tail_base2 : (r1_write_row == r1_tail_row1) ? r1_tail_base1 : r1_tail_base) + r1_write_words;

  always_ff @(posedge clk_pyramid) begin
    if (rst | recon_start) begin
      r1_write_position <= '0;
      r1_hold_valid <= 1'b0;
      r1_write_row <= '0;
      r1_write_words <= '0;
    end else begin
      if (r1_push) begin
        for (int p = 0; p < 15; p++) begin
          if (r1_write_position == 4'(p)) begin
            r1_write_word[16 * p +: 16] <= r1_pixel;
          end
        end
        r1_write_position <= r1_write_position + 4'd1;
      end
      if (r1_push & (r1_write_position == 4'd15)) begin
        r1_hold_word <= {r1_pixel, r1_write_word};
        r1_hold_valid <= 1'b1;
      end else if (r1_write_grant) begin
        r1_hold_valid <= 1'b0;
      end
      if (r1_write_grant) begin
        if (r1_write_words == words_r1 - 8'd1) begin
          r1_write_words <= '0;
          r1_write_row <= r1_write_row + 10'd1;
        end else begin
          r1_write_words <= r1_write_words + 8'd1;
        end
      end
    end
  end

  // the top of L0 is open to the R1 rows once level 0 has finished their frame
  always_ff @(posedge clk_pyramid) begin
    if (rst | recon_start) begin
      r1_tail_open <= 1'b0;
    end else if ((state0 == RUN) & finished0 & pass0) begin
      r1_tail_open <= 1'b1;
    end
  end

  assign request3[0] = r1_hold_valid & ~r1_write_tail;
  assign write3 = 9'b0_0000_0111;
  assign addr3[0] = (r1_write_row[0] ? base_r1_odd : base_r1) + r1_write_words;
  assign write_word3[0] = r1_hold_word;
  assign write_word3[8:3] = '0;

  // rows of the three readers, registered before their addresses are formed
  logic [2:0][9:0] r1_row_q;
  logic [2:0][7:0] r1_word_q;

  always_ff @(posedge clk_pyramid) begin
    for (int role = 0; role < 3; role++) begin
      logic [9:0] half;
      logic       even;
      half = r1_fetch_line[role] >> 1;
      even = ~r1_fetch_line[role][0];
      case (role)
        0: r1_row_q[role] <= even ? ((half == 10'd0) ? 10'd1 : half - 10'd1) : half;
        1: r1_row_q[role] <= half;
        default: r1_row_q[role] <= (half + 10'd1 == r1_height) ? r1_height - 10'd2 : half + 10'd1;
      endcase
      r1_word_q[role] <= r1_fetch_word[role];
    end
  end

  logic [2:0][7:0] r1_base_q;
  logic [2:0][9:0] r1_row_qq;
  logic [2:0][7:0] r1_word_qq;

  always_ff @(posedge clk_pyramid) begin
    for (int role = 0; role < 3; role++) begin
      r1_fetch_tail[role] <= (r1_row_q[role] >= r1_tail_row);
      if (r1_row_q[role] >= r1_tail_row) begin
        r1_base_q[role] <= (r1_row_q[role] == r1_tail_row2) ? r1_tail_base2 : (r1_row_q[role] == r1_tail_row1) ? r1_tail_base1 : r1_tail_base;
      end else begin
        r1_base_q[role] <= r1_row_q[role][0] ? base_r1_odd : base_r1;
      end
      r1_row_qq[role] <= r1_row_q[role];
      r1_word_qq[role] <= r1_word_q[role];
    end
  end

  always_comb begin
    for (int role = 0; role < 3; role++) begin
      r1_fetch_addr[role] = r1_base_q[role] + r1_word_qq[role];
      r1_fetch_allow[role] = (r1_row_qq[role] < r1_write_row)
                           | ((r1_row_qq[role] == r1_write_row) & (r1_word_qq[role] < r1_write_words));
    end
  end

  for (genvar role = 0; role < 3; role++) begin : g_r1_reader
    logic         grant;
    logic         valid;
    logic [255:0] data;

    assign request3[6 + role] = r1_read_request[role] & ~r1_read_tail[role];
    assign addr3[6 + role] = r1_read_addr[role];
    assign grant = r1_read_tail[role] ? grant0[3 + role] : grant3[6 + role];
    assign valid = read_valid0[3 + role] | read_valid3[6 + role];
    assign data = read_valid0[3 + role] ? read_word0 : read_word3;

    mce_line_reader #(.DEPTH((role == 0) ? 3 : 2), .SETTLE(3)) u_reader (
      .clk         (clk_pyramid),
      .rst         (rst),
      .clear       (recon_start),
      .words       (words_r1),
      .fetch_index (r1_fetch_index[role]),
      .fetch_line  (r1_fetch_line[role]),
      .fetch_word  (r1_fetch_word[role]),
      .fetch_addr  (r1_fetch_addr[role]),
      .fetch_select(r1_fetch_tail[role]),
      .fetch_allow (r1_fetch_allow[role]),
      .read_request(r1_read_request[role]),
      .read_addr   (r1_read_addr[role]),
      .read_select (r1_read_tail[role]),
      .read_grant  (grant),
      .read_valid  (valid),
      .read_data   (data),
      .pop         (r1_pop),
      .ready       (r1_reader_ready[role]),
      .pixel       (r1_taps[role])
    );
  end

  assign r1_ready = &r1_reader_ready;

  // an old line is released once its word is read for the last time
  always_ff @(posedge clk_pyramid) begin
    if (rst | recon_start) begin
      released_any <= 1'b0;
      released_row <= '0;
      released_words <= '0;
    end else if (request3[6] & grant3[6] & ~r1_fetch_line[0][0] & (r1_fetch_line[0] >= 10'd2)) begin
      released_any <= 1'b1;
      released_row <= r1_row_qq[0];
      released_words <= r1_word_qq[0] + 8'd1;
    end
  end

  mce_line_arbiter #(.PORTS(PORTS3)) u_arbiter3 (
    .clk           (clk_pyramid),
    .rst           (rst),
    .request       (request3),
    .write         (write3),
    .addr          (addr3),
    .write_word    (write_word3),
    .grant         (grant3),
    .read_valid    (read_valid3),
    .mem_read      (mem_read3),
    .mem_write     (mem_write3),
    .mem_addr      (mem_addr3),
    .mem_write_word(mem_write_word3)
  );

  mce_sram_256x256 u_line3 (
    .clk       (clk_pyramid),
`ifdef MCE_MACRO_CLOCK_GATE
    .scan_en   (scan_en),
`endif
    .read      (mem_read3),
    .write     (mem_write3),
    .addr      (mem_addr3),
    .write_data(mem_write_word3),
    .read_data (read_word3)
  );

  // band FIFO of the last four lines of band 0 in pass one
  logic [9:0] drain_x;
  logic [9:0] drain_y;
  logic       drain_last;
  logic       drain_push;

  assign band_tail0 = (band_y0 + 10'd4 >= height0);
  assign band_start = start0 & ~pass0;
  assign band_push = step0 & band_valid0 & ~pass0 & band_tail0;
  assign band_value = band_value0;
  assign drain_last = (drain_y == count_height - 10'd1) & (drain_x == count_last_x);
  assign drain_push = band_out_valid & (cnt_count[0] < 2'd2);
  assign band_out_pop = drain_push;

  always_ff @(posedge clk_pyramid) begin
    if (rst) begin
      count_height <= 10'd64;
      count_last_x <= 10'd127;
    end else if (band_start) begin
      count_height <= height0;
      count_last_x <= last_x0;
    end
  end

  always_ff @(posedge clk_pyramid) begin
    if (rst | band_start) begin
      drain_x <= '0;
      drain_y <= height0 - 10'd4;
    end else if (drain_push) begin
      if (drain_x == count_last_x) begin
        drain_x <= '0;
        drain_y <= drain_y + 10'd1;
      end else begin
        drain_x <= drain_x + 10'd1;
      end
    end
  end

  // counts, one queue a level
  assign cnt_push[0] = (step0 & band_valid0 & ~pass0 & ~band_tail0) | drain_push;
  assign cnt_entry[0] = drain_push ? {drain_x, drain_y, band_out_value, drain_last} : {band_x0, band_y0, band_value0, band_last0};
  assign cnt_push[1] = step1 & band_valid1 & ~pass1;
  assign cnt_entry[1] = {band_x1, band_y1, band_value1, band_last1};
  assign cnt_push[2] = step1 & coarse_produce1 & ~pass1;
  assign cnt_entry[2] = {coarse_column1, coarse_row1, 2'b00, coarse_value1, (coarse_row1 == last_row2) & (coarse_column1 == last_col2)};

  for (genvar level = 0; level < 3; level++) begin : g_count
    mce_line_fifo #(.WIDTH(ENTRY), .DEPTH(2), .PUSHES(1)) u_queue (
      .clk       (clk_pyramid),
      .rst       (rst),
      .clear     (1'b0),
      .push_count(cnt_push[level]),
      .push_data (cnt_entry[level]),
      .pop       (cnt_valid[level] & cnt_ready[level]),
      .empty     (cnt_empty[level]),
      .head      (cnt_head[level]),
      .count     (cnt_count[level])
    );

    assign cnt_valid[level] = ~cnt_empty[level];
    assign {cnt_x[level], cnt_y[level], cnt_value[level], cnt_last[level]} = cnt_head[level];
    assign cnt_set[level] = count_set[level];
  end

  // map requests of the bands
  assign map_push[0] = step0 & band_valid0 & pass0;
  assign map_entry[0] = {band_x0, band_y0, band_value0, band_last0};
  assign map_push[1] = step1 & band_valid1 & pass1;
  assign map_entry[1] = {band_x1, band_y1, band_value1, band_last1};

  for (genvar level = 0; level < 2; level++) begin : g_map
    mce_line_fifo #(.WIDTH(ENTRY), .DEPTH(4), .PUSHES(1)) u_queue (
      .clk       (clk_pyramid),
      .rst       (rst),
      .clear     (1'b0),
      .push_count(map_push[level]),
      .push_data (map_entry[level]),
      .pop       (map_pop[level]),
      .empty     (map_empty[level]),
      .head      (map_head[level]),
      .count     (map_count[level])
    );
  end

  // the residual is mapped again for every R1 row that needs it, two or three lines a column
  always_comb begin
    m2_push_count = '0;
    m2_entry = '0;
    if (step1 & expand_valid1 & pass1) begin
      if (expand_odd1) begin
        m2_push_count = 2'd2;
        m2_entry[0] = {coarse_column1, expand_rows1[1], 2'b00, expand_taps1[1], 1'b0};
        m2_entry[1] = {coarse_column1, expand_rows1[2], 2'b00, expand_taps1[2], 1'b0};
      end else begin
        m2_push_count = 2'd3;
        m2_entry[0] = {coarse_column1, expand_rows1[0], 2'b00, expand_taps1[0], 1'b0};
        m2_entry[1] = {coarse_column1, expand_rows1[1], 2'b00, expand_taps1[1], 1'b0};
        m2_entry[2] = {coarse_column1, expand_rows1[2], 2'b00, expand_taps1[2], 1'b0};
      end
      // the last group of the frame closes the level
      if ((expand_line1 == height1 - 10'd1) & (coarse_column1 == last_col2)) begin
        m2_entry[int'(m2_push_count) - 1][0] = 1'b1;
      end
    end
  end

  mce_line_fifo #(.WIDTH(ENTRY), .DEPTH(6), .PUSHES(3)) u_queue_m2 (
    .clk       (clk_pyramid),
    .rst       (rst),
    .clear     (1'b0),
    .push_count(m2_push_count),
    .push_data (m2_entry),
    .pop       (map_pop[2]),
    .empty     (map_empty[2]),
    .head      (map_head[2]),
    .count     (m2_count)
  );

  // requests leave from registers, and go while the level is ready
  for (genvar level = 0; level < 3; level++) begin : g_map_port
    assign map_valid[level] = map_held[level] & map_ready[level];
    assign map_pop[level] = ~map_empty[level] & (~map_held[level] | map_valid[level]);

    always_ff @(posedge clk_pyramid) begin
      if (rst) begin
        map_held[level] <= 1'b0;
      end else if (map_pop[level]) begin
        map_held[level] <= 1'b1;
      end else if (map_valid[level]) begin
        map_held[level] <= 1'b0;
      end
      if (map_pop[level]) begin
        {map_x[level], map_y[level], map_value[level], map_done[level]} <= map_head[level];
      end
    end

    assign map_set[level] = map_frame_set[level];
  end

  // words of the bands sent, for the line memory interlocks
  always_ff @(posedge clk_pyramid) begin
    if (rst | start0) begin
      band0_pushed <= '0;
    end else if (map_push[0]) begin
      band0_pushed <= band0_pushed + 20'd1;
    end
  end

  // interlocks hold in every phase
  always_ff @(posedge clk_pyramid) begin
    if (!rst) begin
      assert (!(map_push[0] && !ring_free)) else $error("band-delay ring word written before its last read");
      assert (!(map_push[1] && !r1_free)) else $error("R1 word written before its last read");
      assert (!(drain_push && step0 && band_valid0 && !pass0 && !band_tail0)) else $error("band FIFO drain met a direct count");
      // L3 holds the G1 and G2 windows from word 0 and two R1 lines at the top
      assert (!(state1 == START && recon_busy && (words_g1 + words_g2 > base_r1))) else $error("L3 windows reach the R1 lines");
      assert (!(state0 == START && !pass0 && recon_busy && r1_tail_used && (width0[10:2] > {1'b0, r1_tail_base}))) else $error("L0 window reaches the R1 rows");
      assert (!(r1_push && r1_write_position == 4'd15 && r1_hold_valid && !r1_write_grant)) else $error("R1 word held too long");
    end
  end

  // clock of the unit: on while a frame, a queue, the R1 lines or the band FIFO
  // drain is active, and for a few clocks after, so that reads in flight land
  logic       active;
  logic [3:0] linger;

  assign active = (state0 != IDLE) | (state1 != IDLE) | pending1 | in_valid
                | ~queues_empty | recon_busy | r1_push | r1_hold_valid | band_out_valid;

  always_ff @(posedge clk_pyramid) begin
    if (rst | active) begin
      linger <= 4'd15;
    end else if (linger != 4'd0) begin
      linger <= linger - 4'd1;
    end
  end

  mce_clock_gate u_gate (
    .clk        (clk),
    .enable     (rst | active | (linger != 4'd0)),
    .test_enable(scan_en),
    .gated_clk  (clk_pyramid)
  );

endmodule
