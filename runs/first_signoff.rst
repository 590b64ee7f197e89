=============
First routing
=============

Runs S1 to S3 took the placed design through the clock tree, routing, fill,
the GDS merge and sign-off (``make signoff-full``, stages in
``flow/cts.tcl``, ``flow/route.tcl``, ``flow/finish.tcl`` and
``flow/gds.py``). Each started from the placement of the netlist that
synthesis gave at the time, with the committed floorplan settings (L0/L3
channel 28 um, the others 14 um, rows 75%). The RTL changed between the runs
(blend and sweep timing), so each run has its own netlist. S1 and S3 went
through sign-off; S2 ended with the flow's own figures.

Clock tree
==========

The tree is built with the macros' clock pins taken off, on LVT buffers with
clock wires estimated on M5. Every macro then hangs on the net of the
register tree that feeds the clock gates of its own slice registers, or a
net above it, through a buffer of its own at its pin, chosen so that its edge
comes 30 to 40 ps ahead of those registers at FF. The lead at SS is about one
and a half times that, which the setup paths into the macros can afford.

Macro clock arrivals in S3, after the tree and before repair (ps, with the
mean over the slice registers of each macro):

===================================  ===============  =====  =====  ====  =====  =====  ====
Macro                                Buffer           Macro  Slice  Lead  Macro  Slice  Lead
                                                      SS     SS     SS    FF     FF     FF
===================================  ===============  =====  =====  ====  =====  =====  ====
``u_banks.u_hist0.u_bank_even``      BUFx6f           300.6  367.8  67.1  179.3  212.8  33.5
``u_banks.u_hist0.u_bank_odd``       two BUFx2        333.3  376.9  43.6  180.8  218.2  37.4
``u_banks.u_hist1.u_bank_even``      three BUFx2      340.8  389.6  48.9  186.6  226.1  39.5
``u_banks.u_hist1.u_bank_odd``       BUFx3            326.9  386.6  59.7  185.9  224.2  38.3
``u_banks.u_hist2.u_bank_even``      BUFx4            330.2  388.4  58.2  191.3  224.0  32.7
``u_banks.u_hist2.u_bank_odd``       BUFx2            348.2  393.0  44.9  196.1  228.9  32.8
``u_pyramid.u_line0``                BUFx4            300.2  364.2  64.0  170.4  205.3  34.9
``u_pyramid.u_line3``                BUFx4            304.8  370.5  65.7  174.2  209.2  35.1
``u_recon.u_line1``                  BUFx6f           297.4  366.7  69.2  173.1  212.4  39.3
``u_recon.u_line2``                  BUFx6f           302.3  366.3  64.0  176.7  212.6  35.9
===================================  ===============  =====  =====  ====  =====  =====  ====

Every macro lands within 30 to 40 ps at FF. In S2 the level-1 even bank came
47.6 ps ahead, because three BUFx2 from its entry net were the slowest choice
offered. The tree builder reports 369 to 460 ps of latency and 90.5 ps of
skew at SS, with 39.9 ps of slew at most at a register, and the timer sees
275 to 499 ps over all sinks, since the clock gates stand in two levels.

Repair and the scan_en budget
=============================

In S1 the setup repair after the tree stalled on the paths from ``scan_en``
into the test enables of the clock gates, which missed by 354 ps. The layout
constraints give ``scan_en`` the 380 ps input delay of the stream inputs, and
the gates near the root take their clock about 80 ps after the port, so the
whole ``scan_en`` tree must fit in about 130 ps. The repair took that end as
out of reach and traded slack elsewhere for area: blend paths that met before
the tree ended at -197.9 ps.

===========================  ==========  ============  ==============
Step of the setup repair     WNS (ps)    TNS (ps)      Failing ends
===========================  ==========  ============  ==============
Start                        -353.9      -33,763       655
After the first sizing       -257.7      -168,526      4,500
End                          -197.3      -50,929       1,094
===========================  ==========  ============  ==============

Sign-off times ``scan_en`` only in mode ``shift`` (5 ns, 1 ns input delay),
so the stages after placement now take ``set_false_path -setup -from
[get_ports scan_en]`` on top of the layout constraints, with the reason in
the scripts, and keep its hold paths. With that the tree stage met setup
(+15.3 ps in S2, on placement estimates).

Hold buffers: 2,027 after the tree and 2,507 on global routes in S2, 4,534
in all against the 5,000 budgeted. On global routes 62 ends missed hold and
took 2,507 buffers, because the repair also pads ends that already meet the
margin. S3 repairs only the ends that miss at that stage, and took 2,426
after the tree and 155 on global routes.

Routing
=======

Global routing ends without overflow. In S1 it found 6 to 8% of the die above
what detailed routing can fill, with the peak (132 to 139%) at the mouth of
the L0/L3 channel, and detailed routing does not close there. The picture
(S1, drawn by ``make routed-picture``) shows the wires massed over L0, L3 and
their channel at the west end of the macro row.

.. image:: routed.png
   :width: 600

In S1 the router left 3,333 violations after 5 rounds (S2 3,178 after 12),
mostly end-of-line keep-out and spacing faults on M2 to M6 and 273 shorts on
M6, and named the worst spot (57.64, 89.32) to (58.95, 90.72) um as having more nets than
tracks.

All but 10 of the 3,333 violations of S1 lie between x = 40 and 90 um and
y = 80 and 140 um, that is in the L0/L3 channel (x = 49.6 to 77.6 um) and at its mouth. The
channel holds the slice registers of L0 and L3 (5,166 in S1), the 1,044
signal pins of the two macros and the wires down to the pyramid below it. Of
the hold buffers only 116 stand in the channel. The cause is the channel's
width: the placement runs R7 and R8 used 44 um for it, and the committed 28 um
is the plan's value. A route that has not closed also leaves shorts, so the
flow's own extraction runs with ``-allow_connection_faults``.

Sign-off
========

S1 was stopped after 47 minutes, with the decks, power and drop still to
run, to free the machine for S3. Its netlist was older than the RTL and the
synthesized netlist by then, so its equivalence lines do not judge the flow.

.. code-block:: text

   OPEN  slack   setup/func/SS: -0.13335 ns, u_pyramid.u_line3.read_data[126]$_DFFE_PP_/QN to
                 u_pyramid.g_r1_reader[0].u_reader.read_word[126]$_DFFE_PP_/D; 25 of 43515 endpoints miss
   OPEN  slack   hold/func/FF: -0.020855 ns, u_pyramid.u_window0.cur_word[17]$_DFFE_PP_/QN to
                 u_pyramid.u_window0.cur_word[5]$_DFFE_PP_/SI; 8 of 43514 endpoints miss
   OPEN  electrical  slew/func/SS: 1026 pins over; worst u_pyramid._38697_/B2 0.7259 ns (at most 0.32)
   OPEN  lvs     shorts: 420 shorts: net20373 to net28111 to u_pyramid._05362_ ...
   OPEN  equiv   registers: 514 of 20314 registers' next states differ from the synthesised netlist

The setup miss and the slews are wires that detour around the crowded
channel (an SDFHx1 driving 27.5 fF, then an INVx1 driving 31 fF at 512 ps of
slew). S1 had no repair on extracted wires. S2 and S3 repair after detailed
routing, with routing and extraction in each round, and S2 ended at +41.7 ps
setup and +6.1 ps hold on the flow's extraction.

The checks antenna, grid, placement, parasitics and corners passed in S1 but
failed on their rows in ``signoff/pending``, which must be removed.

S3 took the netlist of commit e2eef1a (the synthesis after the blend stage-5
split) through ``make views``, with the router held to 600 s, and then
through the whole sign-off run and the project's own checks. The routed
netlist of S3 is equivalent to the RTL (sign-off's equiv check fails only on
its pending row).

=======================================  ==========  ==========  ==========
Figure                                   S1          S2          S3
=======================================  ==========  ==========  ==========
Setup after the tree, estimated (ps)     +9.8        +15.3       +1.0
Hold after the tree, estimated (ps)      +6.9        +6.8        +5.9
Hold buffers after the tree              2,010       2,027       2,426
Hold buffers on global routes            2,877       2,507       155
Router violations left                   3,333       3,178       5,528
Setup, flow's extraction, SS (ps)        --          +41.7       -17.9
Hold, flow's extraction (ps)             --          +6.1        +3.5
Standard cells (no fill or taps)         84,845      83,917      82,149
Design area (um2)                        33,954      34,040      33,894
=======================================  ==========  ==========  ==========

The S3 miss on the flow's extraction is the same path as S1's, from
``u_pyramid.u_line3.read_data[127]`` through three INVx1 of 233, 129 and 87
ps on wires that leave the channel. The own checks on S3 gave:

=============================  ==========================================
Check                          Result
=============================  ==========================================
Chain check                    37 of 37 passed, eight chains of 2,621 and
                               2,622 flops
Shift simulation               passed
Reset check                    passed
SLVT share                     6.6% of 82,149 cells (limit 28%)
Floorplan check                could not run on the routed DEF (an odb
                               method that a routed wire does not have)
Port registers                 passed: 80 registers, 348.8 ps mean
                               insertion at SS with 12.1 ps of skew, 204.5
                               ps at FF with 9.0 ps, limit 47.2 ps (5% of
                               the period) from the mean
=============================  ==========================================


Sign-off of S3 meets setup and hold in both modes at every corner on its own
extraction. The repair on extracted wires closed the miss of S1.

======  ============  ============  ============
Mode    Corner        Setup (ps)    Hold (ps)
======  ============  ============  ============
func    SS            +22.6         +11.1
func    TT            +214.7        +9.2
func    FF            +274.2        +4.0
shift   SS, TT, FF    over +840     +11.1, +9.2, +4.0
======  ============  ============  ============

The worst setup path runs from ``u_pyramid.r1_free_word[0]`` to
``u_pyramid.u_window_expand.cur_word[176]``, the next from
``u_pyramid.u_line3.read_data[127]`` to the R1 reader (+23.6 ps). The worst
hold path is ``u_banks.u_sweep.g_lane[1].u_lane.span_2[7]`` to
``sum[23]`` at FF.

.. code-block:: text

   OPEN  electrical  slew/func/SS: 80 pins over; worst u_pyramid._42598_/C2 0.5 ns (at most 0.32)
   OPEN  electrical  slew/func/TT: 7 pins over; worst u_pyramid._42598_/C2 0.3246 ns (at most 0.32)
   OPEN  lvs     shorts: 433 shorts: clknet_0_u_pyramid__10657_ to clknet_0_u_pyramid__10760_ ...
   OPEN  structure   unread_input: s_axis_tdata[62], s_axis_tdata[63]
   OPEN  crossings   other/rst_core_n: matches no crossing that an earlier entry has not taken

The shorts and the slews are the L0/L3 channel again: the router's 5,528
violations include shorts between clock and signal nets there, and the
slews are wires that it left long around the crowding. equiv, rtl, antenna,
grid, placement, parasitics, corners and slack pass, and fail only on their
rows in ``signoff/pending``, as do macros, power, clocks, sdc, constrained
and exceptions. The clocks check held the clock slew at TT and the port
registers to its limits, and the project's own port register check agrees.

Not checked
===========

S3 ran for 55 minutes and was stopped before ir, drc, routing, gatesim and
mutants had reported, so it gave no verdict line and wrote no
``runs/signoff.csv``. The router's own count (5,528 violations) and the 433
LVS shorts show that drc and routing would fail. S1 was stopped the same way
after 47 minutes. The next run needs the L0/L3 channel widened in the
floorplan settings, the stale pending rows removed, and about an hour of the
machine to itself.
