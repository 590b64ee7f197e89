===========
Release 1.2
===========

Release 1.2 is commit 536623f, layout S8: layout S7 of release 1.1 with
the clamp flag of the status packet (interface document, section Status
packet) wired by metal alone on 14 of its spare cells. The base layers,
outline, pins, macro places and clock tree are S7's. The RTL of the change
is the frozen RTL with the define ``MCE_CLAMP_FLAG`` (design review C16 to
C18), and its synthesis with release 1.1's settings is the reference
netlist that S8 is signed off against.

Build
=====

A clean clone of commit 5aca2d8, beside the lock folder, ran ``make signoff
SIGNOFF_FLAGS=--record``: both syntheses, the flow to S7 with 8 threads, the
ECO stage, the views and the whole sign-off run. Commit 5aca2d8 holds the
RTL, bench, model, ECO stage and sign-off configuration of the release.
The later commits change the project's own checks and their damaged cases,
the project's own equivalence run, documents, and ``runs/signoff.csv``,
which the run of record wrote. The flow, the ECO stage and the sign-off
checks other than the record check read none of them. The clone was then
fast-forwarded to 536623f, where ``make -n`` found nothing of the layout
to rebuild, and the own checks, the views and the release run ran there.

=============================  ==================================================================
File                           SHA-256
=============================  ==================================================================
Released netlist (``synth``)   ``c9d9eebb3a578645478cc085afa2ff4861fdb9a6aba7fda46f4430ca08b8c8d8``
Reference of the change        ``3a78509e178bc4403e412cf07bbecd50bdac3292d7a77b71a3ae811e613c79fb``
S7 final DEF                   ``4d0220ae4f26ffa9213acfbb45dd272c030449b0cfa1d4e47687c2d88d4d1311``
S8 final DEF                   ``3f10782f13888f93dfd5e009b78d4b700117d7cba76af03c6e9fe7c57f57069d``
=============================  ==================================================================

The clone's four files equal those that the working tree built. The
released netlist and S7's final DEF are release 1.1's, byte for byte.
The working tree's flow with ``SPARE_POOL=none``, from a netlist that its
synthesis wrote again, rebuilt release 1.0's final DEF byte for byte
(``98b429b9...``). ``.ci/run`` (``make ci``) passed on a clean clone of
d9bbd83 with an empty ``HOME`` (14 passed, 0 failed, 33 minutes beside the
run of record and the DRC draws). Its mutant check, on the changed RTL,
caught the same 23 of 30 as the run of record.

The change
==========

``make eco-clamp`` ran ``eco/clamp_flag.tcl`` with the patch
``eco/clamp_flag.txt`` on S7's routed database. The patch's three groups
went to the nearest clusters with the kinds free:

=========  =======  ===================  =====================================================
Group      Cluster  From its taps        Spares
=========  =======  ===================  =====================================================
frame_set  c15      19.4 um              ``sdfh_0``, ``ao22_0``, ``nor2_0``
flags      c16      5.3 um               ``sdfh_0``, ``sdfh_1``, ``aoi22_0``, ``aoi22_1``,
                                         ``nand2_0``, ``nand2_1``, ``nor2_0``, ``inv_0``
status     c21      9.9 um               ``ao22_0``, ``ao22_1``, ``nor2_0``
=========  =======  ===================  =====================================================

By kind, the change took three ``SDFHx1``, three AO22, three NOR2, two
NAND2, two AOI22 and one inverter, and the pool keeps 646 of its 660 logic
spares. The three flops went into the chain of the nearest chain flop on
their own clock leaf: ``frame_set`` (``spare_c15_sdfh_0``) into chain 2
ahead of ``u_banks.u_hist1.bin_valid[75]``, 1.2 um away, and the two flags
into chain 0 ahead of ``u_seq.set_errors[3]`` and ``[2]``, 5.7 and 6.0 um
away. The chains now hold 2,621 to 2,623 flops.

.. code-block:: text

   eco: 14 cells, 2 moved pins, every tapped net present
   eco: group frame_set  cluster c15, 19.4 um from its taps at (146.5, 60.0)
   eco: group flags      cluster c16, 5.3 um from its taps at (197.2, 15.0)
   eco: group status     cluster c21, 9.9 um from its taps at (214.2, 10.8)
   eco: 40 nets touched by the edit, 14 of them new
   eco: 14 spares taken into use, 0 cells created, 0 removed, 0 moved or resized
   eco: nets_rerouted 43, 40 touched by the edit and 3 others that the router moved
   eco: wire of the new nets 189.8 um
   eco check: PASS, metal-only and routed clean

The detailed router left 0 violations. The 14 new nets hold 189.8 um of
wire, against about 200 um that the paper check predicted from the
rehearsal's reach (design review, paper check of the clamp flag); the 26
tapped and tie nets that were routed again add their own detours, which the
stage does not total.

.. image:: eco_clamp.png

The picture (``make eco-picture``) shows the spares in use, the nets of the
change and the nets that it taps, from S8's final DEF.

Slack of the new paths, from the stage's own timing on its extraction, the
worst path through each output of the change, in ps. A row that names two
outputs gives the worse of them:

=================  ========  ========  ========  ========  ========  ========
Output             SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
=================  ========  ========  ========  ========  ========  ========
``frame_set``      +616.9    +128.0    +715.3    +81.6     +768.2    +51.5
its AO22, NOR2     +458.4    +107.1    +610.2    +72.3     +690.3    +51.4
clamped push       +425.8    +106.9    +571.8    +66.1     +651.4    +41.4
flag 0, 1 next     +425.8    +106.9    +571.8    +66.1     +651.4    +41.4
flag 0, 1          +524.2    +106.6    +655.5    +67.2     +731.2    +43.8
flag select, head  +409.9    +200.6    +582.1    +128.2    +677.7    +86.3
beat bit 40        +166.8    +131.1    +412.2    +84.6     +547.3    +57.6
=================  ========  ========  ========  ========  ========  ========

At the two loads of the beat's bit 40 the setup slack at SS fell from
+330.2 to +215.3 ps (skid register) and from +281.9 to +166.8 ps (port
register's input gate), since the served flag now joins the beat there
through two AO22 and the wire to c21. That is 115 ps, against about 80 ps
that the paper check allowed for three gates and 35 um, and both ends keep
more than 160 ps. The design's worst slack in the
stage's timing stayed +28.9 ps for setup at SS and +9.0 ps for hold at FF.

Sign-off
========

The whole run of record ran in the clean clone beside the lock folder, so
the lock check ran and passed. It ends SIGNOFF OPEN with 28 checks passed
and the mutant check open under ``signoff/pending``. The frozen check kept
every item of its table with no exception.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        14 of 14 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 905 s
   PASS  frozen       6 of 6 items passed, 1021 s
   PASS  lvs          7 of 7 items passed, 2410 s
   PASS  slack        36 of 36 items passed, 2739 s
   PASS  rtl          7 of 7 items passed, 5658 s
   PASS  ir           2 of 2 items passed, 5988 s
   PASS  routing      6 of 6 items passed, 6844 s
   PASS  gatesim      22 of 22 items passed, 6852 s
   OPEN  mutants      1 of 2 items passed, 6910 s
   PASS  drc          3 of 3 items passed, 7091 s
   SIGNOFF OPEN mce (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The frozen check gave ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 45 (the
ECO stage counted 43 nets whose wire changed, by its own comparison of
wire lengths and boxes). The equivalence check proved S8's netlist equal to
the reference netlist, and the RTL check proved it against the RTL with
``MCE_CLAMP_FLAG``, with 893 of 64,898 points of the blend units' products
resting on random runs as on S7. The bench and the gate-level runs covered
all eleven runs, the three clamp runs among them, on the reference netlist
and on S8's.

======  ======  ==========  ==========  ===================
Mode    Corner  Setup (ps)  Hold (ps)   S7 setup and hold
======  ======  ==========  ==========  ===================
func    SS      +38.7       +28.0       +38.7, +28.0
func    TT      +227.8      +16.8       +227.0, +16.8
func    FF      +275.4      +8.1        +275.4, +8.1
shift   SS      +843.5      +28.0       +843.5, +28.0
shift   TT      +877.6      +16.8       +877.6, +16.8
shift   FF      +894.8      +8.1        +894.8, +8.1
======  ======  ==========  ==========  ===================

=======================================  =======================  ====================
Figure                                   S8                       S7
=======================================  =======================  ====================
Die area (goal at most 62,750 um2)       62,743 um2               62,743 um2
Cells after synthesis, placed            71,631 (reference),      71,657, 80,997
                                         80,997
Flops in the scan chains (chain check)   20,974                   20,971
Port registers from their mean, SS       23.6 ps                  23.7 ps
Clock slew at a register, TT             28.6 ps                  28.6 ps
Power on the workload run, TT            59.1 mW                  59.1 mW
Static drop, VDD and VSS                 0.70% and 0.60%          0.70% and 0.60%
Wire                                     697,514 um               697,177 um
Router and DRC violations                0 and 0                  0 and 0
Frame overhead x sweep lanes             34,984                   34,984
Mutants caught                           23 of 30                 23 of 30
=======================================  =======================  ====================

Every S7 figure stays met: setup at SS is +38.7 ps against the bar of +25,
and hold at FF +8.1 ps against +5. The worst paths are S7's, since the
change's own paths keep at least 166.8 ps of setup slack at SS. The
static drop's worst spot is the root buffer of the clock tree,
``clkbuf_0_clk_core`` at (186.25, 92.07) um, with 4.91 mV on VDD and
4.17 mV on VSS, as on S7 (record "Spare pool"). On S6 it was 1.00% on VDD
and 1.09% on VSS at a buffer of the level-1 bank tree under the level-1
pair (record "Closure"). The mutant check drew the same 30 mutants on the
changed RTL as on the released one and caught the same 23, now most of them
in ``+test=clamp_stall``, and the seven survivors are those of the record
"Mutants".

The project's own checks ran in the clone at the release commit (``make
signoff-scripts``; the run of record's own checks at 5aca2d8 were stopped,
since that commit's chain and spare checks did not yet know spares in use):

=====================================  ==========================================================
Check                                  Result on S8
=====================================  ==========================================================
Chain check                            37 of 37; chains of 2,621 to 2,623 flops, 3 spare flops in
                                       use among them, 57 free ones left out
Shift simulation                       every chain, 2,943 bits each, 0 wrong
Reset check, released and changed RTL  clean over 215 cycles, both
SLVT share                             10.7% of 80,997 cells (limit 28%)
Floorplan check                        1,003 of 1,003
Slot check                             6,890 of 6,890, the 560 lane registers at their slots
Port registers                         35.9 ps spread at SS and 16.1 ps at FF, 0 beyond 47.2 ps
Spare check                            20 of 20; 14 in use (c15 3, c16 8, c21 3), 646 free
Spare check's damaged layouts          each of the seven fails on its line, the new
                                       case (a used spare's input left on its
                                       tie net) on "in use:", and a missing
                                       layout stops the check
ECO check                              0 cells created, removed, moved or resized,
                                       0 router violations
ECO stage's damaged inputs             a created, a moved and a resized cell and a
                                       router violation each fail (exit 1), a
                                       missing router report stops the check
                                       (exit 2), and a patch that taps
                                       ``u_recon.frame_set`` stops the stage
                                       before any edit (exit 1)
=====================================  ==========================================================

The spare check still reports the one logic cell of ``u_pyramid`` at the
west edge, 42.5 um from a cluster, as release 1.1's record does.

Views
=====

``make views`` built the views from S8 in ``build/eco/clamp`` at the
release commit, in the clone, into ``build/views``. They are not
committed. The Liberty check passed. The manifest:

.. code-block:: text

   block     mce_top
   commit    536623fab9a2a8f9438b2072862e64bcc0406c68
   describe  536623f
   layout    3f10782f13888f93dfd5e009b78d4b700117d7cba76af03c6e9fe7c57f57069d  build/eco/clamp/final.def
   written   2026-12-21T21:46:17Z

   view                 sha256                                                           bytes
   mce_top.gds          469322877175dfc0344f5fdeb8756fbbd754742841995c4a907b2aeccf68a032 188513796
   mce_top.lef          f42e0035284b9c8de7227c334f38b2085b9728457bc5e46a529c2c9134bc5beb 30582
   mce_top.v            a4dda9ae65e5f489711ce8359a17502dbb51e3992d6e4bdffc4911ba2dd9b244 54889587
   mce_top.spef         428d2150e5495cb1cd5678957f2abf369896c25b9a9cc769915ca8673a6a2722 111500858
   mce_top_ss.lib       bded797b230bef389a792fe2ec17274e5ba8f8659407c7c35613b1d099ec35fe 406939
   mce_top_tt.lib       ea3f07cadf078c25ebaaf8e1aa5922825a713f055c6642f25d3f024fb4c89312 403971
   mce_top_ff.lib       04ed6ba7d9ea250c3fd52e0cebacf5217b329732843f825633591f593c44a5b0 415758
   mce_top_func.sdc     e65143d98976371d154916996632f5cf4da407f97cf59eb1779cec87d5d78726 71088
   mce_top_shift.sdc    d5f4ced31d5f25de5e3dc40f1af95467f79ffa6e26add58f5aa687fc6afc421f 71430
   pin_order.txt        77256d21f2372aa591ce0ba9dd9764d15b116836f268ab26e5c25df76262ac0e 3566
   slot_map.txt         e80790582e7f9c97affa31d905c65442748b6f9fe4cc169f319dc28766a2bee3 192140
   spare_list.txt       c8fb684da6a83b737095165be2c824c53ba5a1d7cb74d75f46a8c825f06c3b3e 78507

Against release 1.1's manifest (record "Release 1.1"):

=================  ========  ======================================================
View               Changed   Why
=================  ========  ======================================================
GDS                yes       the wires of the 40 touched nets
LEF                no        same pins, outline and obstructions
Netlist            yes       14 spares wired, 14 new nets, two loads moved
SPEF               yes       the new and rerouted nets
Liberty            yes       see below
SDC, both modes    yes       the reference pin alone
Pin order          no
Slot map           no
Spare list         yes       the columns ``use`` and ``output_net``, 14 spares used
=================  ========  ======================================================

The SS Liberty view of S7, built again in the working tree with
``ECO=none`` (SHA-256 ``15439a7d...``, equal to release 1.1's), has the same
159 pins and arcs as S8's. Where an arc's table has the same points, the
values agree within 0.08 ps. The tool numbered its table templates in
another order, wrote one index point as 295.578 where S7's has 295.58, and
chose other index points for the clock-to-output table of
``s_axis_tready``. The TT and FF views were not compared value by value. In
the SDC views the port budgets name the register nearest the mean clock
arrival as their reference pin, and on S8 that is
``u_pyramid.r1_hold_word[85]`` where S7's views name
``u_pyramid.u_window0.write_word[228]``. S7's SDC views, built again the
same way, equal release 1.1's (``2d6a70d0...`` and ``49319e12...``), and
without the reference pin each equals S8's line by line.

Release run
===========

``signoff run signoff/mce.toml --release -j 8`` ran once on S8 at the
release commit, in the clone beside the lock folder, for 98 minutes beside
the views and the own checks. Every check ran, in both modes at SS, TT and
FF, and the lock, frozen and record checks passed. The release bars let no
open item stand, so the mutant check, which the run of record left open
under ``signoff/pending``, fails here and the verdict is FAIL, as it was for
releases 1.0 and 1.1. Every figure of the run equals that of the run of
record but the RTL simulation time.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 758 s
   PASS  lvs          7 of 7 items passed, 1099 s
   PASS  slack        36 of 36 items passed, 2778 s
   PASS  gatesim      22 of 22 items passed, 5236 s
   PASS  ir           2 of 2 items passed, 5277 s
   PASS  routing      6 of 6 items passed, 5702 s
   FAIL  mutants      1 of 2 items passed, 5821 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 5869 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL mce (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

Further DRC draws
=================

The drc check runs its deck on 130 of the die's 648 windows, which its seed
draws. Five further draws ran on S8 in the working tree, whose final DEF
equals the clone's (``signoff run signoff/mce.toml --only drc --seed N``,
each with its own ``--out``), with 3 jobs each, two or three at a time and
beside the run of record, so their times are long. Each passed. Windows can
repeat from one draw to the next, so the draws together are not a run over
the whole die.

====  =======  ==============================  =========
Seed  Verdict  Markers of stock-block rules    Time (s)
====  =======  ==============================  =========
2     PASS     75,629                          4,471
3     PASS     75,898                          4,379
4     PASS     77,035                          4,291
5     PASS     72,980                          4,165
6     PASS     74,470                          4,046
====  =======  ==============================  =========

The markers lie in the rules that stock blocks also break, which the check
does not judge, as in the draw of the run of record (73,947). On S7 the
same seeds gave 75,621, 75,896, 77,038, 72,976 and 74,467.

Not checked or left open
========================

The block is not signed off. The mutant check catches 23 of 30 mutants
where 26 are needed (record "Mutants"), and about 3,000 line words stay
with their logic (pending row on line-word slices). The project's own
equivalence run of S8 against the reference netlist (``make equiv-eco``)
ends undecided (exit 2): without names the search pairs no register with
the three spare flops, and with the names of ``eco/clamp_registers.txt`` the
checker's proof step does not accept the certificate. S8's equivalence
therefore rests on the sign-off command's ``equiv`` check alone. The slack
of each new path comes from the ECO stage's own timing on its own
extraction, and the sign-off run gives only the worst paths of the design,
which are S7's. The stage chose its clusters and chain places from the
functional mode, and sign-off timed both modes. The DRC deck ran on 130 of
the die's 648 windows in each of its draws, without the rules that stock
blocks also break, the drop analysis feeds every M9 supply pin as an ideal
source, and the macros have typical-only timing views and no drawn layout,
so every figure that touches them is an estimate. The views were checked
for their Liberty arcs alone, the TT and FF views were not compared with
release 1.1's value by value, and no chip-level run read them.
