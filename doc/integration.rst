===================
Integration notes
===================

mirano-mce is placed as one hard block, ``mce_top``, of 354.24 x 177.12 um
(62,743 um2), with its long edge south against the stream switch. It has one
clock, ``clk_core``, one asynchronous reset, ``rst_core_n``, and eight scan
chains, and it takes its supply from the chip grid on M9.

Outside the section Speed grade 2, the figures below belong to speed grade 1
and its layout S8, the database of release 1.2: layout S7 of release 1.1
(the netlist of commit e2eef1a taken through the flow with the spare pool)
with the clamp flag of the status packet wired by metal alone on 14 of its
spares. S8 keeps S7's cells, places, clock tree, outline
and pins, so every figure of S7 that the change does not reach stays S7's,
and each figure names the run that measured it. S8 is not signed off, and
the section Open items and estimates lists what the chip must allow for.

Release 1.2 adds one field to the status packet: beat 0 bit 40 is 1 when at
least one output pixel of the frame was clamped (interface document,
section Status packet). Bits 63:41 stay zero, and release 1.1 sends 0 in
bit 40, so a consumer that ignores the bit sees no change.

Outline and pins
================

=====  =====  ====  ===========================================================
Edge   Layer  Pins  Contents
=====  =====  ====  ===========================================================
South  M5     139   input stream at x = 23.3 to 153.9 um, ``clk_core`` at
                    x = 177.1 um, output stream at x = 200.4 to 331.0 um
West   M4     18    ``rst_core_n`` at y = 29.7 um, ``scan_en``, then
                    ``scan_in`` and ``scan_out`` alternating up to y = 62.4 um
Top    M9     66    33 ``VDD`` and 33 ``VSS`` straps across the block
=====  =====  ====  ===========================================================

Signal pins are 0.024 x 0.084 um shapes at the die edge, 1.92 um apart, and
the positions above are pin centres. The south order is the stream switch's
frozen order. It is kept in ``flow/pin_order.txt``, south edge west to east
and then west edge south to north, and the floorplan places the pins from
that file, so the switch and the block abut without routing. Port meanings
and the stream rules are given in the interface document, and the budget of
every port in the specification, section Port budgets.

Supply and layers
=================

The block's supply pins are its M9 straps, and the chip grid lands on them.
The chip's M9 straps over the block must lie on these pins.

=================  ===================  ===================
Item               VDD                  VSS
=================  ===================  ===================
Layer              M9, vertical         M9, vertical
Straps             33                   33
Width              0.96 um              0.96 um
Pitch              10.8 um              10.8 um
First centre       x = 3.96 um          x = 2.00 um
Last centre        x = 349.56 um        x = 347.60 um
Extent             y = 2.98 to 176.74   y = 1.52 to 175.28
=================  ===================  ===================

Each VDD strap lies 1.96 um east of its VSS strap. Under M9 the block has its
own grid of M1 rails, M2 straps on the rails, M5 and M6 straps at 5.4 um, M7
and M8 straps at 10.8 um, and M5 straps at 2.7 um over the macros, which
reach the macros' M4 supply stripes.

=========  =========================================  =========================
Layer      Use in the block                           Use by the chip
=========  =========================================  =========================
M1         cell pins and supply rails                 none over the block
M2 to M7   signal routing, clock tree on M4 to M7     none over the block
M4, M5     west and south signal pins                 connects at the pins
M8         block grid                                 none over the block
M9         block grid, the supply pins                chip grid lands on the
                                                      pins
=========  =========================================  =========================

The LEF abstract obstructs M1 to M9 over the whole outline, so the chip
routes no signal across the block. In the layout itself every routed signal
wire and via lies on M2 to M7 (floorplan check, 1,003 of 1,003 passed on S7).

Clock
=====

``clk_core`` runs at 943 ps in mode ``func`` in speed grade 1, at 870 ps in
speed grade 2, and at 5 ns in mode ``shift`` in both. It enters at the centre
of the south edge and the block's tree reaches 20,971 registers, the 60
spare flops (three of them in use on S8) and the ten macros. The macros are
clocked ahead of their slice registers on purpose, to gain hold margin at
the macro inputs (specification, section Macro clock and hold). The chip's
tree must deliver the edge to the pin early by the block's insertion delay,
so that the stream switch's registers and the block's port registers see it
together.

======================  ======  =====  =====  =====  ======
Clock pins              Corner  Min    Max    Mean   Spread
======================  ======  =====  =====  =====  ======
Registers (21,031)      SS      257.8  331.2  285.7  73.4
Registers               FF      161.1  204.2  178.7  43.1
Macros (10)             SS      209.3  283.7  238.5  74.4
Macros                  FF      130.6  154.6  142.0  24.0
Port registers (80)     SS      264.0  299.8  273.3  35.9
Port registers          FF      163.7  179.8  169.0  16.1
======================  ======  =====  =====  =====  ======

Times are in ps from the pin to the rising edge at each clock pin, taken
midway between the early and the late arrival under the functional
constraints (5% OCV, a BUFx4 driving the pin) with S7's extracted
parasitics. Clock gates are not counted as sinks, and the register rows
count the spare flops. The register and macro rows come from ``make
clock-insertion`` on S7, whose tree S8 keeps, and the port rows from
``make check-ports`` on S8, with the parasitics of the ECO stage's
extraction. The port registers are the registers that a stream port
reaches or is reached from, and their spread is the skew that the port
budgets see. Each must lie within 47.2 ps (5% of the period) of their mean,
and on S8 the spread is 35.9 ps at SS (35.8 ps on S7, 21.6 ps on S6). On
S8 the SDC views name ``u_pyramid.r1_hold_word[85]`` as the reference pin,
where S7's named ``u_pyramid.u_window0.write_word[228]``.

The input and output delays of the SDC views count from the arrival at the
register nearest the mean over all registers, which each view names as its
reference pin. The Liberty views carry the block's tree as minimum and
maximum clock tree path arcs on ``clk_core``, with the setup and hold arcs of
the inputs and the clock-to-output arcs of the outputs measured from the pin.
Because the port registers are clocked about 273 ps after the pin at SS, the
hold arcs on the inputs are large and positive (up to 156 to 201 ps at SS). The
chip meets them by delivering the edge to the pin early, as above.

Reset
=====

``rst_core_n`` is asynchronous at the pin and enters only the two-stage
synchronizer ``u_sync``, two plain flops on ``clk_core``. The internal reset
``rst`` therefore asserts two rising edges after the pin falls and releases
two rising edges after it rises. The wire from the pin to the first stage is
bounded by one period and has no hold check. Every other register with a
reset resets synchronously on ``rst``, and every clock gate is enabled while
``rst`` is asserted, so ``clk_core`` must run during reset. ``rst_core_n``
must be held low for at least two cycles of a running ``clk_core``.

=================================  ============================================
Interval                           Ports
=================================  ============================================
First two edges after the pin      both streams still move beats, which are
falls                              lost with the frames in flight
``rst`` asserted                   ``s_axis_tready`` and ``m_axis_tvalid`` low,
                                   ``m_axis_tready`` ignored
After ``rst`` falls                ``s_axis_tready`` rises within four cycles,
                                   and pixel beats before the first
                                   configuration packet are dropped and counted
After ``rst`` falls                ``m_axis_tvalid`` stays low until a frame or
                                   a status-only packet completes
=================================  ============================================

A reset drops both configuration sets and every frame in flight without a
status packet. In mode ``shift`` the chains overwrite every register, so a
reset must follow scan before functional use. The interface document,
section Reset, gives the full rules.

Scan
====

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` through all 20,971
registers, the synchronizer's included, and the three spare flops that
release 1.2 takes into use. On S8 chain 0 holds 2,623 flops, chains 1, 2, 3
and 6 hold 2,622 and the other three 2,621 (chain check, 37 of 37 passed),
and the 57 free spare flops are out of the chains. The SRAM macros are not on
the chains. ``scan_en`` selects the chains and is also the test enable of
every clock gate, and the chains shift at 200 MHz.

=========  ======  ===========  ================================================
Mode       Period  ``scan_en``  Scan port constraints
=========  ======  ===========  ================================================
``func``   943 ps  held at 0    ``scan_in`` 380 ps input delay, ``scan_out``
                                400 ps output delay, as the stream ports
``shift``  5.0 ns  held at 1    ``scan_in`` and ``scan_en`` 1.0 ns input delay,
                                ``scan_out`` 1.0 ns output delay
=========  ======  ===========  ================================================

Both modes hold ``scan_en`` constant, so neither times its switching, and
the flow times only its hold. ``make scan-en-timing`` times it on the routed
layout in mode ``shift`` with ``scan_en`` free and its 1.0 ns input delay, at
every scan enable, clock gate test enable, macro gate enable and macro
``ce_in`` that it reaches (22,101 endpoints). At SS it reaches the last of
them 1.81 ns after the pin on S15 and 1.52 ns on S16, so with the input
delay it settles at least 2.1 ns before the next shift edge (setup slack
+2,351.5 ps and +2,651.3 ps), and hold at FF is met by +60.7 ps and
+82.3 ps. The shift simulation through every chain passed on S8's
final netlist, and the S8 sign-off run met setup (+843.5 ps at SS) and hold
(+8.1 ps at FF) in mode ``shift``.

Power
=====

=============================  =======================================  ===========
Figure                         Value                                    Run
=============================  =======================================  ===========
Power on the workload run, TT  59.1 mW, 38.4 mW of it in the macros     S8 sign-off
                               and 9.6 mW in the clock network
Supply current at 0.7 V, TT    about 85 mA                              from the
                                                                        above
Static IR drop                 0.70% on VDD and 0.60% on VSS (limit 2%  S8 sign-off
                               per rail)
SLVT share                     10.7% of 80,997 cells (limit 28%)        S8
=============================  =======================================  ===========

The macro power is the macros' Liberty figures plus the specified 1.5 mW for
each 256x256 macro and 1.0 mW for each 256x128 macro. The drop analysis
feeds every M9 supply pin as an ideal source. The chip grid's own drop down
to those pins adds to the block's 0.7%, and the two must share the 2% limit.

Spare cells
===========

The block carries 780 spare cells in its base layers, so that a late
functional change can be made in the metal layers alone. They stand in 30
clusters of 26 cells south of the macro row, none in a slice channel, a
macro halo or the sweep fence. Every logic cell that stands where a cluster
may stand lies within 30 um of a cluster. The logic in the channels is
reached from the clusters at the channel mouths, up to 102.5 um away at the
top of the L0/L3 channel, and the logic in the fence from the clusters
around it, up to 35.0 um away. The spare list (``spare_list.txt``, a view)
gives every spare with its master, place, cluster and nearest unit.

==============  =======  =================================================
Cell            Count    Use
==============  =======  =================================================
``SDFHx1``      60       scan flop, as every register of the block
``INVx2``       90
``BUFx4``       60
``NAND2x1``     90
``NOR2x1``      90
``AOI22x1``     60
``OAI22x1``     60
``AO22x1``      60       multiplexer with decoded selects
``XOR2x2``      30
``XNOR2x2``     30
``OR4x1``       30
``TIELOx1``     120      ties, four a cluster, at most 16 inputs each
==============  =======  =================================================

==========================  ==================================================
Clusters                    Placed at
==========================  ==================================================
c10, c16, c21, c20          centroids of the ingress decoder (157.7, 13.0 um),
                            the sequencer (195.1, 18.0), the egress (220.6,
                            7.2) and the reconstruct (218.0, 46.1)
c15, c11, c19               centroids of the blend units of levels 0, 1 and 2
                            (164.5, 61.7), (161.6, 33.4) and (211.4, 46.3)
c00, c25                    logic that no other cluster reached, at the west
                            edge (4.4, 35.8) and the south edge (269.9, 4.0)
the other 21                the logic's centroid in each 36 um square that
                            holds at least 150 logic cells
==========================  ==================================================

Every input of a spare but a flop's clock is tied low by a ``TIELOx1`` of its
cluster, so every output is constant, and no output drives a net. The spare
gates and ties are dont_touch. The spare flops hang on tree nets of
``clk_core`` like every register, with a scan input and enable tied low, and
are not in the scan chains. Every spare is named ``spare_cNN_<kind>_<n>``
and every tie net ``spare_cNN_lo_<k>``, so that an ECO script and the
``[frozen]`` table of its sign-off can name them by one pattern.

A change in metal cuts the inputs that it needs from their tie net, wires
the spares into the logic, destroys the wires of every net it touched (tie
nets included) and routes them again, with the cells, fill and supply
connections left as they are. The rehearsal of such a change on layout S7
is recorded in the run record "Metal-only ECO rehearsal". A spare flop that
is taken into use keeps its place on the tree and joins a scan chain by
metal, as the three flops of release 1.2 do.

Release 1.2's clamp flag took 14 spares from clusters c15, c16 and c21
(run record "Release 1.2"), and the spare list marks them used. The pool
keeps:

==============  ==========  =====
Cell            Left        Used
==============  ==========  =====
``SDFHx1``      57 of 60    3
``INVx2``       89 of 90    1
``BUFx4``       60 of 60    0
``NAND2x1``     88 of 90    2
``NOR2x1``      87 of 90    3
``AOI22x1``     58 of 60    2
``OAI22x1``     60 of 60    0
``AO22x1``      57 of 60    3
``XOR2x2``      30 of 30    0
``XNOR2x2``     30 of 30    0
``OR4x1``       30 of 30    0
==============  ==========  =====

Cluster c16 keeps one NAND2, two NOR2, two inverters and no flop or AOI22,
c15 one flop, and c21 no AO22.

Hand-off views
==============

``make views`` builds every view from the released database in
``build/eco/clamp`` (layout S8) and writes them to ``build/views``. The views are never
committed. The Liberty views are checked for a setup and a hold arc on every
timed input, a clock-to-output arc on every output, and clock-to-output
times that fall from SS to TT to FF. The target then writes ``MANIFEST``,
which gives the commit and ``git describe`` of the checkout, the SHA-256 of
the final DEF as the identity of the layout, and the SHA-256 and size of
every view. S8's final DEF has the SHA-256
``3f10782f13888f93dfd5e009b78d4b700117d7cba76af03c6e9fe7c57f57069d``, and
S7's, the start of the change, ``4d0220ae...``.

=========  ===========================  ======================================
View       File                         Contents
=========  ===========================  ======================================
GDS        ``mce_top.gds``              merged layout, macros as empty boxes
LEF        ``mce_top.lef``              abstract with the signal and M9 supply
                                        pins, M1 to M9 obstructed
Liberty    ``mce_top_ss.lib``,          timing model at SS (0.63 V, 100 C),
           ``mce_top_tt.lib``,          TT (0.70 V, 25 C) and FF (0.77 V,
           ``mce_top_ff.lib``           0 C), from the functional constraints
Netlist    ``mce_top.v``                routed Verilog with scan and hold
                                        buffers
SPEF       ``mce_top.spef``             extracted parasitics, one set for
                                        every corner
SDC        ``mce_top_func.sdc``,        constraints of both modes, with the
           ``mce_top_shift.sdc``        reference pin resolved on the layout
Pin order  ``pin_order.txt``            the south and west pin order
Slot map   ``slot_map.txt``             placement slots of the sliced
                                        registers
Spares     ``spare_list.txt``           every spare cell with its master,
                                        place, cluster, nearest unit, use
                                        (free, used or tie) and the net that
                                        its output drives
=========  ===========================  ======================================

The RTL and the reference model are those of the commit that the manifest
names. The Liberty views are written from the functional constraints without
their driving cells. The 5% OCV and the 10% derate of the macro views enter
their setup, hold and minimum period arcs, but not their clock-to-output and
clock tree arcs, which come out the same without them (checked on S5 at SS, and not measured again on S6 or S7).

Speed grade 2
=============

Speed grade 2 is release 1.2's function at 870 ps (1.149 GHz) in mode
``func``, so that the one instance carries four 1024x768 sensors at
120 frames/s (specification, section Speed grades). It is a drop-in for
grade 1. It keeps the outline of 354.24 x 177.12 um, the pins and their
sides, the pin order of ``flow/pin_order.txt`` and the M9 supply straps of
the sections above, so the stream switch abuts it and the chip grid lands on
it as on grade 1. Its sign-off holds the outline, the pins and the pin order
by a frozen check against release 1.2's final DEF. Mode ``shift`` stays at
5 ns, and the port budgets stay the same in ps, so the time that the block
keeps inside each budget is shorter (specification, section Speed grades).

=====================================  ===============  ==================
Item                                   Grade 1          Grade 2
=====================================  ===============  ==================
Period in mode ``func``                943 ps           870 ps
Frames a second, four sensors          240              480
Load of the instance                   0.536            0.989
Sign-off level                         ``mce``          ``mce_sg2``
Port registers from their mean, at     47.2 ps          43.5 ps
most (5% of the period)
=====================================  ===============  ==================

At 120 frames/s and 870 ps each frame may take 2,394,636 cycles, which is
26,594 cycles (23.1 us) more than the worst frame of the testbench. The
testbench measures its frames with ``m_axis_tready`` always high, so the
output switch's arbiter may hold ``m_axis_tready`` low for at most 26,594
cycles a frame at 120 frames/s, or the block falls behind its sensors.

The chip's tree delivers the edge to the pin early by the block's insertion
delay. Grade 2 therefore keeps the mean clock arrival at its port registers
within 10 ps of grade 1's at SS, so that a chip tree balanced for grade 1
fits it.
``make GRADE=2 check-ports`` holds that bound on grade 2's routed layout and
gives grade 2's means: on layout S9 the SS mean is 2.8 ps earlier than
grade 1's, and the 80 port registers lie within 16.4 ps of it at SS (26.0 ps
spread) and 17.5 ps apart at FF. The mean arrival from the pin to the port registers'
clock pins, taken as in the section Clock, is:

======  ===============  ===============
Corner  Grade 1 (S8)     Grade 2 (S9)
======  ===============  ===============
SS      273.3 ps         270.5 ps
FF      169.0 ps         174.2 ps
======  ===============  ===============

These means are over the 80 registers of the stream ports. The sign-off
command's clock check counts 160 registers at the ports, the scan ports'
among them, and gives 288.6 ps at SS and 181.0 ps at FF for S8 (timed at
870 ps, run K0) and 279.4 and 183.2 ps for S9, 9.2 ps earlier at SS. A
chip tree balanced on that count for grade 1 takes grade 2 within 10 ps as
well, with 0.8 ps to spare (record "Speed grade 2").

Grade 2 is built from the same RTL, with the same rule for the spare pool
and eight scan chains, but its synthesis target, Vt mix, sizing and repair
margins may differ from grade 1's. Its cell counts, clock tree and power are
therefore its own, and its sign-off run gives them. On its layout S9 the
pool's rule placed 858 spare cells in 33 clusters of 26 (grade 1: 780 in
30), and its spare list, a view of grade 2, gives them; the section Spare
cells above describes grade 1's. Because the order of the
slices in a channel may change, grade 2 writes its own slot map with the
same script (``flow/slot_map_sg2.txt``), is checked against it and hands it
off in place of grade 1's, as ``slot_map.txt`` among its views.

Releases 1.0 to 1.4 are built byte for byte at commit e29bd67, the last
with their RTL. Their stream ports move a beat in the first cycle of reset
(section Release 1.5).

Release 1.4
===========

Release 1.4 lowers the power of both grades. Its layouts S10 (grade 1) and
S12 (grade 2) keep S8's outline, pins, pin order and supply pins, so the
sections above hold for them apart from the figures below. The figures in
mode ``func`` come from the sign-off command's power check on the workload
at TT (record "Power recovery"); those in mode ``shift`` are an estimate
(``make shift-power``, ``scripts/shift_power.tcl``): the timer's power
report at TT on the routed layout and its extracted wires, with the
tester's 5 ns clock, every register output and scan input set to toggle in
half the cycles, as random scan data does, and the macros' clock pins and
outputs set still.

==========================  ==========  ==========  ==========  ==========
Figure, mode ``func``, TT   S8          S10         S9          S12
==========================  ==========  ==========  ==========  ==========
Power                       59.1 mW     38.9 mW     63.7 mW     41.7 mW
Of it in the macros         38.4 mW     20.4 mW     40.6 mW     21.0 mW
Clock network               9.6 mW      8.9 mW      11.1 mW     10.2 mW
Supply current at 0.7 V     85 mA       56 mA       91 mA       60 mA
==========================  ==========  ==========  ==========  ==========

==========================  ==========  ==========
Mode ``shift``, TT, 5 ns    S10         S12
==========================  ==========  ==========
Power (estimate)            24.8 mW     25.6 mW
Registers                   8.0 mW      8.0 mW
Logic that the chains load  12.7 mW     13.4 mW
Clock network               2.8 mW      2.9 mW
Macros (leakage only)       1.3 mW      1.3 mW
Supply current at 0.7 V     35 mA       37 mA
==========================  ==========  ==========

Shift takes under two thirds of the functional power, and its current
comes from every register of the die at once rather than from the units
that the stream keeps busy. The logic
that the chains load (the functional paths between registers, which toggle
with the scan data although nothing captures them) is half of it; the
estimate takes it from the timer's propagation of the set activities, so
glitches are left out.

Each SRAM macro is now clocked through a gate of its own, and only in the
cycles in which it is read or written, so the chip grid sees the macros'
clock energy (1.345 pJ at each edge, in the typical-only views) in
proportion to their accesses rather than in every cycle. On the workload
the level-0 banks are clocked in 65% of the cycles, the level-1 and level-2
banks in 17% and 13%, L0 and L3 in 33% and 24%, and L1 and L2 in about 2%.
The current therefore varies more from cycle to cycle than before. The
largest step, all ten macros starting or stopping together, is about
27 pJ a cycle, some 40 mA at 0.7 V and 1.06 GHz, and it follows the
stream, which starts and stops the passes. The static drop on the workload
run is 0.56% on S10 (S8: 0.70%), with every M9 supply pin an ideal source;
the chip's grid is to carry the step above at the block's M9 pins.

The macro gates take no test enable, so no macro is clocked in mode
``shift``, and ``scan_en`` no longer reaches every clock gate. The port
registers' clock arrival moved with the new tree. At SS, the 80 registers
that capture from the stream inputs average 282.9 ps on S10 and 278.2 ps on
S12, and all 145 registers at the stream ports 283.9 and 282.0 ps, against
273.3 and 288.4 ps on S8 (``make check-ports``); both grades stay within
the 10 ps that a chip tree balanced for S8 allows. Grade 2's tree stage
moves four leaf buffers of capture registers one level up to hold both
means (record "Power recovery", section Port registers and line slices).

Release 1.5
===========

Release 1.5 holds ``s_axis_tready`` and ``m_axis_tvalid`` low from the
first clock at which ``rst`` is asserted. In releases 1.0 to 1.4 both were
plain registers cleared by ``rst``, so they kept their running values for
that one cycle, and at the third edge after ``rst_core_n`` fell the block
took the source's beat (and dropped it) and sent one more beat of the cut
frame. Each now leaves its register through one gate whose other input is
``rst``, so the section Reset above holds as written: only the beats of the
first two edges move. The function is otherwise release 1.4's, and its
layouts S15 (grade 1) and S16 (grade 2) keep S8's outline, pins, pin order
and supply pins.

Both gated outputs start their paths at the synchronizer's second stage,
which the flow places between the two handshake registers near the middle
of the south edge, and cross the reset's buffer tree. The synchronizer's
second stage is therefore a port register, clocked with the others, and
the chip's port timing of ``s_axis_tready`` and ``m_axis_tvalid`` follows
from the same budgets as before (specification, section Port budgets).

At SS the 80 registers that capture from the stream inputs average
272.9 ps on S15 and 279.6 ps on S16, and all 145 registers at the stream
ports 284.2 and 288.6 ps, against 273.3 and 288.4 ps on S8 (``make
check-ports``), so both grades stay within the 10 ps that a chip tree
balanced for S8 allows. The tree stage of both grades moves capture leaves
one level up or delays leaves of port registers by a buffer to hold both
means; on S15 it delays the four leaves behind the egress clock gates.

=============================  ==========  ==========
Figure, TT                     S15         S16
=============================  ==========  ==========
Power, mode ``func``           38.9 mW     41.0 mW
Of it in the macros            20.4 mW     21.0 mW
Clock network                  8.7 mW      9.4 mW
Power, mode ``shift``,         25.1 mW     25.5 mW
5 ns (estimate)
=============================  ==========  ==========

Both layouts meet every locked timing limit in both modes, and keep in
sign-off +34.5 ps (S15) and +31.3 ps (S16) of setup at SS and +7.5 ps
(S15) and +8.3 ps (S16) of hold at FF in mode ``func``. Their tightest
hold paths start at ``scan_in`` and at the stream inputs, which the chip's
own hold at those ports should allow for.

Open items and estimates
========================

=================================  =============================================
Item                               State on S8
=================================  =============================================
Sign-off                           the whole run ends SIGNOFF OPEN, 28
                                   checks passed and the mutant check open, and
                                   the release run, which allows nothing open,
                                   ends SIGNOFF FAIL on the mutant
                                   check alone
Mutants                            23 of 30 caught where 26 are needed, which
                                   concerns the testbench and not the layout
Macro timing views                 typical only, so every timing figure that
                                   touches a macro, the Liberty views included,
                                   is an estimate
Macro layout                       the macros have no drawn layout, so the GDS
                                   holds them as empty boxes and DRC and LVS
                                   do not cover their inside
Power and IR drop                  estimates on the typical-only macro views,
                                   with every M9 pin an ideal source
DRC                                run on 130 of the die's 648 windows in each
                                   of six draws, without the rules that stock
                                   blocks also break
Equivalence of the change          proved by the sign-off check; the project's
                                   own run (``make equiv-eco``) ends undecided
Slicing of the line words          3,318 of the 8,368 line-word bits (the
                                   rest of the ``R1`` readers and writer, and
                                   the ring and band readers of L1 and L2)
                                   are placed with their logic, not in
                                   slices. Four attempts at more missed on
                                   global routes, the last with the line
                                   macros on the west and east edges (design
                                   review, rows C2, C8, C11 and C12)
=================================  =============================================

The run record "Release 1.2" gives the sign-off runs of S8 in full, "Spare
pool" and "Release 1.1" those of S7, and "Closure" and "Release 1.0" those
of S6.
