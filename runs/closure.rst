=======
Closure
=======

Layout S6 replaces S5. It takes the netlist of commit e2eef1a through the
flow of commit 6ec3bdf, which adds three changes to S5's: the window words
and the ``R1`` head words beside their read-data registers in a 53.8 um
L0/L3 channel (run P21, record "Channel slicing"), the sweep lanes' tile
fields in bit slices under the level-1 pair (run L1, record "Lane
slicing"), and a clock tree of SLVT buffers and gates (run T1, record "SLVT
clock tree"). Runs T2 and S6 were built with 8 threads and took under eight
minutes from the netlist to the GDS.

.. image:: floorplan_s6.png
   :width: 600

Placement and routing
=====================

The two kinds of slices were judged apart on global routes before the tree
and then together. S6's placement puts 1.5% of the die over what detailed
routing can fill, with the tightest spot at the mouth of the L0/L3 channel,
where the line slices' outputs and the window selects meet. That is more
than P16's 0.5%, and the flow routes it without a violation::

  P16  [INFO GRT-9011] Tightest area (150.5, 100.3) ... 118% of what detailed routing can fill; 0.5% of the die is above 100%.
  S6   [INFO GRT-9011] Tightest area (70.7, 92.3) (73.0, 94.6) um: 120% of what detailed routing can fill; 1.5% of the die is above 100%.

===================================  ========  ========  ========  =========
Run                                  Sliced    Over      WNS (ps)  Tightest
===================================  ========  ========  ========  =========
P16, word registers                  3,584     0.5%      -4.4      118%
L1, P16 and the lane slices          4,144     0.4%      +15.2     115%
P21, P16 and the line slices         6,330     1.9%      +24.4     120%
S6, both                             6,890     1.5%      +1.3      120%
===================================  ========  ========  ========  =========

WNS is on global routes at SS with ideal clocks. L1 and P21 were placed with
the LVT tree's flow and S6 with the SLVT tree's, which does not change the
placement. Each kind of slice costs some slack on its own paths (the blend
paths beside the lane fence, and the window selects at the L0/L3 mouth), and
together they leave S6 with the least margin on global routes of the three.
Run T2 (P21 with the SLVT tree, no lane slices) shows the tree's gain on
its own.

=======================================  ==========  ==========  ==========  ==========
Figure                                   S5          T2          S6, 6 ps    S6
=======================================  ==========  ==========  ==========  ==========
Sliced registers (in the lanes)          3,584 (0)   6,330 (0)   6,890       6,890
                                                                 (560)       (560)
Die above capacity after the tree        0.6%        2.2%        1.9%        1.9%
Router violations, first pass            7,141       14,156      14,096      14,096
Router violations left                   0           0           0           0
Tree latency, SS (ps)                    292 to 497  222 to 377  225 to 371  225 to 371
Setup after the tree, estimated (ps)     +1.8        +15.8       +15.0       +15.0
Setup, flow's extraction, SS (ps)        +1.9        +39.8       +22.3       +22.3
Hold, flow's extraction, FF (ps)         +6.4        +6.0        +6.1        +9.0
Hold buffers after the tree              2,580       1,827       1,539       1,539
Hold buffers on global routes            88          37          98          98
Hold buffers on extracted wires          1,200       4           17          109
Standard cells (no fill or taps)         82,423      80,850      80,331      80,423
Design area (um2)                        33,940      33,831      33,766      33,773
SLVT share                               6.9%        11.4%       11.4%       11.3%
=======================================  ==========  ==========  ==========  ==========

S6 was first routed with the repair on extracted wires working to a hold
margin of 6 ps, which commit 3468f5c had set after T1. The sign-off
command's slack check then met hold at FF by only 4.3 ps, with the worst
endpoints bunched between 4.3 and 6 ps, as the flow's own extraction reads
them about 2 ps longer::

  u_recon.u_band_reader.read_word[12]$_DFFE_PP_ to u_banks.u_blend2.left_slope_4[1]$_DFF_P_   0.0043 slack (MET)
  u_pyramid.g_r1_reader[1].u_reader.spare_word[222]$_DFFE_PP_ to ...read_word[219]$_DFFE_PP_   0.0043 slack (MET)

Commit 07fb5ee sets the margin to 9 ps. Routing again from the same tree
added 92 hold buffers, and the slack check then met hold at FF by 6.7 ps
and setup at SS by 31.8 ps, both at least S5's. The clock tree's insertion
delay, the first place to look for lost margin, had already fallen by a
third with the SLVT tree, and the port registers lie within 21.6 ps of their
mean at SS (``make check-ports``).

Sign-off
========

The whole sign-off run took S6 from a clean clone of commit 6ec3bdf with
``make signoff SIGNOFF_FLAGS=--record``, which synthesized, ran the flow
with 8 threads, wrote the views, ran every check of the sign-off command
with 8 cores and then the project's own checks, in 96 minutes. The clone's
synthesized netlist and final DEF have the same SHA-256 as those built in
the working tree. Every check ran, in both modes at SS, TT and FF, and all
but the mutants passed. The run wrote ``runs/signoff.csv``, committed as
e860222.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 642 s
   PASS  electrical   13 of 13 items passed, 2608 s
   PASS  slack        36 of 36 items passed, 2613 s
   PASS  power        3 of 3 items passed, 3120 s
   PASS  clocks       10 of 10 items passed, 3863 s
   PASS  gatesim      16 of 16 items passed, 4112 s
   PASS  ir           2 of 2 items passed, 4469 s
   PASS  routing      6 of 6 items passed, 4600 s
   PASS  drc          3 of 3 items passed, 4602 s
           note: the deck ran on 130 of the die's 648 windows; --seed draws others
           note: 75061 markers lie in 14 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed, 4605 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN mce (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

======  ======  ==========  ==========  ==========  ==========
Mode    Corner  Setup, S5   Setup, S6   Hold, S5    Hold, S6
======  ======  ==========  ==========  ==========  ==========
func    SS      +12.3       +31.8       +25.5       +26.7
func    TT      +191.9      +228.9      +16.0       +14.3
func    FF      +257.0      +277.3      +6.6        +6.7
shift   SS      +862.9      +848.4      +25.5       +26.7
shift   TT      +890.1      +880.5      +16.0       +14.3
shift   FF      +902.6      +896.2      +6.6        +6.7
======  ======  ==========  ==========  ==========  ==========

Slack is in ps. The worst setup path runs inside the sweep's control, from
``u_banks.u_sweep.level[1]`` to the tile size ``u_banks.u_sweep.pixels[13]``,
and the worst hold path from the reconstruct's ``u_recon.m0_tap[74]`` to
``u_banks.u_blend2.row_weight_3[6]`` at FF. The port registers lie within
12.8 ps of their mean arrival at SS (limit 47.2 ps), and the clock slew is
at most 27.7 ps at TT (limit 60 ps). The worst signal slew is 0.265 ns at
SS (limit 0.32 ns). Power on the workload run is 59.2 mW at TT, 38.4 mW of
it the macros' stated figures and 9.8 mW the clock network, against 57.4 mW
on S5. The static drop is 1.00% on VDD and 1.09% on VSS with every M9 supply
pin taken as an ideal source, against 0.64% on S5, and its worst spot is a
buffer of the level-1 bank tree under the level-1 pair. The die area is
62,743 um2 against the goal of 62,750 um2.

=============================  ==========================================
Own check on S6                Result
=============================  ==========================================
Chain check                    37 of 37 passed, eight chains of 2,621 and
                               2,622 flops
Shift simulation               passed on the final netlist
Reset check                    passed
SLVT share                     11.3% of 80,423 cells (limit 28%)
Floorplan check                1,003 of 1,003 passed on the routed layout
Slot check                     6,890 of 6,890 sliced registers within one
                               row of their slots, 560 of them in the lanes
Port registers                 80 registers, 21.6 ps of spread at SS and
                               13.3 ps at FF (limit 47.2 ps from the mean)
=============================  ==========================================

The repair on extracted wires (``tools/routed_repair.tcl``, called from
``flow/route.tcl``) is the scripted change on the routed database that
fixes the last hold misses. It found 109 endpoints under its margin on S6
and routed their buffers with no violation left.

Not checked or left open
========================

The mutant check catches 23 of 30 mutants, where 26 are needed, and stays
open in ``signoff/pending`` (record "Mutants"). Of the line words behind the
word registers, about 3,000 stay with their logic, which the pending row on
line-word slices gives with its three attempts. The DRC deck ran on 130 of
the die's 648 windows, as the command draws them, and did not judge the
markers of the 14 rules that stock blocks also break (75,061, against
62,380 on S5). No further draws were run for this record, and five were run
later on the release database (record "Release 1.0"). The macros have
typical-only timing views and no drawn layout, so every figure that touches
them is an estimate. The drop analysis feeds every M9 supply pin as an ideal
source, so the chip's own grid above M9 adds to its figure.
