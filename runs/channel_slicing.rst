================
Channel slicing
================

Layout S3 did not close detailed routing in the L0/L3 channel (5,528
violations, 433 shorts). The channel then held 5,546 sliced registers,
because the slot placement took every register up to four cells from a macro
pin: the read-data registers, and behind them the line readers, the window
words and their spare words. The channel is 28 um wide between two macros that
block M1 to M4, so every output of those registers that goes to the logic
below leaves by the channel's mouth. Widening the channel does not change that
count.

Runs P11 to P16 placed the netlist of commit e2eef1a and judged each
placement on global routes before the clock tree (``flow/route_estimate.tcl``).
The column "Over" is the share of the die that the router's estimate puts
above what detailed routing can fill, with the tightest spot. P11 to P14 ran
the slot placement of commit 7b637ed with the trace depth of its settings
changed as the table says. P15 and P16 ran the slot placement of commit
40ceb4f, which slices only the word registers on the macro ports: the
read-data register on ``rd_out``, and the write-word registers that reach
``wd_in`` through the write select alone.

===  ===============================  ========  ==============  =====  =============================  =========  =========  ======
Run  Sliced registers                 Widths    Sliced (L0/L3)  Slots  Over, tightest spot            WNS place  WNS route  Cells
===  ===============================  ========  ==============  =====  =============================  =========  =========  ======
P11  up to four cells from a pin      44/28 um  9,514 (5,546)   79.5%  5.6%, 126% at (76.4, 91.2)     +31.9      -179.2     78,054
P12  read-data registers only         plan      1,792 (512)     100%   0.1%, 114% at (143.6, 101.5)   +20.5      +15.7      76,359
P13  up to one cell from a pin        plan      2,560 (1,024)   100%   0.1%, 114% at (143.6, 94.6)    +20.4      +19.8      76,323
P14  up to two cells from a pin       plan      4,853 (2,533)   99.7%  2.6%, 119% at (207.5, 99.2)    +27.7      -6.7       76,558
P15  word registers                   plan      3,584 (1,536)   100%   1.1%, 118% at (180.1, 124.3)   +35.9      +26.3      76,317
P16  word registers                   L1 24 um  3,584 (1,536)   100%   0.5%, 118% at (150.5, 100.3)   +16.4      -4.4       75,982
===  ===============================  ========  ==============  =====  =============================  =========  =========  ======

Widths are those of the L0/L3 and L1/L2 channels (P11), the plan's 28 um and
14 um, or the plan's with the level-1 pair channel at 24 um (P16). Slack is
in ps at SS, after placement from placement parasitics and after global
routing from global routes, both with ideal clocks. P11 takes the earlier
slicing into the widest channels that the outline allows, and is worse than
S3 on both counts. Registers behind the read-data registers are what crowds
the channel, and the timing-driven placer puts them nearer their logic.

P12 and P13 route best but leave most write-word registers out of the slices,
so they do not place the bank and line words by script as the floorplan
requires. P15 slices every word register on a macro port. Its tightest spot
lies in the level-1 pair channel, where the sweep's shared buses come down
beside the pair's own word registers, and P16 widens that channel from 14 to
24 um, which halves the area over capacity. The macro row is then 327.3 um in
the 354.2 um core. The flow takes the slicing and widths of P16 from commit
40ceb4f on.

Registers behind the word registers
===================================

P17 and P18 tested whether the 5,802 registers behind the word registers
(line readers, window words and band readers of L0, L3 and L2) can also be
placed by script in bit slices without sending their wires through the
channel. Each register took a row of an apron under its channel's mouth, in
the order of its pin's height, so that a bit's registers lie together and the
bits keep the order of the pins. The word registers stayed as in P16. Both
runs used a scratch copy of the slot placement, which was not committed.

===  ======================================  =====  ==============================  =========  =========  ======
Run  Apron                                   Slots  Over, tightest spot             WNS place  WNS route  Cells
===  ======================================  =====  ==============================  =========  =========  ======
P17  channel and 16 um each side, rows 75%   100%   12.2%, 196% at (53.6, 58.1)     -14.6      -792.0     80,637
P18  channel and 30 um each side, rows 40%   100%   10.9%, 195% at (43.3, 95.8)     +26.7      -633.2     77,821
===  ======================================  =====  ==============================  =========  =========  ======

A packed apron cuts the readers off from the selects and the window
arithmetic that they feed, so those wires cross the apron from every side. P17
is crowded at the apron's foot and P18 at the mouth of the L0/L3 channel, and
neither comes near routing. The readers and window words therefore stay with
their logic, and the slices hold the word registers on the macro ports.

Window words in a widened channel
=================================

The registers behind the read-data registers are shift registers in bit
order. A window word moves down by 64 bits a column and shows its lowest 64
bits as four 16-bit taps, and a reader word moves down by 16 bits a pixel
and shows its lowest 16. Bit ``i`` of every such word is loaded from bit
``i`` of the read word, so in the order of the pins a register's data input
lies beside its read-data register, its shift neighbour at most 9.2 um away,
and only the taps leave, from the lowest 9.2 um of the read pins, next to
the channel's mouth. In P16 the placer already lays the window words below
the mouth in nearly that order (the height of the G0 window words follows
their bit with a correlation of 0.93). The aprons of P17 and P18 kept the
order but moved the registers away from their read-data registers and from
the multiplexers in front of them. Ordering a reader by the pixel bit that
each register reaches would gather the sixteen bits that shift into one
pixel bit, but would send every read-data bit to a different place, so that
order was not run.

Runs P19 to P21 therefore place the registers at their read pin's height,
beside the read-data register, in an L0/L3 channel widened from 28 to 53.8
um. That takes all of the 26.9 um of spare core width but the 0.56 um left at
each end of the macro row for the halos. P19 slices the 1,984 window words of the G0, G1, G2
and expand windows, P20 adds the 1,786 words of the three R1 readers (six of
the 1,792 are fed from no read-data register), and P21 adds only their head
words. A reader word fed from both macros goes to the side that holds fewer.
The settings ``line_slices`` and ``line_slice_patterns`` select each run,
and ``make slot-map`` regenerates the slot map for the wider channel.

===  =======================================  ========  ==============  =====  ==============================  =========  =========  ======
Run  Sliced registers                         L0/L3     Sliced (L0/L3)  Slots  Over, tightest spot             WNS place  WNS route  Cells
===  =======================================  ========  ==============  =====  ==============================  =========  =========  ======
P16  word registers                           28 um     3,584 (1,536)   100%   0.5%, 118% at (150.5, 100.3)    +16.4      -4.4       75,982
P17  P16 and aprons, rows 75%                 28 um     --              100%   12.2%, 196% at (53.6, 58.1)     -14.6      -792.0     80,637
P18  P16 and aprons, rows 40%                 28 um     --              100%   10.9%, 195% at (43.3, 95.8)     +26.7      -633.2     77,821
P19  P16 and the window words                 53.8 um   5,568 (3,520)   100%   0.9%, 118% at (82.1, 92.3)      +16.6      +4.6       76,273
P20  P19 and every R1 reader word             53.8 um   7,354 (5,306)   68.8%  4.9%, 138% at (78.7, 92.3)      +16.6      -356.9     76,469
P21  P19 and the R1 reader head words         53.8 um   6,330 (4,282)   100%   1.9%, 120% at (78.7, 92.3)      +27.9      +24.4      76,324
===  =======================================  ========  ==============  =====  ==============================  =========  =========  ======

Figures are as in the first table. Over the 137 rows beside the read pins,
the placed cells fill 15.2 um of the 27.0 um row in P16, 41.0 of 52.8 um in
P19 (24.6 um of it sliced), 43.8 in P21 and 45.6 in P20. P20 reaches the
slices' 75% share of a row, so 2,297 of its line words end up more than a
row from their slots (5.2 um at most), and the reader words miss setup by up
to 357 ps through the crowded mouth::

  [INFO GRT-9011] Tightest area (78.7, 92.3) (80.9, 94.6) um: 138% of what detailed routing can fill; 4.9% of the die is above 100%.
  u_pyramid.g_r1_reader[0].u_reader.read_word[51]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  816.6 1173.6 -356.9 (VIOLATED)

A first P21, which gave each reader word to the first read-data register
that its trace reached, put two thirds of them beside L3 and missed by 32.4
ps at the G1 window words (1.6%, 120%). P19 and P21 met P16's timing on
global routes and went on through the whole flow with 4 threads, in 3.6 and
6.4 minutes. Both route without violations, with every sliced register
within one row of its slot and the floorplan check passing 1,003 of 1,003.

=======================================  ==============  ==============  ==============
Figure                                   S5              P19             P21
=======================================  ==============  ==============  ==============
Sliced registers                         3,584           5,568           6,330
Die above capacity after the tree        0.6%            1.1%            2.3%
Tightest spot after the tree             116%            119%            120%
Router violations, first pass            7,141           8,484           13,249
Router violations left                   0               0               0
Setup, flow's extraction, SS (ps)        +1.9            +28.8           +15.1
Hold, flow's extraction, FF (ps)         +6.4            +3.7            +5.2
Hold buffers after the tree              2,580           2,281           2,349
Macro clock lead at FF (ps)              32.4 to 40.0    30.4 to 38.8    32.3 to 37.5
Standard cells (no fill or taps)         82,423          81,016          81,528
Design area (um2)                        33,940          33,802          33,877
=======================================  ==============  ==============  ==============

The tightest spot of both runs lies beside L3, at or just above the mouth of
the L0/L3 channel, where the taps of the three L3 windows leave and their
selects come in::

  [INFO GRT-9011] Tightest area (77.5, 92.3) (79.8, 94.6) um: 119% of what detailed routing can fill; 1.1% of the die is above 100%.
  [INFO RCX-0910] Routed: setup slack 28.793, total 0.000, hold slack 3.684, pins at or over limits 0.

Row length limits the slicing. A channel row of 0.27 um faces about 1.9 bits
of each macro, so each register per bit of a pair takes about 2.5 um of row.
The sliced registers fill 47% of a row beside the read pins in P19, which
routes with margin, 61% in P21, which routes with 2.3% of the die over
capacity after the tree against 0.6% in S5, and 74% in P20, which fails.
Slicing all 5,802 puts 16.75 registers a bit in the L0/L3 rows (two
read-data registers, 7.75 window words and 7 reader words), about 42 um of
flops, and 10 a bit in the L1/L2 rows (two read-data registers and 8 ring
and band reader words), about 25 um. At P21's share that needs channels of
about 70 and 42 um, 16 um more than P19's 53.8 um and 28 um more than the
plan's 14 um. P19 has already taken all the spare core width, and the outline
is at the die-area goal of the limits (62,743 of 62,750 um2). The window
words fit, the R1 head words fit with less margin, and the spare words do
not.

The flow as committed keeps the floorplan of S5 (``line_slices`` 0), and
its placement with that setting is the same as P16's to the byte. P19 takes
all the spare core width and still leaves every reader word with its logic,
the 1,792 of the R1 readers and the 2,048 of the ring and band readers of the
L1/L2 pair. Before P19 or P21 can
be the chosen floorplan, the changed floorplan needs the same review as rows
C2 to C5 of the design review, from the requirements and the specification
alone, and a sign-off run. Neither has been made, so the design review has
no row for it. Not checked on P19 and P21: the sign-off command (DRC, LVS,
IR drop, the shift mode and the TT corner), and the testbench on their
netlists.
