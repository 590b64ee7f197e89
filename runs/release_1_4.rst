===========
Release 1.4
===========

Release 1.4 lowers the power of both speed grades with release 1.2's
function, ports, outline, pins and timing bars (record "Power recovery").
Grade 1 is layout S10 at 943 ps, grade 2 layout S12 at 870 ps. Both come
from release 1.2's RTL and bench with the defines ``MCE_CLAMP_FLAG`` and
``MCE_MACRO_CLOCK_GATE`` (``designs/mce_low_power.json``,
``designs/mce_sg2_low_power.json``): a clock gate at each SRAM macro, open
only in the cycles of its accesses and shut while ``scan_en`` is high, and
a data gate below each level gate for the blend pipeline. The flow places
the macro gates beside the macros' clock pins, orders the scan chains again
along the built tree, moves cells one Vt up where their paths keep slack
above the repair's aim, and, in grade 2, moves four leaf buffers of the
stream-input capture registers one level up the tree to hold the port
registers' mean arrival near release 1.2's. ``make`` and ``make GRADE=2``
build release 1.4; ``LOW_POWER=0`` builds releases 1.0 to 1.3.

Build
=====

Commit e29bd67 holds the RTL, bench, constraints, flow and both sign-off
configurations of the release. The later commits change documents, the run
records, the routed picture's name for grade 2, ``signoff/pending`` and
``runs/signoff.csv``, which grade 2's run of record wrote; no stage of the
flow and no sign-off check other than ``record`` reads them.

Grade 1's run of record is S10's whole run from a clean clone of be05259
(``make signoff SIGNOFF_FLAGS=--record``, record "Power recovery", section
Sign-off of S10). Between be05259 and e29bd67 the changes to grade 1's
inputs are the tree stage's grade-2 step, which grade 1 leaves off, and
the project's own checks. Grade 1's release run ran in a clean clone of
e71535b beside the lock folder, which rebuilt S10 and S8 byte for byte
before it. S12's full final DEF hash is
``9a89af59819faff330bdfb3c4c941f66cb686dce9966a5b3366be3c6873ebae7``. Grade 2's run of record ran in a clean clone of e29bd67 beside
the lock folder (``make GRADE=2 signoff SIGNOFF_FLAGS=--record``), after
that clone had built grade 2's netlist, S12, its views, and release 1.2's
S7 and S8 for the frozen table.

The clones built, byte for byte, what the working tree had built:

=============================  ==================================================================  ==========
File                           SHA-256                                                             Clone
=============================  ==================================================================  ==========
Grade 1 netlist (release 1.4)  ``f86ae7d0558b43e2...``                                             e71535b
S10 final DEF                  ``97b24afd78a62643...``                                             e71535b
Grade 2 netlist (release 1.4)  ``f9949d14b1aac8bf...``                                             e29bd67
S12 final DEF                  ``9a89af59819faff3...``                                             e29bd67
Release 1.1 netlist            ``c9d9eebb3a578645...``                                             e29bd67
S6 final DEF (release 1.0)     ``98b429b9d765faff...``                                             e29bd67
S7 final DEF (release 1.1)     ``4d0220ae4f26ffa9...``                                             both
S8 final DEF (release 1.2)     ``3f10782f13888f93...``                                             both
Grade 2 netlist (release 1.3)  ``399466f7519c436c...``                                             e29bd67
S9 final DEF (release 1.3)     ``3ef3b26c3911c564...``                                             e29bd67
=============================  ==================================================================  ==========

S6 came from ``make LOW_POWER=0 SPARE_POOL=none``, S9 from ``make GRADE=2
LOW_POWER=0``, S7 and S8 from ``make GRADE=1 LOW_POWER=0 eco-clamp``.
The clone of e29bd67 also built grade 1 (``make GRADE=1``) and rebuilt
S10's netlist and final DEF byte for byte, so grade 1's layout of record
is unchanged at the release's build commit.

CI
==

``.ci/run`` (``make ci``) passed on a clean clone of e29bd67 with an empty
``HOME``: 20 passed, 0 failed, in 2,175 s (36 minutes), beside grade 1's
release run and grade 2's builds; release 1.3's CI took 38 minutes. On
quieter machines the same 20 steps took 20 and 19 minutes (clean clones of
c5008a2 and 813be20). The longest steps are the sign-off command's lock,
design, bench, coverage and mutant checks (885 s) and the two early runs
(411 and 390 s). CI covers release 1.4's two grades: lint and the reset
check on each set of defines, synthesis, the flow through global placement
with its checks, equivalence of the synthesized and placed netlists, and
the early sign-off run, for each grade. The steps that only rebuild earlier
releases (``LOW_POWER=0``) are make targets outside CI.

Sign-off, grade 1 (S10)
=======================

The run of record (be05259) ended SIGNOFF OPEN with 28 checks passed and
the mutant check open; its figures are in ``runs/signoff.csv``. The
release run ran once, in the clone of e71535b on the same S10 and S8
(``signoff run signoff/mce.toml -j 8 --release``). It ends SIGNOFF FAIL on
the mutant check alone, since the release bars allow nothing open, and its
record check compares its figures with the run of record's and passes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 501 s
   PASS  frozen       3 of 3 items passed, 712 s
   PASS  lvs          7 of 7 items passed, 1249 s
   PASS  slack        33 of 33 items passed, 2228 s
   PASS  clocks       10 of 10 items passed, 3542 s
   PASS  rtl          7 of 7 items passed, 4191 s
   PASS  power        3 of 3 items passed, 4232 s
   PASS  gatesim      22 of 22 items passed, 5342 s
   PASS  ir           2 of 2 items passed, 5506 s
   PASS  routing      6 of 6 items passed, 5820 s
   FAIL  mutants      1 of 2 items passed, 5910 s
   PASS  drc          3 of 3 items passed, 6065 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL mce (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

Its figures equal the run of record's: setup +27.2 ps at SS, +167.3 at TT
and +238.4 at FF in ``func``, hold +29.2, +17.8 and +9.5 ps, shift setup
+851.3 ps at SS; 38.94 mW on the workload at TT, 20.42 mW of it in the
macros and 18.52 mW outside them; static drop 0.56%; clock slew 27.9 ps,
port skew 16.3 ps at SS, mean port-register arrival 289.3 ps at SS over the
command's count; 713,740 um of wire, 0 router violations, DRC passing on
its draw of windows (70,855 markers of the rules that stock blocks also
break are not judged). The mutant check drew the same 30 mutants and caught
the same 23 (20 of 20 in control).

The clone's make (``make signoff SIGNOFF_FLAGS="--record --release"``,
the first command there) stopped the sign-off command at once, which takes
the two flags only in runs of their own; its own checks then ran on S10
and all passed:

=====================================  ==========================================================
Check                                  Result on S10
=====================================  ==========================================================
Chain check                            38 of 38; 8 chains of 2,621 to 2,622 flops, 10 macro
                                       clock gates with their test enables tied low
Shift simulation                       passed; 10 of 10 macros watched, 0 clock edges, reads or
                                       writes while ``scan_en`` was high
Reset check                            passed (released, changed and low-power RTL)
SLVT share                             7.6% of 80,153 cells (limit 28%)
Floorplan check                        1,003 of 1,003
Slot check                             6,521 of 6,521 sliced registers, 560 of 560 lane registers
Port registers (``check-ports``)       80 capture registers 282.9 ps at SS (+9.6 ps from S8's
                                       273.3), all 145 283.9 ps (-4.5 ps from 288.4); bound 10 ps
Spare check                            20 of 20; 832 spares, 0 in use
Scan hold buffers                      170 on scan inputs (limit 222; S8 979)
Damaged cases of each                  each fails or stops as it should
=====================================  ==========================================================

Sign-off, grade 2 (S12)
=======================

The run of record ran in the clean clone of e29bd67 beside the lock folder,
so the lock check compared all the locked files and passed. It ends
SIGNOFF OPEN with 28 checks passed and the mutant check open under
``signoff/pending``; its last check, DRC, ended 6,097 s after the start:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        14 of 14 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 447 s
   PASS  frozen       3 of 3 items passed, 688 s
   PASS  lvs          7 of 7 items passed, 1151 s
   PASS  slack        33 of 33 items passed, 2620 s
   PASS  rtl          7 of 7 items passed, 3666 s
   PASS  power        3 of 3 items passed, 4449 s
   PASS  clocks       10 of 10 items passed, 4960 s
   PASS  ir           2 of 2 items passed, 5604 s
   PASS  gatesim      22 of 22 items passed, 5649 s
   PASS  routing      6 of 6 items passed, 5933 s
   OPEN  mutants      1 of 2 items passed, 5984 s
   PASS  drc          3 of 3 items passed, 6097 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mce_sg2 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

======  ======  ==========  ==========  ======================
Mode    Corner  Setup (ps)  Hold (ps)   S9 (release 1.3)
======  ======  ==========  ==========  ======================
func    SS      +32.2       +24.7       +32.6, +27.3
func    TT      +156.9      +14.8       +139.2, +17.0
func    FF      +211.0      +6.7        +192.1, +8.9
shift   SS      +757.6      +24.7       +767.0, +27.3
======  ======  ==========  ==========  ======================

=======================================  =======================  =======================
Figure                                   S12 (release 1.4)        S9 (release 1.3)
=======================================  =======================  =======================
Power on the workload run, TT            41.71 mW                 63.74 mW
Of it in the macros, and outside them    21.02 and 20.69 mW       40.58 and 23.16 mW
Goals (sign-off command)                 5 of 5: power (at most   3 of 3
                                         50.99), outside the
                                         macros (at most 20.84),
                                         load, frame, die area
Cells after synthesis, placed            72,760, 81,418           72,697, 84,418
Port registers from their mean, SS       28.2 ps (limit 43.5)     15.5 ps
Port registers' mean arrival, SS, FF     293.9 ps, 184.2 ps       279.4 ps, 183.2 ps
Clock slew at a register, TT             28.4 ps                  26.8 ps
Static drop                              0.58%                    0.72%
Wire                                     720,801 um               671,499 um
Router and DRC violations                0 and 0                  0 and 0
Mutants caught                           23 of 30                 23 of 30
=======================================  =======================  =======================

The sign-off command's 160 port registers (stream and scan ports) average
293.9 ps at SS, 5.3 ps after S8's 288.6 ps, within the 10 ps bound. The
frozen check kept S8's pins, pin order and outline. The equivalence check
proved S12's netlist equal to grade 2's release 1.4 netlist, and the bench
ran all eleven runs on the RTL and on both netlists (gatesim 22 of 22). The
mutant check drew the same 30 mutants and caught the same 23; each
survivor's proof again carries ``prlimit --cpu=20``. The DRC deck passed on
its draw of windows; 72,087 markers of the rules that stock blocks also
break are not judged by the command.

The clone's make then ran the project's own checks on S12 (``make GRADE=2
signoff-scripts``):

=====================================  ==========================================================
Check                                  Result on S12
=====================================  ==========================================================
Chain check                            38 of 38; 8 chains, 10 macro clock gates with their test
                                       enables tied low
Shift simulation                       passed; 10 of 10 macros watched, 0 clock edges, reads or
                                       writes while ``scan_en`` was high
Reset check                            passed (released, changed and low-power RTL)
SLVT share                             9.8% of 81,418 cells (limit 28%)
Floorplan check                        1,003 of 1,003
Slot check, grade 2's own map          6,655 of 6,655 sliced registers, 560 of 560 lane registers
Port registers (``check-ports``)       80 capture registers 278.2 ps at SS (+4.9 ps from S8's
                                       273.3), all 145 282.0 ps (-6.4 ps from 288.4); bound 10 ps
Spare check                            20 of 20; 858 spares, 0 in use
Scan hold buffers                      190 on scan inputs (limit 671; S9 2,786)
Damaged cases of each                  each fails or stops as it should
=====================================  ==========================================================

``make GRADE=2 signoff-scripts`` ended with status 0, and so did the whole
make.

Grade 2's release run (``signoff run signoff/mce_sg2.toml -j 8
--release``, with ``MCE_PERIOD_PS=870`` as the make of the run of record
sets it) ran once, in the same clone fast-forwarded to 3b7acbe, whose
``runs/signoff.csv`` holds the run of record's figures, on the same S12
and S8. It ends SIGNOFF FAIL on the mutant check alone, since the release
bars allow nothing open, and its record check compares its figures with
the run of record's and passes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 493 s
   PASS  frozen       3 of 3 items passed, 598 s
   PASS  lvs          7 of 7 items passed, 1446 s
   PASS  power        3 of 3 items passed, 3186 s
   PASS  rtl          7 of 7 items passed, 4831 s
   PASS  ir           2 of 2 items passed, 4975 s
   PASS  gatesim      22 of 22 items passed, 5263 s
   FAIL  mutants      1 of 2 items passed, 5558 s
   PASS  routing      6 of 6 items passed, 5980 s
   PASS  drc          3 of 3 items passed, 6042 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL mce_sg2 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

Power
=====

==============================  ==========  ==========  ==========  ==========  ====================
Figure, workload at TT          S8          S10         S9          S12         Goal
==============================  ==========  ==========  ==========  ==========  ====================
``power_mw``                    59.12 mW    38.94 mW    63.74 mW    41.71 mW    47.29 and 50.99 mW
``power_mw - macro_power_mw``   20.68 mW    18.52 mW    23.16 mW    20.69 mW    18.60 and 20.84 mW
Macros                          38.44 mW    20.42 mW    40.58 mW    21.02 mW
Scan hold buffers (own check)   979         170         2,786       190         222 and 671
==============================  ==========  ==========  ==========  ==========  ====================

In mode ``shift`` at TT, with the tester's 5 ns clock, the estimate of
``make shift-power`` is 24.8 mW on S10 and 25.6 mW on S12 (integration
notes, section Release 1.4). It is a vectorless estimate with every
register output set to toggle in half the cycles, not a simulation.

Hand-off views
==============

``make views`` wrote grade 1's views into ``build/views-lp`` in the clone of
e71535b, and ``make GRADE=2 views`` grade 2's into ``build/views-sg2-lp``
in the clone of e29bd67, each with a ``MANIFEST`` that names the grade, the
commit and the final DEF:

.. code-block:: text

   block     mce_top
   grade     1, clk_core 943 ps in mode func
   commit    e71535b0a23b4500eadcaad55f6f3cc5c18a16dd
   layout    97b24afd78a62643867362ac1eec0db451aa47e451f121f78ac9822db8e58933  build/flow-lp/final.def

   block     mce_top
   grade     2, clk_core 870 ps in mode func
   commit    e29bd67de996d17a30382fe68537b6a014321baa
   layout    9a89af59819faff330bdfb3c4c941f66cb686dce9966a5b3366be3c6873ebae7  build/flow-sg2-lp/final.def

The views are those of the earlier releases (GDS, LEF, Liberty for SS, TT
and FF each written in a session of its own, netlist, SPEF, SDC of both
modes, pin order, the grade's slot map and the spare list), and the
Liberty check passed on the three corners of each grade. Grade 2's netlist
view is S12's final netlist (``80a08bb5...``). They are not committed.

Open
====

``signoff/pending`` holds the rows under which something still fails:

* ``mce:mutants`` and ``mce_sg2:mutants`` (``tool:``): 23 of 30 caught
  where 26 are needed, the same draw in both grades and in releases 1.2
  and 1.3; each survivor's proof gets 20 s of CPU, and its latch
  correspondence alone needs 27 to 31 s here. Tried again with the
  command's version 1.6d (``runs/mutants.rst``, run M3).
* ``line_word_slices``: S10 slices 2,377 line words and S12 2,511, against
  S8's 2,746; the netlists with the macro clock gates feed 375 and 241
  line-word registers through more than the three cells that the slicing
  traces, and tracing five cells missed the power goal outside the macros
  in grade 1 (run D1) and stopped at 57 router violations in grade 2 (D2).

The port-register row of the working tree (grade 2's capture registers
13.2 ps after S8's on S11) is closed by S12 (+4.9 and -6.4 ps, and +5.3 ps
by the sign-off command's 160).

Not measured: power in mode ``shift`` is an estimate with activities set by hand;
the macros' views are typical only, so the saving at the macros and every
figure that touches them is an estimate.
