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
