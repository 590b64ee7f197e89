===============
First placement
===============

Runs R1 to R8 placed the first synthesized netlist of the full RTL (69,530
cells, 20,312 registers, 11,094 um2 of standard cells beside 19,599 um2 of
macros) in the layout constraints, with the sweep's word registers in the
level-1 channel. R1 to R5 leave out the scan swap and stitch, and R6 to R8
include them, as the flow now does. R9 is the committed flow on the
second synthesized netlist (69,574 cells). The pictures are drawn by
``make picture`` from the placed DEF, the one below from R9.

.. image:: placement.png
   :width: 600

Without scan the outline is 341.28 x 170.64 um, 24.0 um wider than the
planned macro row of 317.32 um. The scan flops are a quarter wider, so with
them the standard cells grow to 12,574 um2 and the outline to 349.92 x
174.96 um, 32.6 um wider than the row. The floorplan check passed on every
run (1,003 checks: outline 2:1 with the long edge south, 52.4 to 52.7%
starting utilization and 53.5 to 54.0% after placement, macro order, faces,
abutment and channel widths, halos, pin sides and order, routing layers).
The placement checks of CI passed on R6 and R9: the layout constraints read
without a warning, no endpoint is untimed, the macros are legal and every
supply pin reaches the M9 pins.

Slot placement found 9,074 sliced registers: 5,096 for the L0/L3 channel,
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

=====  ====  ==========  ========  ========  ======  ===================
Run    Scan  Channels    Row fill  WNS (ps)  Slots   Global routing
=====  ====  ==========  ========  ========  ======  ===================
R1     no    28 and 14   75%       +24.3     69.0%   no overflow
R2     no    38 and 24   75%       -0.4      87.4%   no overflow
R3     no    38 and 24   80%       +6.7      93.1%   6%, peak 144%
R4     no    38 and 24   85%       -10.7     98.0%   7%, peak 147%
R5     no    38 and 24   90%       +12.5     99.6%   7%, peak 148%
R6     yes   28 and 14   75%       -73.3     61.2%   no overflow
R7     yes   44 and 28   75%       -126.3    83.3%   6%, peak 132%
R8     yes   44 and 28   85%       -104.0    92.2%   12%, peak 189%
R9     yes   28 and 14   75%       -171.6    60.9%   6%, peak 131%
=====  ====  ==========  ========  ========  ======  ===================

With the plan's channels the bank channels hold all their registers at
their slots, but the L0/L3 channel places 3,558 of 5,096 within one row
and the L1/L2 channel 1,297 of 2,570 (R1). Both are full on their read
halves, where every register that takes a word from ``rd_out`` is placed.
Every overflow that global routing found lies in the L0/L3 channel. Without
scan, channels of 38 and 24 um at 85% fill (R4) meet the slot target
(98.0% against 95%) with 7% of the die over capacity, a level at which
detailed routing usually closes. With scan no setting tried meets both:
the wider flops need more row than R8 gives at 85%, and the L0/L3 channel
already overflows there. The register count of the line channels has to
fall (the readers' spare words are 2,304 of them), or the channels must
grow beyond the outline's spare width. The flow keeps the plan's widths
until that is decided. The picture below is R4.

.. image:: wide_channels.png
   :width: 600

Timing after placement misses in the blends. Setup repair starts from
-300 to -410 ps on the blend pipeline stages (``top_5``, ``mixed_6``,
``twist_4``, ``drop_5``, ``column_weight_3``) in every run, against the
3 ps that synthesis estimated in hand, and ends within 25 ps of zero
without scan. With scan the flops' slower clock-to-output and the scan
enable, which the layout constraints time from 380 ps across 20,312 flops,
leave -73 to -172 ps. The worst path of R9 is in the level-0 blend
(``column_remainder_2`` to ``column_weight_3``).

=======================  =============  =============
Figure                   R1             R9
=======================  =============  =============
Standard cells           73,582         76,097
Added by repair          4,771          7,712
Taps                     7,282          7,585
SLVT share               3.3%           7.2%
Design area (um2)        31,175         32,891
Static drop VDD, VSS     0.91%, 0.92%   1.33%, 1.21%
=======================  =============  =============

Not run: the clock tree, hold, detailed routing and DRC. Timing is from
placement parasitics with ideal clocks in the layout constraints, which
time the scan ports and the scan enable as well as mode ``func``. The
static drop comes from default activity with the typical-only macro views
and is an estimate.
