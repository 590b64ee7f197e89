=============
Clean routing
=============

Layouts S4 and S5 took the netlist of commit e2eef1a through the whole flow
with the floorplan of run P16: only the word registers on the macro ports
in the channel slices, and the level-1 pair channel at 24 um (record
"Channel slicing"). S4 ran the flow of commit 40ceb4f and S5 that of commit
1d58f19, which offers longer buffer chains at a macro clock pin. Both ran
with 8 threads and took under four minutes from the netlist to the GDS. A
clean clone of commit 4263b6c rebuilt S5 with ``make build/flow/final.gds``,
and its synthesized netlist and final DEF have the same SHA-256 as those of
S5.

.. image:: routed.png
   :width: 600

Routing
=======

Global routing after the tree finds 0.6% of the die above what detailed
routing can fill, with the tightest spot (118% in S4, 116% in S5) at the foot
of the level-0 and level-1 pairs, where the sweep's buses meet the bank
channels. Detailed routing converged in five rounds, against a first pass of
7,141 violations in S5, and the round after the repair on extracted wires
(1,200 hold buffers) ended clean as well.

=======================================  ==========  ==========  ==========
Figure                                   S3          S4          S5
=======================================  ==========  ==========  ==========
Sliced registers (L0/L3 channel)         9,514       3,584       3,584
                                         (5,546)     (1,536)     (1,536)
Die above detailed-routing capacity      3.8%        0.6%        0.6%
Router violations left                   5,528       0           0
Setup after the tree, estimated (ps)     +1.0        +2.3        +1.8
Setup, flow's extraction, SS (ps)        -17.9       +22.0       +1.9
Hold, flow's extraction (ps)             +3.5        +5.8        +6.4
Hold buffers after the tree              2,426       2,570       2,580
Hold buffers on global routes            155         51          88
Hold buffers on extracted wires          --          1,205       1,200
Standard cells (no fill or taps)         82,149      82,293      82,423
Design area (um2)                        33,894      33,935      33,940
=======================================  ==========  ==========  ==========

Clock tree
==========

The tree builder reports 388 to 464 ps of latency and 75.5 ps of skew at
SS, with 37.7 ps of slew at most at a register. In S4 the level-1 even bank
came 51.5 ps ahead of its slice registers at FF, because the sweep's word
registers in its channel are clocked later than the bank's own and three
BUFx2 were the slowest choice offered. S5 offers chains of four and five,
and every macro lands within 32.4 to 40.0 ps at FF.

===================================  =================  =====  =====  ====  =====  =====  ====
Macro                                Buffer             Macro  Slice  Lead  Macro  Slice  Lead
                                                        SS     SS     SS    FF     FF     FF
===================================  =================  =====  =====  ====  =====  =====  ====
``u_banks.u_hist0.u_bank_even``      BUFx4              334.1  387.7  53.7  190.2  222.6  32.4
``u_banks.u_hist0.u_bank_odd``       BUFx2              353.4  404.7  51.3  190.1  229.0  38.9
``u_banks.u_hist1.u_bank_even``      four BUFx2         377.8  430.7  52.9  203.6  243.6  40.0
``u_banks.u_hist1.u_bank_odd``       BUFx3              329.7  393.9  64.2  185.1  224.8  39.8
``u_banks.u_hist2.u_bank_even``      BUFx6f             312.7  389.9  77.2  187.0  223.8  36.7
``u_banks.u_hist2.u_bank_odd``       BUFx3              346.3  403.5  57.2  198.1  233.9  35.8
``u_pyramid.u_line0``                BUFx6f             309.0  382.4  73.5  182.8  221.3  38.5
``u_pyramid.u_line3``                BUFx6f             314.8  387.7  72.9  187.8  224.1  36.3
``u_recon.u_line1``                  BUFx6f             321.4  387.9  66.5  190.9  226.0  35.1
``u_recon.u_line2``                  BUFx6f             324.1  387.8  63.7  193.2  225.7  32.5
===================================  =================  =====  =====  ====  =====  =====  ====

Arrivals are in ps after the tree and before repair, with the mean over the
slice registers of each macro.

Sign-off
========

The whole sign-off run (``signoff run signoff/mce.toml -j 8 --record``) took
S5 at commit 20267b4, from a clean worktree of that commit, and ran for 70
minutes on 8 cores. Every check ran, in both modes at SS, TT and FF, and all
but the mutants passed. The run wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1048 s
   PASS  electrical   13 of 13 items passed, 1262 s
   PASS  slack        36 of 36 items passed, 1268 s
   PASS  ir           2 of 2 items passed, 3322 s
   PASS  routing      6 of 6 items passed, 3408 s
   PASS  rtl          7 of 7 items passed, 3548 s
   PASS  gatesim      16 of 16 items passed, 4111 s
   OPEN  mutants      1 of 2 items passed, 4150 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4192 s
           note: the deck ran on 130 of the die's 648 windows; --seed draws others
           note: 62380 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF OPEN mce (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

======  ======  ============  ============
Mode    Corner  Setup (ps)    Hold (ps)
======  ======  ============  ============
func    SS      +12.3         +25.5
func    TT      +191.9        +16.0
func    FF      +257.0        +6.6
shift   SS      +862.9        +25.5
shift   TT      +890.1        +16.0
shift   FF      +902.6        +6.6
======  ======  ============  ============

The worst setup path runs from ``u_banks.u_hist2.u_geometry.row_bound[52]``
through the blend's row weights to ``u_banks.u_blend2.row_remainder_1[7]``,
and the worst hold path from ``u_banks.u_sweep.g_lane[1].u_lane.divisor[7]``
to the scan input of ``g_lane[0].u_lane.first[4]`` at FF. Sign-off's setup
figure is 10 ps better than the flow's own extraction (+1.9 ps). The port
registers lie within 15.3 ps of their mean arrival at SS (limit 47.2 ps),
the clock slew is at most 27.2 ps at TT (limit 60 ps), and the worst signal
slew is 0.245 ns at SS (limit 0.32 ns). Power on the workload run is
57.4 mW at TT, 38.4 mW of it the macros' stated figures, and the static drop
is 0.64% on VDD and VSS with every M9 supply pin taken as an ideal source.
The router, the routing check and the LVS trace found no short or open.

The project's own checks on S5 (``make signoff-scripts``) all passed.

=============================  ==========================================
Check                          Result
=============================  ==========================================
Chain check                    37 of 37 passed, eight chains of 2,621 and
                               2,622 flops
Shift simulation               passed on the final netlist
Reset check                    passed, 215 cycles
SLVT share                     6.9% of 82,423 cells (limit 28%)
Floorplan check                1,003 of 1,003 passed on the routed layout
Slot check                     3,584 of 3,584 sliced registers within one
                               row of their slots
Port registers                 80 registers, 20.0 ps of skew at SS and
                               8.3 ps at FF (limit 47.2 ps from the mean)
=============================  ==========================================

Not checked or left open
========================

The mutant check catches 23 of 30 mutants, where 26 are needed, and stays
open in ``signoff/pending`` (record "Mutants"). The DRC deck runs on 130 of
the die's 648 windows, as the command draws them, and does not judge the
markers of the 13 or 14 rules that stock blocks also break (62,380 in the
whole run). Five further draws of the drc check alone (``signoff run
signoff/mce.toml --only drc --seed N`` with N from 2 to 6, 10 to 12 minutes
each on 12 to 14 cores) passed as well, with 60,450 to 61,817 such markers.
The draws may overlap, and how much of the die they cover together was not
measured. The macros have
typical-only timing views and no drawn layout, so every figure that touches
them is an estimate. The drop analysis feeds every M9 supply pin as an ideal
source, so the chip's own grid above M9 adds to its figure.
