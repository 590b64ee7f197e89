============
Lane slicing
============

Up to layout S5 only the word registers on the macro ports were placed by
script. The sweep lanes had a fence south of the level-1 pair, and global
placement filled it: each lane came out as a blob in one quarter of the
fence (lanes 0 and 1 to the east, 2 and 3 to the west), with the sweep's
read word and address pipeline along the fence's top edge under the pair's
channel. Runs L1 to L3 place the lanes' tile fields by script in bit
slices instead (specification, section "Floorplan", "Sweep lanes"): 560
registers in 40 columns, ten per lane, lanes side by side under the pair,
bits in rows in the order of the pins of the bank word. The lanes' shared
words, their control and the rest of the sweep stay with global placement
in the same fence. Every run placed the netlist of commit e2eef1a with the
flow of commit 3644298 and was judged on global routes before the tree, as
in the record "Channel slicing".

Global placement moves results by a few percent of the period from one
random draw to the next, so L1 and P16 were each placed again with the
placer's seeds 2 and 3 (a scratch copy of the global placement script,
not committed). L1 reproduces P16's floorplan and slot placement with the
lane slices added, and the flow of commit 88877e0 reproduced P16's figures
exactly before the change.

===  =============  ====  ================================  =========  =========  ======  =====
Run  Lanes          Draw  Over, tightest spot               WNS place  WNS route  Cells   Slots
===  =============  ====  ================================  =========  =========  ======  =====
P16  placed freely  1     0.5%, 118% at (150.5, 100.3)      +16.4      -4.4       75,982  100%
--   placed freely  2     0.6%, 116% at (174.4, 109.4)      +18.2      +6.2       76,182  100%
--   placed freely  3     0.5%, 119% at (168.7, 95.8)       +16.6      +10.9      76,227  100%
L1   sliced         1     0.4%, 115% at (153.9, 101.5)      +23.8      +15.2      76,568  100%
L2   sliced         2     0.3%, 112% at (164.2, 98.0)       +28.9      +29.0      76,128  100%
L3   sliced         3     0.8%, 119% at (161.9, 95.8)       +16.4      -6.5       76,517  100%
===  =============  ====  ================================  =========  =========  ======  =====

"Over" is the share of the die that the router's estimate puts above what
detailed routing can fill. Slack is in ps at SS with ideal clocks, after
placement from placement parasitics and after global routing from global
routes. Draw 1 is the placer's default seed. Slots counts 3,584 word
registers for P16 and 4,144 with the lanes.
Over three draws the sliced lanes give 0.5% over on average (P16 0.53%) and
+12.6 ps on global routes (P16 +4.2 ps), with a wider spread.

.. code-block:: text

   L1  [INFO GRT-9011] Tightest area (153.9, 101.5) (156.2, 103.7) um: 115% of what detailed
       routing can fill; 0.4% of the die is above 100%.
   L1  u_banks.u_blend0.twist_4[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  873.6  858.4   15.2 (MET)
   L3  u_banks.u_blend1.twist_4[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  872.7  879.2   -6.5 (VIOLATED)

The slices do not make the tightest spot. In every draw, with or without
them, it lies over the foot of the level-1 even bank or at the corner
between it and the level-0 odd bank (x 150 to 175 um, y 95 to 112 um),
where the sweep's buses come down over the macros to the fence and the
channel. The worst paths on global routes end in the blends, as in P16.
The worst path that runs through the sweep has +32.2 ps in L1 (a
multiplier stage of lane 3, from ``reciprocal[38]`` to
``part_middle_3[16]``) against +17.6 ps in P16 (the tile size
``pixels[13]``). L1 and L3 have about 600 more repair cells than the other
draws. Only 57 of them are in the fence, and the rest are spread over the
die, so they come from the draw rather than from the slices. A count of the
router's guides against the tracks of each 2.3 um square, without the
router's blockages, puts the fullest part of the fence at its top edge in
P16 (read word and address pipeline at the channel's mouth, 72% of the
tracks) and lower in L1 (62%), while the pair's foot above it rises from
69% to 71%.

Routed layout
=============

L1 went on through the tree, routing and finish with 4 threads
(``make build/flow/final.gds`` with the flow's folder set to L1's). The
table compares it with S5 (record "Clean routing").

=======================================  ==========  ==========
Figure                                   S5          L1
=======================================  ==========  ==========
Sliced registers (in the lanes)          3,584 (0)   4,144 (560)
Die above detailed-routing capacity      0.6%        0.4%
Tightest spot after the tree             116%        117%
Router violations, first pass            7,141       7,061
Router violations left                   0           0
Setup after the tree, estimated (ps)     +1.8        +16.7
Setup, flow's extraction, SS (ps)        +1.9        +19.4
Hold, flow's extraction, FF (ps)         +6.4        +2.2
Hold buffers after the tree              2,580       2,266
Hold buffers on global routes            88          8
Hold buffers on extracted wires          1,200       0
Standard cells (no fill or taps)         82,423      81,107
Design area (um2)                        33,940      33,922
SLVT share of cells                      6.9%        11.1%
Slots within one row after final repair  100%        100%
=======================================  ==========  ==========

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 19.335, total 0.000, hold slack 2.189, pins at or over limits 0.
   slots: 4144 of 4144 sliced registers (100.0%) in their channels or lane columns and within 0.27 um of their slots, 0 no longer in the netlist
   slots: 560 of the 560 lane registers at their slots
   floorplan check: 1003 of 1003 passed

Detailed routing reached no violation in its sixth round (7,061, 1,641,
623, 238, 122, 0), with no antenna fault. On extracted wires hold stood at +2.2 ps, above the repair's
2 ps margin, so the repair on extracted wires added no buffer, where S5
needed 1,200. The worst hold path is the scan input ``scan_in[5]`` to a
spare word of the level-1 reader in the pyramid, and the worst setup path
runs through ``u_banks.u_blend2`` (gain to amplified value), so neither
touches the lanes. The slot check and the floorplan check passed on L1's
final layout, and the slot check's cases (``make check-slots-cases``) fail
as they must, the new case of the lane columns moved 5 um east at 86.5%.

Sign-off timing
===============

The sign-off command ran its slack check alone on L1's final layout
(``signoff run signoff/mce.toml --only slack -j 4``), with parasitics
extracted afresh, in 12 minutes. It passed 36 of 36 items.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 744 s
   figures: period_ns=0.943 setup_slack_ns=0.025888 hold_slack_ns=0.004716

======  ======  ==========  ==========  ==========  ==========
Mode    Corner  Setup S5    Setup L1    Hold S5     Hold L1
======  ======  ==========  ==========  ==========  ==========
func    SS      +12.3       +25.9       +25.5       +15.0
func    TT      +191.9      +211.2      +16.0       +13.5
func    FF      +257.0      +267.2      +6.6        +4.7
shift   SS      +862.9      +839.9      +25.5       +15.0
shift   TT      +890.1      +874.9      +16.0       +13.5
shift   FF      +902.6      +892.3      +6.6        +4.7
======  ======  ==========  ==========  ==========  ==========

Slack is in ps. The worst setup path is the flow's own, from
``u_banks.u_blend2.gain[5]`` to ``amplified_high_7[16]``, and the worst hold
path runs between two words of ``u_pyramid.u_window_g2`` at FF. The lanes
are on neither. Setup gains 13.6 ps on S5 at SS, and hold at FF loses
1.9 ps, with 1,594 fewer hold buffers in the flow's counts. The macro views
are typical only, so paths through the macros are estimates.

Not run or not checked
======================

Of the sign-off checks only slack was run on L1, so DRC, LVS, IR drop, the
gate-level runs, the electrical and routing checks and the rest are not
known for it. The draws of P16 and L1 used an uncommitted copy of the global
placement script with a seed set, and only L1 went past global routing.
The guide count above is a rough estimate made outside the flow and is not
a figure of the router. The SLVT share of 11.1% is within the 28% limit but
well above S5's 6.9%. It comes from the setup repair on global routes,
which sizes all cells together for slack and area and resized 9,582 cells
in L1 (6,661 of them to another threshold voltage) against 7,044 (5,507) in
S5. Whether that follows the slices or the draw was not tested.
