===============
First placement
===============

Run R1 placed the first synthesized netlist of the full RTL (69,530 cells,
20,312 registers, 11,094 um2 of standard cells beside 19,599 um2 of macros)
with the plan's settings, before the flow took in scan. The outline came out
at 341.28 x 170.64 um, which leaves 24.0 um of the core's width beside the
planned macro row of 317.32 um. Runs R2 to R5 placed the same netlist with
the L0/L3 channel at 38 um and the L1/L2 channel at 24 um (a row of
337.32 um), at four row fills.

The pictures are drawn by ``make picture`` from the placed DEF. The one
below is R9, the netlist with scan flops and the committed settings.

.. image:: placement.png
   :width: 600

The floorplan check passed on every run (1,003 checks: outline 2:1 with the
long edge south, 52.5 to 52.7% starting utilization and 53.5 to 53.8% after
placement, macro order, faces, abutment and channel widths, halos, pin sides
and order, routing layers). The placement checks of CI passed on R1 and R6:
the layout constraints read without a warning, no endpoint is untimed, the
macros are legal and every supply pin reaches the M9 pins.

In R1, slot placement found 9,074 sliced registers: 5,096 for the L0/L3 channel,
2,570 for L1/L2 and 1,408 for the three bank pairs. Another 830 registers
have "word" in their name but reach no macro pin within four cells (word
counters and the sweep lanes' inner words), and are placed with the rest.
The two line channels hold these registers (R9):

======================================================  ======  =========
Registers                                               L0/L3   L1/L2
======================================================  ======  =========
Macro read data (``u_line*.read_data``)                 512     512
Window words (``u_window*``: cur, next, write)          2,752
R1 reader words (``g_r1_reader``: spare, read)          1,406
R1 hold and write words                                 496
Ring reader words (``u_ring_reader``: spare, read)              1,289
Band reader words (``u_band_reader``: spare, read)              512
Ring write word                                                 256
Total                                                   5,166   2,569
======================================================  ======  =========

=======  ==========  ========  ========  ===========  ===================
Run      Channels    Row fill  WNS (ps)  Slots        Global routing
=======  ==========  ========  ========  ===========  ===================
R1       28 and 14   75%       -17.0     69.0%        no overflow
R2       38 and 24   75%       +22.3     87.4%        no overflow
R3       38 and 24   80%       +26.6     93.1%        5%, peak 138%
R4       38 and 24   85%       +17.4     98.0%        7%, peak 156%
R5       38 and 24   90%       +19.4     99.6%        7%, peak 149%
=======  ==========  ========  ========  ===========  ===================

In R1 the bank channels hold all their registers at their slots, but the
L0/L3 channel places 3,558 of 5,096 within one row and the L1/L2 channel
1,297 of 2,570. Both are full on their read halves, where every register
that takes a word from ``rd_out`` is placed. The worst path of R1 lies
inside the level-1 blend (``column_weight_4`` to ``top_5``, slack -17.0 ps).
Synthesis reported the same path of the level-2 blend as its latest, met by
3 ps. In R2 to R5 these paths met, so the miss is within the spread of
placement.

R4 is the first setting that meets the slot target (98.0% within one row
against 95%), with timing met after placement. Its global-routing overflow
lies in the L0/L3 channel, at a level that detailed routing usually clears,
but the clock tree and the hold buffers budgeted for the channels still
have to fit beside it. The widths of R2 to R5 differ from the plan's 28 and
14 um, so the flow keeps the plan's values until that change has been
reviewed.

.. image:: wide_channels.png
   :width: 600

=======================  =============  =============
Figure                   R1             R4
=======================  =============  =============
Standard cells           73,510         73,504
Added by repair          4,662          4,368
Taps                     7,282          7,282
SLVT share               2.2%           3.9%
Design area (um2)        31,198         31,179
Static drop VDD, VSS     0.66%, 0.59%   0.89%, 0.85%
=======================  =============  =============

Scan
====

Runs R6 to R8 repeat the placement after the flow took in the scan swap
(every flop to its SDFH twin before the outline is sized) and the stitch of
eight chains of 2,539 flops after global placement. The scan flops are a
quarter wider, so the standard cells grow to 12,574 um2 and the outline to
349.92 x 174.96 um, 32.6 um wider than the planned row.

=======  ==========  ========  ========  ===========  ===================
Run      Channels    Row fill  WNS (ps)  Slots        Global routing
=======  ==========  ========  ========  ===========  ===================
R6       28 and 14   75%       -133.6    61.2%        no overflow
R7       44 and 28   75%       +17.0     83.3%        6%, peak 137%
R8       44 and 28   85%       +36.9     92.2%        13%, peak 235%
R9       28 and 14   75%       -171.6    60.9%        6%, peak 131%
=======  ==========  ========  ========  ===========  ===================

R9 is R6 with the sweep's 256 word registers moved from the level-0 and
level-2 channels, where the trace had met their buses first, to the level-1
channel, where the plan runs the shared bank buses.

R6 misses timing on the level-1 blend again (``column_weight_4`` to
``drop_5``, -133.6 ps, TNS -6,281 ps) through a chain of FAx1 cells, and
the scan flops' slower clock-to-output adds to it. R9 misses on the level-0
blend (``column_remainder_2`` to ``column_weight_3``, -171.6 ps). These
paths met in R7 and R8, so they are sensitive to where placement puts the
blends. Setup repair in R9 started from -447 ps on 8,673 endpoints, most of
them the scan enable pins, which the layout constraints time from an input
delay of 380 ps across 20,312 flops. No setting tried
meets the slot target with scan and leaves a channel that routes: the wider
flops need more row than R8 gives at 85% fill, and the L0/L3 channel
already overflows there. The register count in the line channels has to
fall (the ring reader's prefetch words and the window words are most of
it), or the channels grow beyond the outline's spare width.

Not run: the clock tree, hold, detailed routing and DRC. Timing is from
placement parasitics with ideal clocks in the layout constraints, which time
the scan ports as well as mode ``func``. The static drop comes from default
activity with the typical-only macro views and is an estimate.
