module mce_pyr_level #(
  parameter int LINE_PAD = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic                 step,
  input  logic [9:0]           last_x,
  input  logic [9:0]           height,

  // pixels at the current position
  input  logic [13:0]          incoming,
  input  logic [3:0][15:0]     own_taps,
  input  logic [3:0][15:0]     coarse_taps,

  // what the next step does
  output logic [9:0]           line,
  output logic [9:0]           column,
  output logic                 own_input,
  output logic                 own_pop,
  output logic [1:0]           own_slot,
  output logic                 coarse_pop,
  output logic                 coarse_produce,
  output logic [13:0]          coarse_value,
  output logic [9:0]           coarse_row,
  output logic [9:0]           coarse_column,
  output logic [1:0]           coarse_slot,
  output logic                 expand_valid,
  output logic                 expand_odd,
  output logic [2:0][13:0]     expand_taps,
  output logic [2:0][9:0]      expand_rows,
  output logic [9:0]           expand_line,
  output logic                 band_valid,
  output logic [15:0]          band_value,
  output logic [9:0]           band_x,
  output logic [9:0]           band_y,
  output logic                 band_last,
  output logic                 finished
);

  localparam int BAND_DELAY = 17;

  // A padded line closes its own right edge: the last coarse column comes at column
  // width+1 and a spare coarse step at width+3 sends the last two fine columns, so a
  // line never waits for the next one. The padding must exceed the band delay by
  // two for the last band pixel to leave inside the line. Unpadded lines are closed
  // by the next line.
  localparam logic [9:0] PAD = 10'(LINE_PAD);
  localparam logic [9:0] TAIL = (LINE_PAD == 0) ? 10'd20 : 10'd2;

  typedef struct packed {
    logic           input_line;
    logic           pop;
    logic [1:0]     band_slot;
    logic [4:0][2:0] select;
  } own_line_t;

  typedef struct packed {
    logic           reduce;
    logic           pop;
    logic           band;
    logic           odd;
    logic [9:0]     row;
    logic [2:0][9:0] rows;
    logic [2:0][2:0] select;
  } coarse_line_t;

  // Taps of a line, from the line number alone. Inside the frame the slot of tap i
  // is (t + i) mod 4. At the top edge row t-4+i folds to 4-i-t and at the bottom
  // edge to 2h+2-t-i, and since h is a multiple of four only the low bits matter.
  // The bottom edge starts at line h+4-i, which is kept in a register for each tap.
  function automatic own_line_t own_line(input logic [9:0] t, input logic [9:0] h, input logic [10:0] last_pop,
                                         input logic [4:0][10:0] fold);
    own_line_t result;
    logic top;
    logic bottom;
    logic [1:0] slot;
    logic entering;
    result.input_line = (t < h);
    result.pop = ({1'b0, t} <= last_pop);
    result.band_slot = t[1:0];
    for (int i = 0; i < 5; i++) begin
      top = ({1'b0, t} < 11'(4 - i));
      bottom = ({1'b0, t} >= fold[i]);
      if (top) begin
        slot = 2'(-(int'(t[1:0]) + i));
        entering = (t < h) && (int'(t) * 2 == 4 - i);
      end else if (bottom) begin
        slot = 2'(2 - int'(t[1:0]) - i);
        entering = 1'b0;
      end else begin
        slot = 2'(int'(t[1:0]) + i);
        entering = (t < h) && (i == 4);
      end
      result.select[i] = {entering, slot};
    end
    return result;
  endfunction

  // With k = t/2 the band row of a line is 2k-4, its coarse rows are k-3, k-2 and
  // k-1, and k-1 is the coarse row made on this line.
  function automatic coarse_line_t coarse_line(input logic [9:0] t, input logic [9:0] h, input logic [10:0] last_pop,
                                               input logic [9:0] past_half, input logic [9:0] half_less);
    coarse_line_t result;
    logic [9:0] k;
    logic top;
    logic bottom;
    k = t >> 1;
    top = (k == 10'd2);
    bottom = (k == past_half);
    result.reduce = ~t[0] && (t >= 10'd2) && (t <= h);
    result.pop = ({1'b0, t} <= last_pop);
    result.band = (t >= 10'd4) && ({1'b0, t} <= last_pop);
    result.odd = t[0];
    result.row = k - 10'd1;
    result.rows[1] = k - 10'd2;
    if (t[0]) begin
      result.rows[0] = k - 10'd2;
    end else if (top) begin
      result.rows[0] = 10'd1;
    end else begin
      result.rows[0] = k - 10'd3;
    end
    result.rows[2] = bottom ? half_less : k - 10'd1;
    result.select[0] = {result.reduce & ~t[0] & top, result.rows[0][1:0]};
    result.select[1] = {1'b0, result.rows[1][1:0]};
    result.select[2] = {result.reduce & ~bottom, result.rows[2][1:0]};
    return result;
  endfunction

  // positions of the step, the coarse columns and the band output
  logic [9:0]       t;
  logic [9:0]       x;
  own_line_t        own;
  own_line_t        own_next;
  logic [9:0]       coarse_t;
  logic [9:0]       coarse_x;
  logic [9:0]       coarse_last;
  logic [9:0]       coarse_wrap;
  logic [9:0]       line_end;
  logic             real_column;
  logic             spare_step;
  logic             at_end;
  logic             band_row_ok;
  logic             band_row_ok_ahead;
  logic             band_column_ok;
  coarse_line_t     coarse;
  coarse_line_t     coarse_next;
  logic [9:0]       band_t;
  logic [9:0]       band_col;

  // vertical reduce taps
  logic [14:0]      a1_outer;
  logic [14:0]      a1_inner;
  logic [16:0]      a1_mid;
  logic [4:0][13:0] a0_tap;
  logic [4:0]       a0_tag;
  logic [4:0]       a1_tag;
  logic [5:0][17:0] hr;
  logic [4:0]       hr_tag;
  logic [18:0]      hp_outer;
  logic [18:0]      hp_inner;
  logic [20:0]      hp_mid;
  logic [4:0]       hp_tag;
  logic [17:0]      outer_a;
  logic [17:0]      outer_b;
  logic [17:0]      inner_a;
  logic [17:0]      inner_b;
  logic [17:0]      centre;
  logic [21:0]      hs_pair;
  logic [21:0]      hs_mid;
  logic [4:0]       hs_tag;
  logic [13:0]      g_q;
  logic [4:0]       g_tag;
  logic             coarse_event;

  // expand and band
  logic [2:0][13:0] expand_source;
  logic [16:0]      vertical;
  logic [2:0][16:0] he;
  logic             he_first;
  logic             he_second;
  logic             operand_pending;
  logic [16:0]      pair_middle;
  logic [2:0][13:0] expand_held;
  logic             expand_held_odd;
  logic             expand_pending;
  logic             expand_first;
  logic             expand_second;
  logic [16:0]      pair_left;
  logic [17:0]      pair_sides;
  logic [19:0]      pair_centre;
  logic [16:0]      pair_centre4;
  logic [16:0]      pair_right4;
  logic [16:0]      pair_right;
  logic [19:0]      pair_even;
  logic [19:0]      pair_odd;
  logic [13:0]      e_q;
  logic [BAND_DELAY-1:0][13:0] band_tap;
  logic [BAND_DELAY-1:0]       band_tap_valid;
  logic [15:0]      b_q;
  logic             b_valid;
  logic [10:0]      band_end;

  assign coarse_last = {1'b0, last_x[9:1]};
  assign coarse_wrap = (LINE_PAD == 0) ? coarse_last : coarse_last + 10'd1;
  assign line_end = last_x + PAD;

  assign band_end = {1'b0, height} + 11'd3;

  // tag bits: valid, odd column, coarse step, left edge, right edge
  localparam int TAG_VALID = 4;
  localparam int TAG_ODD = 3;
  localparam int TAG_EVENT = 2;
  localparam int TAG_LEFT = 1;
  localparam int TAG_RIGHT = 0;

  logic event_column;
  logic right_column;

  always_comb begin
    if (LINE_PAD == 0) begin
      event_column = x[0] & ~((t == 10'd0) & (x == 10'd1));
      right_column = (x == 10'd1);
    end else begin
      event_column = x[0] & (x >= 10'd3) & (x <= last_x + 10'd4);
      right_column = (x == last_x + 10'd2);
    end
  end

  assign coarse_event = g_tag[TAG_VALID] & g_tag[TAG_EVENT];


  // step outputs
  assign line = t;
  assign column = x;
  assign own_input = own.input_line & real_column;
  assign own_pop = own.pop & real_column;
  assign own_slot = own.band_slot;
  assign coarse_pop = coarse_event & ~spare_step & coarse.pop;
  assign coarse_produce = coarse_event & ~spare_step & coarse.reduce;
  assign coarse_value = g_q;
  assign coarse_row = coarse.row;
  assign coarse_column = coarse_x;
  assign coarse_slot = coarse.row[1:0];
  assign expand_valid = coarse_event & ~spare_step & coarse.band;
  assign expand_odd = coarse.odd;
  assign expand_taps = expand_source;
  assign expand_rows = coarse.rows;
  assign expand_line = coarse_t - 10'd4;
  assign band_valid = b_valid & band_row_ok & band_column_ok;
  assign band_value = b_q;
  assign band_x = band_col;
  assign band_y = band_t - 10'd4;
  assign band_last = ({1'b0, band_t} == band_end) & (band_col == last_x);
  assign finished = at_end;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      expand_source[i] = coarse.select[i][2] ? g_q : coarse_taps[coarse.select[i][1:0]][13:0];
    end
    if (expand_held_odd) begin
      vertical = ({3'b000, expand_held[1]} + {3'b000, expand_held[2]}) << 2;
    end else begin
      vertical = {3'b000, expand_held[0]} + {3'b000, expand_held[2]} + ({1'b0, expand_held[1], 2'b00} + {2'b00, expand_held[1], 1'b0});
    end
  end

  // line constants, prepared a line ahead in two steps
  logic [9:0] own_target;
  logic [9:0] coarse_target;
  logic [10:0] last_pop;
  logic [4:0][10:0] fold;
  logic [9:0] past_half;
  logic [9:0] half_less;

  always_ff @(posedge clk) begin
    last_pop <= {1'b0, height} + 11'd3;
    past_half <= (height >> 1) + 10'd1;
    half_less <= (height >> 1) - 10'd2;
    for (int i = 0; i < 5; i++) begin
      fold[i] <= {1'b0, height} + 11'(4 - i);
    end
  end

  always_ff @(posedge clk) begin
    own_target <= t + 10'd1;
    coarse_target <= coarse_t + 10'd1;
    own_next <= own_line(own_target, height, last_pop, fold);
    coarse_next <= coarse_line(coarse_target, height, last_pop, past_half, half_less);
  end

  // the band row after the current one, ready before the band reaches it
  always_ff @(posedge clk) begin
    band_row_ok_ahead <= (band_t + 10'd1 >= 10'd4) & ({1'b0, band_t} + 11'd1 <= band_end);
  end

  // position counters, with flags for the position they hold
  always_ff @(posedge clk) begin
    if (rst | start) begin
      t <= '0;
      x <= '0;
      real_column <= 1'b1;
      at_end <= 1'b0;
      own <= own_line(10'd0, height, {1'b0, height} + 11'd3, '{default: 11'd2047});
      coarse_t <= '0;
      coarse_x <= '0;
      spare_step <= 1'b0;
      coarse <= coarse_line(10'd0, height, {1'b0, height} + 11'd3, (height >> 1) + 10'd1, (height >> 1) - 10'd2);
      band_t <= '0;
      band_col <= '0;
      band_row_ok <= 1'b0;
      band_column_ok <= 1'b1;
    end else if (step) begin
      if (x == line_end) begin
        x <= '0;
        t <= t + 10'd1;
        own <= own_next;
        real_column <= 1'b1;
        at_end <= (t == height + 10'd3) & (TAIL == 10'd0);
      end else begin
        x <= x + 10'd1;
        real_column <= (x < last_x);
        at_end <= (t == height + 10'd4) & (x + 10'd1 == TAIL);
      end
      if (coarse_event) begin
        if (coarse_x == coarse_wrap) begin
          coarse_x <= '0;
          coarse_t <= coarse_t + 10'd1;
          coarse <= coarse_next;
          spare_step <= 1'b0;
        end else begin
          coarse_x <= coarse_x + 10'd1;
          spare_step <= (LINE_PAD != 0) & (coarse_x + 10'd1 == coarse_wrap);
        end
      end
      if (b_valid) begin
        if (band_col == line_end) begin
          band_col <= '0;
          band_t <= band_t + 10'd1;
          band_row_ok <= band_row_ok_ahead;
          band_column_ok <= 1'b1;
        end else begin
          band_col <= band_col + 10'd1;
          band_column_ok <= (band_col < last_x);
        end
      end
    end
  end

  // datapath, advancing one position a step
  logic [4:0][13:0] tap;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      tap[i] = own.select[i][2] ? incoming : own_taps[own.select[i][1:0]][13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      a0_tag <= '0;
      a1_tag <= '0;
      hr_tag <= '0;
      hp_tag <= '0;
      hs_tag <= '0;
      g_tag <= '0;
      band_tap_valid <= '0;
      b_valid <= 1'b0;
      expand_pending <= 1'b0;
      operand_pending <= 1'b0;
    end else if (step) begin
      // vertical reduce, pairs then sum
      a0_tap <= tap;
      a0_tag <= {1'b1, x[0], event_column, x == 10'd3, right_column};
      a1_outer <= {1'b0, a0_tap[0]} + {1'b0, a0_tap[4]};
      a1_inner <= {1'b0, a0_tap[1]} + {1'b0, a0_tap[3]};
      a1_mid <= {1'b0, a0_tap[2], 2'b00} + {2'b00, a0_tap[2], 1'b0};
      a1_tag <= a0_tag;

      hr[0] <= {3'b000, a1_outer} + {1'b0, a1_inner, 2'b00} + {1'b0, a1_mid};
      for (int i = 1; i < 6; i++) begin
        hr[i] <= hr[i-1];
      end
      hr_tag <= a1_tag;

      // horizontal reduce with mirrored edges
      // The operands are picked as the sample shifts in, by the edge of the column
      // that enters, so after the shift outer is hr1 or hr5 with hr1 or hr3, and
      // inner is hr2 or hr4 with hr2.
      outer_a <= a1_tag[TAG_LEFT] ? hr[0] : hr[4];
      outer_b <= a1_tag[TAG_RIGHT] ? hr[2] : hr[0];
      inner_a <= a1_tag[TAG_LEFT] ? hr[1] : hr[3];
      inner_b <= hr[1];
      centre <= hr[2];

      hp_mid <= {1'b0, centre, 2'b00} + {2'b00, centre, 1'b0};
      hp_inner <= {1'b0, inner_a} + {1'b0, inner_b};
      hp_outer <= {1'b0, outer_a} + {1'b0, outer_b};
      hp_tag <= hr_tag;

      hs_pair <= {3'b000, hp_outer} + {1'b0, hp_inner, 2'b00};
      hs_mid <= {1'b0, hp_mid} + 22'd128;
      hs_tag <= hp_tag;

      g_q <= 14'(({1'b0, hs_pair} + {1'b0, hs_mid}) >> 8);
      g_tag <= hs_tag;

      // vertical expand, one step after each coarse column
      expand_pending <= coarse_event;
      if (coarse_event) begin
        expand_held <= expand_source;
        expand_held_odd <= coarse.odd;
        expand_first <= (coarse_x == ((LINE_PAD == 0) ? 10'd0 : coarse_wrap));
        expand_second <= (coarse_x == 10'd1);
      end
      operand_pending <= expand_pending;
      if (expand_pending) begin
        he[0] <= vertical;
        he[1] <= he[0];
        he[2] <= he[1];
        he_first <= expand_first;
        he_second <= expand_second;
      end
      if (operand_pending) begin
        pair_left <= he_second ? he[0] : he[2];
        pair_right <= he_first ? he[2] : he[0];
        pair_middle <= he[1];
      end

      // horizontal expand, two fine columns a coarse column, mirrored at the edges
      pair_sides <= {1'b0, pair_left} + {1'b0, pair_right};
      pair_centre <= {1'b0, pair_middle, 2'b00} + {2'b00, pair_middle, 1'b0};
      pair_centre4 <= pair_middle;
      pair_right4 <= pair_right;
      pair_even <= {2'b00, pair_sides} + pair_centre + 20'd32;
      pair_odd <= {1'b0, pair_centre4, 2'b00} + {1'b0, pair_right4, 2'b00} + 20'd32;
      if (~g_tag[TAG_ODD]) begin
        e_q <= 14'(pair_even >> 6);
      end else begin
        e_q <= 14'(pair_odd >> 6);
      end

      // band, the level minus the expanded coarse level
      band_tap[0] <= own_taps[own.band_slot][13:0];
      band_tap_valid[0] <= 1'b1;
      for (int i = 1; i < BAND_DELAY; i++) begin
        band_tap[i] <= band_tap[i-1];
        band_tap_valid[i] <= band_tap_valid[i-1];
      end
      b_q <= {2'b00, band_tap[BAND_DELAY-1]} - {2'b00, e_q};
      b_valid <= band_tap_valid[BAND_DELAY-1];
    end
  end

endmodule
