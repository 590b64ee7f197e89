===================
Integration notes
===================

mirano-mce is placed as one hard block, ``mce_top``, of 354.24 x 177.12 um
(62,743 um2), with its long edge south against the stream switch. It has one
clock, ``clk_core``, one asynchronous reset, ``rst_core_n``, and eight scan
chains, and it takes its supply from the chip grid on M9.

The figures below belong to layout S6, the released database: the netlist
of commit e2eef1a taken through the flow of the release commit. Each names
the run that measured it. S6 is not signed off, and the section Open items
and estimates lists what the chip must allow for.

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
wire and via lies on M2 to M7 (floorplan check, 1,003 of 1,003 passed on S6).

Clock
=====

``clk_core`` runs at 943 ps in mode ``func`` and at 5 ns in mode ``shift``.
It enters at the centre of the south edge and the block's tree reaches 20,971
registers and the ten macros. The macros are clocked ahead of their slice
registers on purpose, to gain hold margin at the macro inputs (specification,
section Macro clock and hold). The chip's tree must deliver the edge to the
pin early by the block's insertion delay, so that the stream switch's
registers and the block's port registers see it together.

======================  ======  =====  =====  =====  ======
Clock pins              Corner  Min    Max    Mean   Spread
======================  ======  =====  =====  =====  ======
Registers (20,971)      SS      259.9  320.0  280.9  60.2
Registers               FF      161.6  207.3  178.5  45.6
Macros (10)             SS      206.0  264.6  242.7  58.6
Macros                  FF      132.6  150.8  142.8  18.3
Port registers (80)     SS      268.8  290.4  280.8  21.6
Port registers          FF      169.4  182.6  178.1  13.3
======================  ======  =====  =====  =====  ======

Times are in ps from the pin to the rising edge at each clock pin, taken
midway between the early and the late arrival under the functional
constraints (5% OCV, a BUFx4 driving the pin) with S6's extracted
parasitics. Clock gates are not counted as sinks. The register and macro rows
come from ``make clock-insertion`` on S6, and the port rows from ``make
check-ports`` on S6. The port registers are the registers that a stream port
reaches or is reached from, and their spread is the skew that the port
budgets see. Each must lie within 47.2 ps (5% of the period) of their mean,
and on S6 the spread is 21.6 ps at SS.

The input and output delays of the SDC views count from the arrival at the
register nearest the mean over all registers, which each view names as its
reference pin. The Liberty views carry the block's tree as minimum and
maximum clock tree path arcs on ``clk_core``, with the setup and hold arcs of
the inputs and the clock-to-output arcs of the outputs measured from the pin.
Because the port registers are clocked about 281 ps after the pin at SS, the
hold arcs on the inputs are large and positive (up to 167 to 197 ps at SS). The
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
registers, the synchronizer's included. On S6 five chains hold 2,621 flops and
three hold 2,622 (chain check, 37 of 37 passed). The SRAM macros are not on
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

Both modes hold ``scan_en`` constant, so neither times its switching. On S5 at
SS it reaches the last scan enable 1.16 ns after the pin (the shift
constraints with the case analysis of ``scan_en`` removed, worst endpoint in
``u_banks.u_hist0``), a figure that was not measured again on S6. With
1.0 ns of input delay it settles 2.7 ns before the next shift edge. The shift simulation through every chain passed on S6's
final netlist, and the S6 sign-off run met setup (+848.4 ps at SS) and hold
(+6.7 ps at FF) in mode ``shift``.

Power
=====

=============================  =======================================  ===========
Figure                         Value                                    Run
=============================  =======================================  ===========
Power on the workload run, TT  59.2 mW, 38.4 mW of it in the macros     S6 sign-off
                               and 9.8 mW in the clock network
Supply current at 0.7 V, TT    about 85 mA                              from the
                                                                        above
Static IR drop                 1.00% on VDD and 1.09% on VSS (limit 2%  S6 sign-off
                               per rail)
SLVT share                     11.3% of 80,423 cells (limit 28%)        S6
=============================  =======================================  ===========

The macro power is the macros' Liberty figures plus the specified 1.5 mW for
each 256x256 macro and 1.0 mW for each 256x128 macro. The drop analysis
feeds every M9 supply pin as an ideal source. The chip grid's own drop down
to those pins adds to the block's 1.1%, and the two must share the 2% limit.

Hand-off views
==============

``make views`` builds every view from the released database in
``build/flow`` and writes them to ``build/views``. The views are never
committed. The Liberty views are checked for a setup and a hold arc on every
timed input, a clock-to-output arc on every output, and clock-to-output
times that fall from SS to TT to FF. The target then writes ``MANIFEST``,
which gives the commit and ``git describe`` of the checkout, the SHA-256 of
the final DEF as the identity of the layout, and the SHA-256 and size of
every view. S6's final DEF has the SHA-256
``98b429b9d765faffdfe7a539e88d6e0853eeffc5e8691b612272f4756ebdbab9``.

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
=========  ===========================  ======================================

The RTL and the reference model are those of the commit that the manifest
names. The Liberty views are written from the functional constraints without
their driving cells. The 5% OCV and the 10% derate of the macro views enter
their setup, hold and minimum period arcs, but not their clock-to-output and
clock tree arcs, which come out the same without them (checked on S5 at SS, and not measured again on S6).

Open items and estimates
========================

=================================  =============================================
Item                               State on S6
=================================  =============================================
Sign-off                           the whole run ends SIGNOFF OPEN, 27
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
Slicing of the line words          3,318 of the 8,368 line-word bits (the
                                   rest of the ``R1`` readers and writer, and
                                   the ring and band readers of L1 and L2)
                                   are placed with their logic, not in
                                   slices. Four attempts at more missed on
                                   global routes, the last with the line
                                   macros on the west and east edges (design
                                   review, rows C2, C8, C11 and C12)
=================================  =============================================

The run records "Closure" and "Release 1.0" give the sign-off runs of S6 in
full.
