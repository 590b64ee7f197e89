==============
Power recovery
==============

Release 1.4 lowers the power of both speed grades with the function, ports,
outline, pins and timing bars of releases 1.2 and 1.3. Every power figure
below is the sign-off command's power check on the workload at TT
(``signoff run ... --only power``, each run with its own ``--out``): the
final netlist with extracted parasitics runs the bench's workload at the
signed-off period, and OpenSTA sums Liberty power with that activity, plus
the specified power of each macro (1.0 mW for a 256x128 macro and 1.5 mW for
a 256x256 one, 12 mW in all). The tables by kind, unit and threshold come
from the run's instance table through ``scripts/power_table.py``, which
gives each clock tree buffer the unit of the nearest gate above it. The
macro views are typical only, so every figure that includes the macros is
an estimate.

Baseline
========

Runs B8 and B9 are the power check on release 1.2's layout S8 (grade 1,
943 ps, final DEF ``3f10782f...``) and release 1.3's S9 (grade 2, 870 ps,
``3ef3b26c...``), both rebuilt byte for byte in the working tree at
48a37db, before any change.

==========================  ======  ======
Figure (mW)                 S8      S9
==========================  ======  ======
``power_mw``                59.12   63.74
internal                    38.96   42.98
switching                   6.65    7.24
leakage                     1.51    1.52
clock                       9.56    11.11
sequential                  8.70    9.45
combinational               2.41    2.59
macro                       38.44   40.58
``power_mw - macro_power``  20.68   23.16
==========================  ======  ======

The macros are two thirds of the power. The fakeram views charge 1.345 pJ
at every clock edge whatever ``ce_in`` is, so each macro on the free clock
drew 2.85 mW at 943 ps (3.09 mW at 870 ps). Only the reconstruction's line
macros L1 and L2 sat behind a unit gate and drew 1.16 mW. With their
leakage (1.29 mW) and the stated 12 mW, the macros came to 38.44 mW.

=============  ======  =====  ========  ========  =========  =======
S8 by kind     Cells   Int.   Switch.   Leakage   Total      Share
=============  ======  =====  ========  ========  =========  =======
macros         10      25.14  0.02      1.289     26.44      (+12.00 stated)
clock tree     2,428   4.11   4.23      0.123     8.47
clock gates    1,104   0.86   0.19      0.032     1.09
registers      21,031  8.16   0.53      0.009     8.70
hold buffers   1,565   0.03   0.01      0.000     0.04
other logic    54,869  0.65   1.67      0.054     2.38
=============  ======  =====  ========  ========  =========  =======

By unit, the pyramid carried 16.40 mW of S8's 47.12 mW of Liberty power:
5.97 mW of line macros, 4.41 mW of clock tree, 4.35 mW of registers and 0.74
mW in its 577 inferred gates. The three histogram levels carried 5.97 mW of
macros each, and the blends 2.03 mW of registers. Leakage at TT was 0.27 mW
in the cells (0.200 mW of it in the 8,686 SLVT cells) and 1.29 mW in the
macros. S9 has the same shape, with a clock tree of 9.96 mW and 3,847 hold
buffers.

The register table by activity (the workload's clock and QN toggle rates
per register) showed where clock power bought nothing: 1,237 blend
registers, 467 to 470 in each of levels 1 and 2, were clocked in most
cycles while their data changed in under 2% of them (1.49 mW). The level
gates open for the whole count and map states, and the blend pipelines
need a clock only while a request is in them. The pyramid had 1,106 such
registers (1.33 mW) in small groups without a shared enable, and each
histogram level 128 valid bits on the free clock, which stay off any gate.

Goals
=====

From these runs the project's sign-off configurations set the goals for
release 1.4, beside the locked limits.

==========================================  ==========  ==========
Goal                                        Grade 1     Grade 2
==========================================  ==========  ==========
``power_mw``, at most 80% of the release's  47.29 mW    50.99 mW
``power_mw - macro_power_mw``, at most 90%  18.60 mW    20.84 mW
Hold buffers on scan inputs, a quarter      222         671
==========================================  ==========  ==========

The scan-input count is the project's own check (``make check-scan-hold``,
``scripts/check_scan_hold.tcl``). It counts the buffers that drive an SI pin
and serve only the shift. It gives 979 on S8 and 2,786 on S9, where the
hold repair's own names account for 890 and 2,686, so the goals, a quarter
of the smaller figures, are held against the stricter count. S8 fails the
check at 222 (``make check-scan-hold-cases``).

Runs
====

Macro clock gates. Each SRAM wrapper clocks its macro through a gate of its
own, enabled by the cycle's access with ``scan_en`` held out (specification,
section Macro clock gates). The gate takes the macro pin's place on the
register tree. In the first tree (run C1, grade 1) the ICGx1 stood where
the placer had left it and drove the macro's 25 fF pin with a 161 ps slew
and 95 ps of delay at FF, so no net of the tree brought the line macros
30 ps ahead of their slice registers: L0, L1, L2 and L3 came to 2.4, -1.8,
12.6 and 23.7 ps ahead. The gate is now an SLVT ICGx4 placed beside the
clock pin, and after the tree every macro is 30.7 to 39.9 ps ahead at FF
in grade 1 and 30.2 to 39.7 ps in grade 2 (``macro_clock.txt`` of the
layouts below).

Chain order. C1 also kept the chains in the order of the stitch at global
placement, and its tree stage added 3,630 hold buffers (grade 2: 2,737).
The shift paths of S8 that took a hold buffer were almost all between flops
whose clock paths parted four or more levels above the leaf (712 of 1,510
such links that rose in arrival, 177 of 1,570 that fell), while links within
a leaf or between sibling leaves almost never took one. The tree stage now
orders each chain again along the tree (``flow/scan_reorder.tcl``): each
chain keeps its flops, its ports, its last flop and its two halves, and
within a half the flops follow the clock tree depth first, children by
their mean x in the half's direction. Run C2 added 354 hold buffers at the
tree stage in grade 1 (349 in grade 2). The chains' wire from flop to flop
grows from 25.5 to 65.0 mm.

Vt recovery. After the repair on extracted wires, ``flow/vt_recovery.tcl``
moves logic cells one Vt up in passes at thresholds from 240 ps above the
repair's aim of 27 ps down to 10 ps, gives back a pass's moves on any end
that falls under the aim, and reads FF hold after each pass. In S10 it
moved 9,070 cells and left setup at 27.0 ps and hold at 9.8 ps in the flow's
own timing. Leakage at TT is too small for this to count: SLVT leakage fell
from 0.200 to 0.177 mW.

Run W1 is grade 1 with these three steps (final DEF ``8e8fe490...``):
41.14 mW, the macros 20.42 mW, and 20.72 mW outside them, against S8's
20.68. The clock tree (8.54 mW) and registers (8.73 mW) had not changed, so
the second goal was missed.

Run T2 tried the tree's own power at the tree stage: buffers of four and
eight times drive with a BUFx12f root, in place of BUFx4 to BUFx12f with a
BUFx16f root. OpenROAD's estimate with default activity put the clock
network at 11.5 mW against 12.8 mW (-10%), but the insertion delay rose
from 247-306 ps to 319-368 ps at SS, which would move the port registers
some 60 ps from release 1.2's mean, where 10 ps is allowed. It was not
taken. Larger leaf clusters (32 sinks, 45 um) gave 2,191 buffers for 2,408
and the same estimate.

Blend data gates. Each level's blend pipeline now takes a gate of its own
below the level gate, on while a request enters it or any stage holds one
(``rst | map_valid | |valid``), with the valid bits on the level clock
(specification, section Macro clock gates). The bench passes 11 of 11 on
the RTL, and a gate that opens only for ``map_valid`` fails the workload at
its first frame (``make bench-blend-gate-cases``). Layouts S10 (grade 1,
final DEF ``97b24afd...``) and S11 (grade 2, ``0cd8d28c...``) carry all
four changes.

===========================  ======  ======  ======  ======  ======  ======
Figure (mW)                  S8      W1      S10     S9      S11     S12
===========================  ======  ======  ======  ======  ======  ======
``power_mw``                 59.12   41.14   38.94   63.74   41.67   41.71
macro                        38.44   20.42   20.42   40.58   21.02   21.02
``power_mw - macro_power``   20.68   20.72   18.52   23.16   20.65   20.69
clock tree                   8.47    8.54    7.68    9.96    8.89    8.91
clock gates                  1.09    1.11    1.19    1.15    1.24    1.24
registers                    8.70    8.73    7.39    9.45    8.03    8.02
hold buffers                 0.04    0.01    0.01    0.09    0.01    0.01
other logic                  2.38    2.33    2.26    2.50    2.48    2.51
leakage, cells               0.22    0.20    0.19    0.23    0.21    0.21
===========================  ======  ======  ======  ======  ======  ======

Both goals of both grades are met: 38.94 mW against 47.29 and 18.52 mW
against 18.60 in grade 1, 41.71 against 50.99 and 20.69 against 20.84 in
grade 2 (S12, grade 2's layout of record, section Port registers and line
slices). The second goal is met by 0.08 and 0.15 mW only. S12's figures
come from the sign-off command's power check alone (``--only power``, in
the working tree at e29bd67, ``python3 scripts/power_table.py`` on its
folder).

Macro clock duty on the workload, from each macro's Liberty power against
its power at a clock in every cycle, is the same in both grades and close to
the plan: 64.6% for the level-0 banks, 16.7% for level 1 and 12.7% for
level 2, 33.3% for L0 and 23.6% for L3, and 2.0 and 2.3% for L1 and L2
behind the reconstruction's gate. L0 is above the plan's 25% for the line
macros; its accesses were not broken down further.

================  ======  ======  ======  ======  ======
Check             S10     S11     S12     S8      S9
================  ======  ======  ======  ======  ======
Scan hold (own)   170     192     190     979     2,786
SLVT share        7.6%    9.5%    9.8%    10.7%   10.6%
Flow setup (SS)   +27.0   +27.0   +27.2
Flow hold (FF)    +9.8    +9.3    +9.1
Cells             80,153  81,323  81,418  80,997  84,418
================  ======  ======  ======  ======  ======

Sign-off of S10
===============

The whole sign-off of S10 ran from a clean clone of be05259 beside the
lock folder (``make signoff SIGNOFF_FLAGS=--record``). The clone rebuilt
S10's final DEF (``97b24afd...``) and S8's (``3f10782f...``) byte for byte,
and the run ended::

  SIGNOFF OPEN mce (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

=================================  =====================  =====================
Figure                             S8 (release 1.2)       S10
=================================  =====================  =====================
Setup at SS, TT, FF (``func``)     +38.7, +227.8, +275.4  +27.2, +167.3, +238.4
Hold at SS, TT, FF                 +28.0, +16.8, +8.1     +29.2, +17.8, +9.5
Setup at SS (``shift``)            +843.5                 +851.3
Power, of it outside the macros    59.12, 20.68 mW        38.94, 18.52 mW
Static IR drop                     0.70%                  0.56%
Clock slew, port skew at SS        28.6, 23.6 ps          27.9, 16.3 ps
Port registers' mean at SS (161)   288.6 ps               289.3 ps (+0.7)
Wire                               697,514 um             713,740 um
Router and DRC                     0, pass                0, pass
=================================  =====================  =====================

Frozen (S8's pins, pin order and outline), equivalence, the RTL check,
LVS, DRC, the bench on both netlists (gatesim 22 of 22) and the goals
(four of four, the two power goals among them) pass. The mutant check is
open with the same 23 of 30. The run's own checks passed but for the chain
check and the shift simulation, whose scripts at be05259 did not know the
macro gates: the chain check wanted every gate's test enable on
``scan_en``, and the shift simulation had no model for ICGx4. Both were
fixed (c5008a2, ca8289b) and pass on the run's S10 (38 of 38, and the
shift with no macro clock edge). S11 had no whole sign-off run; grade 2's
layout of record is S12 (below).

Sign-off of S12
===============

The whole sign-off of S12 ran from a clean clone of e29bd67 beside the
lock folder (``make GRADE=2 signoff SIGNOFF_FLAGS=--record``), which built
S12's final DEF (``9a89af59...``) and S8's (``3f10782f...``) byte for byte
first, and ended::

  SIGNOFF OPEN mce_sg2 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

=================================  =====================  =====================
Figure                             S9 (release 1.3)       S12
=================================  =====================  =====================
Setup at SS, TT, FF (``func``)     +32.6, +139.2, +192.1  +32.2, +156.9, +211.0
Hold at SS, TT, FF                 +27.3, +17.0, +8.9     +24.7, +14.8, +6.7
Setup at SS (``shift``)            +767.0                 +757.6
Power, of it outside the macros    63.74, 23.16 mW        41.71, 20.69 mW
Static IR drop                     0.72%                  0.58%
Clock slew, port skew at SS        26.8, 15.5 ps          28.4, 28.2 ps
Port registers' mean at SS (160)   279.4 ps               293.9 ps (+5.3 from S8)
Wire                               671,499 um             720,801 um
Router and DRC                     0, pass                0, pass
=================================  =====================  =====================

Both power goals pass in the command's goals check (41.715 mW against
50.99 and 20.691 mW against 20.84). The release record
(``runs/release_1_4.rst``) gives the own checks of both grades.

.. image:: routed_s10.png

.. image:: routed_s11.png

.. image:: routed_s12.png

The pictures are the routed layouts S10, S11 and S12 (``make
routed-picture`` and ``make GRADE=2 routed-picture``, which draws S12 at
e29bd67 and later; S11's picture was drawn at 848a175).

Port registers and line slices
==============================

The port check (``make check-ports``) counted only the 80 registers that
capture from the stream inputs: the registers that launch to the stream
outputs were skipped, since their start pins carry no clock arrival. It now
counts both, with release 1.2's means on S8 as references, 273.3 ps for
the 80 and 288.4 ps for all 145 registers at the stream ports::

  port registers at ss, 80 capturing from the stream inputs: mean 286.5 ps is +13.2 ps from the reference 273.3 ps, beyond 10.0 ps
  port registers at ss, 145 at the stream ports, outputs included: mean 286.7 ps is -1.7 ps from the reference 288.4 ps, within 10.0 ps

That is S11. S10 is at 282.9 ps (+9.6) and 283.9 ps (-4.5), and the
sign-off command's 161 port registers at 289.3 ps (+0.7 from S8's 288.6).
By the full count S9 of release 1.3 is at 276.8 ps, 11.6 ps early.

The tree stage gave insertion delays of 291 to 340 ps on S10 and 294 to
349 ps on S11, with up to 11 and 13 levels, against 290 to 337 ps on S7 and
279 to 330 ps on S9; W1, without the blend gates, had 247 to 306 ps. The
tree builder's balance moves the port registers with everything else. The
two counts also moved apart: the 65 registers that launch to the stream
outputs, behind the egress gates, average about 307 ps on S8 and about
287 ps on S11, while the 80 capture registers came later, so no single
shift of the tree brings both means within 10 ps with room.

Grade 2's tree stage now has a step of its own (``flow/port_trim.tcl``,
setting ``port_trim``). Once the macros hang on the tree, it takes the leaf
buffers whose sinks are at least half capture registers, latest first, and
moves each onto the net that feeds its parent, one level up; it keeps a move
only if it lowers the larger of the two deviations from S8's means. It
reads the means on placement parasitics, which put the port registers later
than the routed layout's extraction, by an offset measured on grade 2's
layouts (``flow/settings.tcl``). Run T3 used one offset for both counts,
22.4 ps, taken from S10 and S11's capture registers, and stopped at the
first move that did not help: it moved two leaves (19 registers), and the
routed layout (final DEF ``c8b0b34e...``) came to +8.5 ps and -4.3 ps,
within both bounds but with 1.5 ps to spare on the first. The all-145 mean
reads 3 to 4 ps nearer the routed figure than the capture mean does, so S12
takes an offset for each count (21.0 and 18.2 ps, from S11 and T3) and
tries every candidate leaf. It moved four leaves (33 registers, of 34 sinks)
and ended its estimate at +6.0 and -5.6 ps; routed (final DEF
``9a89af59...``), ``make GRADE=2 check-ports`` gives::

  port registers at ss: 145, insertion delay mean 282.0 ps, from 263.8 to 292.4, skew 28.6 ps, 0 beyond 43.5 ps of the mean
  port registers at ss, 80 capturing from the stream inputs: mean 278.2 ps is +4.9 ps from the reference 273.3 ps, within 10.0 ps
  port registers at ss, 145 at the stream ports, outputs included: mean 282.0 ps is -6.4 ps from the reference 288.4 ps, within 10.0 ps
  port registers at ff: 145, insertion delay mean 178.2 ps, from 163.2 to 186.6, skew 23.4 ps, 0 beyond 43.5 ps of the mean

S12's tree stage ended at +3.2 ps of setup and +7.8 ps of hold with 329
hold buffers (S11: +15.8, +8.1 and 374), and the routed layout at +27.2
and +9.1 ps in the flow's timing, with 190 hold buffers on scan inputs and
9.8% SLVT. Grade 1's tree is left as it was: S10 lies within both bounds
(+9.6 and -4.5 ps) and its power outside the macros is 0.08 mW under its
goal, which a new tree could cross. The step's placement changes nothing
else, so S12 slices the same line words as S11.

The slicing traces each line word back three cells to a read-data
register. In grade 1's netlist with the define 375 registers that match the
slice patterns reach none (6 on S8), so S10 slices 2,377 line words where
S8 slices 2,746. S11 slices 2,511 (S9 2,498).

Runs D1 and D2 traced five cells back. Grade 1 (D1) sliced 2,752 line
words with none unfed, routed without violations, met +27.0 ps and +9.1 ps
in the flow's timing and kept the port registers at +3.6 and -8.8 ps, but
its tree took 2,677 buffers for 2,471 and its power outside the macros
rose to 19.16 mW, over the 18.60 mW goal (39.57 mW in all). Grade 2 (D2)
sliced 2,745 words, 7 unfed, and its detailed routing stopped at 57
violations in the crowded channel. Neither was taken, and both figures
stay in the ``line_word_slices`` row.

Not done or not measured
========================

The pyramid's 1,106 registers that are clocked with unchanging data, and
the histogram valid bits, were left as they are. The unit gates were not
changed, and no unit is gated by pass. Power in mode ``shift`` was not
measured; in shift no macro is clocked. The saving at the macros rests on
their typical-only views, whose clock energy does not depend on ``ce_in``.
