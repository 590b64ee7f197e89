=============
Speed grade 2
=============

Speed grade 2 closes release 1.2's function at 870 ps (1.149 GHz) in the
outline, pins and ports of grade 1, as sign-off level ``mce_sg2``
(``signoff/mce_sg2.toml``). ``make GRADE=2`` builds it from
``designs/mce_sg2.json``, which names release 1.2's RTL files, define
``MCE_CLAMP_FLAG`` and eleven bench runs, with the period that the
constraints read from ``MCE_PERIOD_PS`` (section Speed grades of the
specification). Grade 1 builds as before: its reference netlist of release
1.2 came out of the synthesis again byte for byte (SHA-256 ``3a78509e...``)
after the constraints took the period from the variable.

The gap: layout S8 at 870 ps
============================

Run K0 timed release 1.2's routed database (S8, final DEF ``3f10782f...``)
at 870 ps before any change, in the working tree with the constraints and
sign-off configuration that commit 40f8b22 holds, with the sign-off
command's ``timing`` group
(``signoff run signoff/mce_sg2.toml --only timing -D layout=build/eco/clamp
-D netlist=build/synth-clamp/mce_top.v``). It extracts the layout afresh
and times it in OpenSTA, one session for each mode and corner, with the
committed constraints: 5% OCV on cells and wires, 28 ps of setup and 8 ps
of hold uncertainty, and 10% on the typical-only macro views. Its verdict
on timing::

  FAIL  slack        35 of 36 items passed, 1027 s
          fail setup/func/SS: -0.03427 ns (at least 0), u_banks.u_blend1.twist_0_5[12]$_DFF_P_/QN to u_banks.u_blend1.mixed_6[10]$_DFF_P_/D; 98 of 44837 endpoints miss, by 0.9733 ns in all
  PASS  clocks       10 of 10 items passed, 1708 s
  PASS  sdc          20 of 20 items passed, 1709 s

Setup misses only at SS in mode ``func``. Hold is grade 1's, since the
period does not enter it: +28.0 ps at SS, +16.8 at TT and +8.1 at FF in
both modes. Mode ``shift`` meets setup by 770.5 ps at SS. At TT and FF
mode ``func`` meets setup by 154.8 and 202.4 ps.

The classes come from ``scripts/path_ends.tcl``, which reads the sign-off
run's own database and SS parasitics into OpenSTA with
``constraints/func.sdc`` at 870 ps and lists every setup end with less
than 300 ps of slack (10,433 ends), and ``scripts/path_classes.py``, which
sorts each end into the first class whose pattern its end (or, for ports,
its start) matches. The worst slack and TNS equal the sign-off run's.

=====================================================  ======  ==========  =======  ========
Class at SS, mode ``func``, S8 at 870 ps               Ends    Worst (ps)  Failing  TNS (ps)
=====================================================  ======  ==========  =======  ========
``m_axis_tready`` into the output register's enable    22      +73.3       0        0
other stream and scan ports                            151     +117.6      0        0
macro inputs                                           1,843   +11.0       0        0
running tile sums (fixed: one clock)                   111     +6.3        0        0
level-0 update (fixed: four clocks)                    132     +18.0       0        0
sweep lane arithmetic (scaling, division)              471     -16.1       23       -145.4
sweep control                                          176     -9.7        3        -27.1
bank words and geometry into tile selects and blends   827     -34.3       67       -764.4
histogram levels (binning, counting)                   848     -8.8        1        -8.8
line words (readers, windows, writers)                 3,230   +50.2       0        0
pyramid levels                                         1,647   +9.4        0        0
reconstruction                                         652     -14.9       4        -27.5
ingress, sequencer, egress                             322     +34.1       0        0
other (clock gate enables)                             1       +235.6      0        0
all                                                    10,433  -34.3       98       -973.2
=====================================================  ======  ==========  =======  ========

The worst end of each failing class::

  bank words, blends   -34.3  u_banks.u_blend1.twist_0_5[12]$_DFF_P_/QN -> u_banks.u_blend1.mixed_6[10]$_DFF_P_/D
  sweep lanes          -16.1  u_banks.u_sweep.g_lane[0].u_lane.finish_tile$_SDFFE_PP0P_/QN -> u_banks.u_sweep.g_lane[0].u_lane.excess[15]$_DFFE_PP_/D
  reconstruction       -14.9  u_recon.m2_centre4[1]$_DFFE_PP_/QN -> u_recon.m2_odd[19]$_DFFE_PP_/D
  sweep control         -9.7  u_banks.u_sweep.level[0]$_SDFFE_PP0P_/QN -> u_banks.u_sweep.pixels[12]$_DFFE_PP_/D
  histogram levels      -8.8  u_seq.cfg_set[55]$_SDFFE_PP0P_/QN -> u_banks.u_hist2.bin_a[1]$_DFFE_PP_/D

The worst path runs through the blend's weight products, mostly full adders
in LVT, from a register that the tree clocks at 344.7 ps (lines of
``timing/func/SS/setup.rpt``)::

       1    1.8496    0.0717    0.0819    0.5365 v u_banks.u_blend1._4997_/SN (FAx1_ASAP7_75t_L)
       1    2.0347    0.0812    0.0510    0.5875 ^ u_banks.u_blend1._5032_/CON (FAx1_ASAP7_75t_L)
       2    2.2019    0.0844    0.0847    0.7176 v u_banks.u_blend1._5034_/SN (FAx1_ASAP7_75t_L)
       2    2.7443    0.0936    0.0484    0.8531 ^ u_banks.u_blend1._7350_/CON (FAx1_ASAP7_75t_L)

S8 was repaired to about +27 ps at 943 ps, so every path within 73 ps of
its critical length fails at 870: the gap is 34.3 ps at worst and 973 ps in
all over 98 ends, spread over the blends, the sweep lanes' scaling, the
sweep control, one histogram bin select and the reconstruction's level-2
sums. The two paths that the requirements fix pass at 870 ps as they
stand: the running tile sums by 6.3 ps and the level-0 update by 18.0 ps.
The stream ports keep 73 ps or more, and ``m_axis_tready`` 73.3 ps into the
output register's enable.

Implementation: run S9
======================

The plan orders the ideas: the synthesis target first, then the Vt mix,
sizing and buffering, placement density and slice order, useful skew and
the repair margins, each judged at placement or global route. The first
one closed the gap, so it is the one recorded run, S9: the netlist
synthesized at 870 ps taken through release 1.2's flow unchanged
(``make GRADE=2 gds`` with 8 threads for the tree and routing, 4 before),
with the floorplan, macro row and channels, pins, slot-map script, spare
pool, chains, SLVT clock tree, repair margins (27 ps setup and 9 ps hold on
extracted wires) and density of grade 1. The constraints are grade 1's with
the period at 870 ps. The Vt mix, sizing, slice order and useful skew were
not changed, and no second idea was run.

Synthesis at 870 ps
-------------------

The synthesis script is grade 1's, with the constraints at 870 ps. It
reports the clock met by its layout estimate with 1 ps to spare
(``FLOW-040``), as grade 1's does at 943 ps with 0 ps. Its latest path
runs into the clock gate enables of pyramid level 0, where grade 1's ran
inside blend 2.

=======================  ================  ================
Netlist                  Grade 1 (943 ps)  Grade 2 (870 ps)
=======================  ================  ================
Cells (synthesis count)  71,641            72,707
Area (um2, synthesis)    30,686.7          30,819.5
SLVT share of cells      5.3%              7.4%
LVT share of cells       9.4%              11.7%
Registers                20,974            20,974
=======================  ================  ================

The shares count the cells of each netlist by their library suffix. The
RTL and its defines are release 1.2's (``git diff 536623f -- rtl tb`` is
empty), so the registers are the same and only the mapping of the logic
between them differs.

Placement, tree and routing
---------------------------

The flow's own figures at SS and FF, on placement estimates with ideal
clocks, then with the built tree, on global routes and on extracted wires
(``build/flow-sg2/*.log``), beside grade 1's layout S7 of the same flow:

======================  ====================  ====================
Stage                   S7 at 943 ps          S9 at 870 ps
======================  ====================  ====================
Placement, setup        +16.3 ps              +9.7 ps
Tree, setup and hold    +9.0 and +6.8 ps      +9.7 and +5.3 ps
Hold buffers, tree      1,435                 1,176
Global routes           +22.6 and +3.7 ps     +9.9 and +3.2 ps
Global route load       1.8% over, 121%       1.5% over, 120%
Final, setup and hold   +28.9 and +9.0 ps     +28.6 and +9.2 ps
Cells, final            80,997                84,418
SLVT share, final       10.7%                 10.6%
Design area (um2)       33,851                34,187
Router violations       0                     0
======================  ====================  ====================

On extracted wires after detailed routing S9 read +12.2 ps of setup and
+1.4 ps of hold; S7 had read +28.9 and -4.8 ps there. S9's repair kept one
round: it resized 57 cells for setup (47 of them to a faster Vt), reaching
its 28 ps aim, and added 2,627 hold buffers (and resized 434 cells) to
bring hold to +9.2 ps, then routed again without violations. S7's repair
had added 97 buffers in two rounds. In all S9 holds 3,847 hold buffers
against S7's 1,565, and 2,686 of them drive scan inputs (S7: 890): the
shift paths between neighbouring flops, which the flow's constraints leave
free so that they get hold repair. The buffers add 3.1% to the cells and
0.6% to the area of the cells, and the routing stays without violations.

The line slices take 2,498 line words against S7's 2,746. In the netlist
mapped at 870 ps, 254 registers that match the slice patterns reach no
read-data register within the three cells that the slicing traces back
(S7: 6), and 249 of the words that S7 slices, all of them ``R1`` reader
head words, are among them; they are placed with their logic. Tracing four
cells back on the same netlist (a placement-only trial, not kept) sliced 22
more, so the depth was left at grade 1's. The
slot map that grade 2 writes with the same script, ``flow/slot_map_sg2.txt``,
is the same file as grade 1's, since the macro row and the channel order
are unchanged (design review G3); the slot check runs against it.

.. image:: routed_sg2.png
   :width: 600

The spare pool follows the same rule and script as grade 1's (clusters of
26 cells over the logic after global placement), and on S9's placement it
came to 858 cells in 33 clusters, against S7's 780 in 30; the spare check
passes on it with every unit within reach of a cluster. The eight chains
hold 2,621 to 2,622 flops.

Sign-off of S9
==============

The whole run of record (record "Release 1.3") timed S9 at setup +32.6 ps
at SS and hold +8.9 ps at FF, and the timing group alone on the working
tree's identical database gave the same. ``scripts/path_ends.tcl`` on that
group's database and SS parasitics, sorted as for K0:

=====================================================  ======  ==========  =======  ==========
Class at SS, mode ``func``, S9 at 870 ps               Ends    Worst (ps)  Failing  K0 (ps)
=====================================================  ======  ==========  =======  ==========
``m_axis_tready`` into the output register's enable    22      +32.6       0        +73.3
other stream and scan ports                            124     +155.1      0        +117.6
macro inputs                                           1,758   +49.7       0        +11.0
running tile sums (fixed: one clock)                   110     +47.8       0        +6.3
level-0 update (fixed: four clocks)                    125     +68.0       0        +18.0
sweep lane arithmetic (scaling, division)              476     +36.1       0        -16.1
sweep control                                          177     +37.2       0        -9.7
bank words and geometry into tile selects and blends   794     +32.6       0        -34.3
histogram levels (binning, counting)                   882     +32.7       0        -8.8
line words (readers, windows, writers)                 2,814   +90.4       0        +50.2
pyramid levels                                         1,555   +34.5       0        +9.4
reconstruction                                         533     +75.6       0        -14.9
ingress, sequencer, egress                             310     +86.4       0        +34.1
all                                                    9,680   +32.6       0        -34.3
=====================================================  ======  ==========  =======  ==========

Every class closes with at least 32.6 ps, the repair's 28 ps aim and the
difference between the flow's extraction and the sign-off command's. The
two paths that the requirements fix close by implementation alone, with
47.8 ps (running tile sums) and 68.0 ps (level-0 update), so no RTL
change was made and the grade's period is the 870 ps of its target (design
review G1). ``m_axis_tready`` keeps 32.6 ps into the output register's
enable inside its 372 ps; it ties with the blend for the worst path, since
the repair stops at its aim.

The port registers stay on grade 1's tree balance (design review G2). The
project's check counts the 80 registers of the stream ports: their mean at
SS is 270.5 ps, 2.8 ps earlier than S8's 273.3 ps, all within 16.4 ps of
it (limit 43.5 ps), and 174.2 ps at FF against 169.0. The sign-off
command's clock check counts 160 registers at the ports, scan ports among
them: their mean is 279.4 ps at SS against S8's 288.6 ps (K0), 9.2 ps
earlier, and 183.2 ps at FF against 181.0. Both counts stay within the
10 ps bound, the second with 0.8 ps to spare.

.. code-block:: text

   port registers at ss: 80, insertion delay mean 270.5 ps, from 260.9 to 286.9, skew 26.0 ps, 0 beyond 43.5 ps of the mean
   port registers at ss: mean 270.5 ps is -2.8 ps from the reference 273.3 ps, within 10.0 ps
   port registers at ff: 80, insertion delay mean 174.2 ps, from 166.9 to 184.4, skew 17.5 ps, 0 beyond 43.5 ps of the mean
