===========
Release 1.3
===========

Release 1.3 adds speed grade 2 beside grade 1: release 1.2's RTL and bench
closed at 870 ps in the outline, pins and ports of grade 1, as layout S9
and sign-off level ``mce_sg2`` (record "Speed grade 2"). Grade 1 stays
release 1.2, layout S8 at 943 ps. The RTL, testbench, model and the design
description of release 1.2 are unchanged (``git diff 536623f -- rtl tb
model designs/mce_clamp.json design.json`` is empty).

Build
=====

A clean clone of commit 800f3db, beside the lock folder, ran ``make GRADE=2
signoff SIGNOFF_FLAGS=--record``: the test streams, grade 2's synthesis at
870 ps, its flow to the GDS with 8 threads, its views, grade 1's syntheses,
flow and ECO stage to S8 (the frozen table's start), the whole sign-off run
and the project's own checks. Commit 800f3db holds the RTL, bench,
constraints, flow and both sign-off configurations of the release. The
later commits change documents, the run records, a picture rule and
``runs/signoff.csv``, which the run of record wrote; no stage of the flow
and no sign-off check other than ``record`` reads them. The clone was then
fast-forwarded to 4594f99, where the stamps of the layout's stages were
unchanged, and the release run ran there.

The clone built in ten minutes what the working tree had built, byte for
byte, and rebuilt release 1.2's files as before:

=============================  ==================================================================
File                           SHA-256
=============================  ==================================================================
Grade 2 netlist (``synth``)    ``399466f7519c436cb2e386ea96be95519f5b33406331e59346c9a8856494838f``
S9 final DEF                   ``3ef3b26c3911c564a6d72f4c77fb9a6b918f5fcfc5e0db0ff9c993498cdb74e5``
Release 1.1 netlist            ``c9d9eebb3a578645478cc085afa2ff4861fdb9a6aba7fda46f4430ca08b8c8d8``
S7 final DEF                   ``4d0220ae4f26ffa9213acfbb45dd272c030449b0cfa1d4e47687c2d88d4d1311``
S8 final DEF                   ``3f10782f13888f93dfd5e009b78d4b700117d7cba76af03c6e9fe7c57f57069d``
=============================  ==================================================================

The reference netlist of release 1.2 (``3a78509e...``) was synthesized
again in the working tree after the constraints took the period from
``MCE_PERIOD_PS``, and came out byte for byte. The clone's ECO stage reads
S7's routed database and needs no reference netlist, so the clone did not
build it. The working tree's flow with ``SPARE_POOL=none``, from a
netlist that its synthesis wrote again after the constraints took the period
from the variable, rebuilt release 1.0's final DEF byte for byte
(``98b429b9...``) during the release run.

``.ci/run`` (``make ci``) passed on a clean clone of 0bc61a2 with an empty
``HOME``: 19 passed, 0 failed, 38 minutes beside the run of record, and on
a clean clone of de0ae1e, whose flow, constraints and checks the release
record's later commits leave unchanged: 19 passed, 0 failed, beside the
release run. Its
three new steps took 30 s (grade 2's synthesis), 77 s (grade 2's flow
through global placement with the floorplan check) and 434 s (grade 2's
early sign-off run).

Sign-off
========

The whole run of record ran in the clean clone beside the lock folder, so
the lock check compared all ten locked files and passed. It ends SIGNOFF
OPEN with 28 checks passed and the mutant check open under
``signoff/pending``; its last check, the RTL check, ended 6,617 s after
the start.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        14 of 14 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 709 s
   PASS  frozen       3 of 3 items passed, 1147 s
   PASS  lvs          7 of 7 items passed, 3682 s
   PASS  slack        36 of 36 items passed, 4022 s
   PASS  clocks       10 of 10 items passed, 5036 s
   PASS  gatesim      22 of 22 items passed, 5802 s
   PASS  ir           2 of 2 items passed, 6019 s
   PASS  routing      6 of 6 items passed, 6198 s
   OPEN  mutants      1 of 2 items passed, 6206 s
   PASS  drc          3 of 3 items passed, 6439 s
   PASS  rtl          7 of 7 items passed, 6617 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN mce_sg2 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The frozen check kept S8's pins, pin order and outline with 0 changes. The
equivalence check proved S9's netlist equal to grade 2's reference netlist
(every output, register, clock, reset and macro input). The RTL check
proved 20,707 of 20,979 registers' next states against the RTL and found 0
differences in 64 random runs of 20,000 cycles for the rest. The bench ran
all eleven runs on the RTL, and the gate-level runs all eleven on the
reference netlist and on S9's, each from three random starts and from all
ones. The mutant check drew the same 30 mutants as on grade 1 and caught
the same 23 (20 of 20 in control); the seven survivors are draws 6, 7, 11,
15, 18, 19 and 23, those of the record "Mutants". The ``tool:`` row was tried
again with this run: each survivor's proof command in its folder again
carries ``prlimit --cpu=20``, and its log is empty, as on grade 1.

======  ======  ==========  ==========  ======================
Mode    Corner  Setup (ps)  Hold (ps)   S8 at 943 ps
======  ======  ==========  ==========  ======================
func    SS      +32.6       +27.3       +38.7, +28.0
func    TT      +139.2      +17.0       +227.8, +16.8
func    FF      +192.1      +8.9        +275.4, +8.1
shift   SS      +767.0      +27.3       +843.5, +28.0
shift   TT      +803.6      +17.0       +877.6, +16.8
shift   FF      +820.9      +8.9        +894.8, +8.1
======  ======  ==========  ==========  ======================

=======================================  =======================  ====================
Figure                                   S9 (grade 2)             S8 (grade 1)
=======================================  =======================  ====================
Period of ``clk_core`` in ``func``       870 ps                   943 ps
Load, four sensors                       0.989 at 120 frames/s    0.536 at 60 frames/s
Frame overhead x sweep lanes             34,984                   34,984
Die area (goal at most 62,750 um2)       62,743 um2               62,743 um2
Cells after synthesis, placed            72,697 (reference),      71,631 (reference),
                                         84,418                   80,997
Flops in the scan chains (chain check)   20,974                   20,974
Port registers from their mean, SS       15.5 ps (limit 43.5)     23.6 ps (limit 47.2)
Port registers' mean arrival, SS, FF     279.4 ps, 183.2 ps       288.6 ps, 181.0 ps
Clock slew at a register, TT             26.8 ps                  28.6 ps
Power on the workload run, TT            63.7 mW                  59.1 mW
Static drop, VDD and VSS                 0.72% and 0.72%          0.70% and 0.60%
Wire                                     671,499 um               697,514 um
Router and DRC violations                0 and 0                  0 and 0
Mutants caught                           23 of 30                 23 of 30
=======================================  =======================  ====================

The port registers' figures in this table are the sign-off command's, over
the 160 registers that its clock check counts at the ports, stream and scan
alike; S8's are from the run K0 on the same database. The project's own
check (``make GRADE=2 check-ports``) counts the 80 registers of the stream
ports and gives a mean of 270.5 ps at SS and 174.2 ps at FF against S8's
273.3 and 169.0 ps, 2.8 ps earlier at SS, within the 10 ps of design review
G2. By the sign-off command's count the mean at SS is 9.2 ps earlier than
S8's, also within 10 ps. Power on the workload run rose by 4.6 mW (7.8%)
with the clock rate (8.4%). The static drop's worst spot on both
rails is the buffer ``clkbuf_leaf_0_u_banks__0001_`` at (150.3, 144.5) um
with 5.02 mV on VDD and 5.07 mV on VSS. The DRC deck ran its 258 rules on
130 of the die's 648 windows with no violation; one further draw with seed 2 passed
(section Release run), and 72,981 markers of the 14 rules that stock blocks also
break are not judged by the command.

Own checks
==========

The project's own checks ran in the clone on S9 (``make GRADE=2
signoff-scripts``):

=====================================  ==========================================================
Check                                  Result on S9
=====================================  ==========================================================
Chain check                            37 of 37; chains of 2,621 to 2,622 flops, the 66 spare
                                       flops left out
Shift simulation                       passed
Reset check, released and changed RTL  passed, both
SLVT share                             10.6% of 84,418 cells (limit 28%)
Floorplan check                        1,003 of 1,003
Slot check, grade 2's own map          6,642 of 6,642 sliced registers within 0.27 um of their
                                       slots, 560 of 560 lane registers
Port registers (``check-ports``)       80; mean 270.5 ps at SS, -2.8 ps from grade 1's 273.3
                                       (bound 10 ps), 174.2 ps at FF; 0 beyond 43.5 ps
Its damaged cases                      a reference 25 ps later fails (exit 1), one that is not
                                       a number stops the check (exit 2)
Spare check                            20 of 20; 858 spares in 33 clusters, 0 in use
Spare check's damaged cases            each fails or stops as it should
=====================================  ==========================================================

``make GRADE=2 signoff-scripts`` ended with status 0.

Release run
===========

``signoff run signoff/mce_sg2.toml --release -j 8`` ran once, in the clone
at 4594f99, on the same database. It ends SIGNOFF FAIL on the mutant check
alone, since the release bars allow nothing open; every other check passes
as in the run of record, and the record check compares the run's figures
with those that the run of record wrote and passes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 1157 s
   PASS  slack        36 of 36 items passed, 2419 s
   FAIL  mutants      1 of 2 items passed, 6313 s
   PASS  drc          3 of 3 items passed, 6630 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL mce_sg2 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

A further DRC draw on S9 (``--only drc --seed 2``, in the working tree on
its GDS of the same final DEF) passed as well.

Hand-off views
==============

``make GRADE=2 views`` wrote grade 2's views into ``build/views-sg2`` in
the clone, with a ``MANIFEST`` that names the grade, the commit and S9's
final DEF:

.. code-block:: text

   block     mce_top
   grade     2, clk_core 870 ps in mode func
   commit    800f3db1018bbe1db82a17c9ac055caabb901ad7
   layout    3ef3b26c3911c564a6d72f4c77fb9a6b918f5fcfc5e0db0ff9c993498cdb74e5  build/flow-sg2/final.def

The views are those of grade 1 (GDS, LEF, Liberty for SS, TT and FF each
written in a session of its own, netlist, SPEF, SDC of both modes at
870 ps, pin order, grade 2's slot map and the spare list), and the Liberty
check passed on the three corners. They are not committed.
