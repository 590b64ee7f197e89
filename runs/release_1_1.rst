===========
Release 1.1
===========

Release 1.1 is commit ff97141, layout S7: the netlist of commit e2eef1a,
from the RTL frozen at 9ab6550, taken through the flow of that commit with
the spare pool (record "Spare pool"). It differs from commit b3835c8 in the
metal-only ECO stage and its sign-off configuration, which the flow does not
read, and in ``runs/signoff.csv``, which the whole sign-off run of S7 wrote,
so both build the same database.

Build
=====

A clean clone of commit b3835c8 ran ``make signoff SIGNOFF_FLAGS=--record``:
synthesis, the flow with 8 threads, the views, the whole sign-off run and
the project's own checks, in 133 minutes beside other runs on the machine.
The clone was then fast-forwarded to ff97141, where ``make -n
build/flow/final.gds`` found nothing to rebuild. ``make views`` then wrote
the manifest with the release commit, and ``signoff run signoff/mce.toml
--release -j 8`` ran once on that database. ``.ci/run`` (``make ci``) passed
on a clean clone of ff97141 with an empty ``HOME`` (13 passed, 0 failed, 25
minutes beside the release run and the DRC draws).

=============================  ==================================================================
File                           SHA-256
=============================  ==================================================================
Synthesized netlist            ``c9d9eebb3a578645478cc085afa2ff4861fdb9a6aba7fda46f4430ca08b8c8d8``
Final DEF                      ``4d0220ae4f26ffa9213acfbb45dd272c030449b0cfa1d4e47687c2d88d4d1311``
=============================  ==================================================================

The clean clone's synthesized netlist and final DEF are equal byte for byte
to those that the working tree built for S7. The synthesized netlist is
release 1.0's. The working tree's flow with ``SPARE_POOL=none`` rebuilt
release 1.0's final DEF (``98b429b9...``) with the route stage of this
commit. The merged GDS carries the time of its writing in its library and cell
records, so the working tree's GDS of S7 and the clone's differ in those 478
bytes alone.

Views
=====

``make views`` builds these from the database in ``build/flow`` into
``build/views``. They are not committed. The manifest of the release:

.. code-block:: text

   block     mce_top
   commit    ff97141496832dbdf0f9db6f0f9a5293efe70946
   describe  ff97141
   layout    4d0220ae4f26ffa9213acfbb45dd272c030449b0cfa1d4e47687c2d88d4d1311  build/flow/final.def
   written   2026-12-21T15:26:23Z

   view                 sha256                                                           bytes
   mce_top.gds          5e607a1f3991d91e6e9e6c61fd6525ea56c40a1535f51039f2704523e033cb17 188488544
   mce_top.lef          f42e0035284b9c8de7227c334f38b2085b9728457bc5e46a529c2c9134bc5beb 30582
   mce_top.v            75687eff00ee3bd5223e38cda3620a94099c05c5dc7ceb9bc00203a0b2c485db 54888695
   mce_top.spef         3d94306896f2037197363ddd0529e3722e43b95c3fedf60c6854047113007963 111472123
   mce_top_ss.lib       15439a7d5c87a806277e88e9445cc2d636968c6e300800c3e7c6c0d66e6a1d5f 406997
   mce_top_tt.lib       c382779d654925894ca2163f96a8c96006d76700e415c2a9fb8e88f6510d0b79 403725
   mce_top_ff.lib       9dd38f71e8ea538b9fdaf80bc114f17d704fc415481eecb0d6f8a2b6ce9670f9 415768
   mce_top_func.sdc     2d6a70d06ba047d85f275f19f95ddf1368b4d5d6d1142002e26a34b10b240cff 73860
   mce_top_shift.sdc    49319e1213504b61fcc327ec40ffe89ba4b2a9c0c8f06d61fb1cd3ddd2cd993c 74220
   pin_order.txt        77256d21f2372aa591ce0ba9dd9764d15b116836f268ab26e5c25df76262ac0e 3566
   slot_map.txt         e80790582e7f9c97affa31d905c65442748b6f9fe4cc169f319dc28766a2bee3 192140
   spare_list.txt       98fa94c6c77eb4894d5c9e54a961b7d3b39434e7982901f0e2ad1dacf77c7233 66978

The Liberty check of ``make views`` passed: every one of the 75 timed
inputs has setup and hold arcs and every one of the 77 outputs a clock to
output arc at each corner, and the clock to output falls from SS (386.9 to
558.2 ps) to TT (287.1 to 401.5 ps) to FF (231.8 to 315.1 ps). The spare
list holds the 780 spares.

Whole run
=========

The whole run of record ends SIGNOFF OPEN with 26 checks passed and the
mutant check open. Its clone stood where the lock folder is out of reach, so
the lock check was not applicable there; the release run below ran it.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 980 s
   PASS  slack        36 of 36 items passed, 3199 s
   PASS  gatesim      16 of 16 items passed, 4482 s
   PASS  power        3 of 3 items passed, 5153 s
   OPEN  mutants      1 of 2 items passed, 5591 s
   PASS  ir           2 of 2 items passed, 5965 s
   PASS  drc          3 of 3 items passed, 5967 s
   PASS  routing      6 of 6 items passed, 6063 s
   SIGNOFF OPEN mce (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

======  ======  ==========  ==========  ===================
Mode    Corner  Setup (ps)  Hold (ps)   S6 setup and hold
======  ======  ==========  ==========  ===================
func    SS      +38.7       +28.0       +31.8, +26.7
func    TT      +227.0      +16.8       +228.9, +14.3
func    FF      +275.4      +8.1        +277.3, +6.7
shift   SS      +843.5      +28.0       +848.4, +26.7
shift   TT      +877.6      +16.8       +880.5, +14.3
shift   FF      +894.8      +8.1        +896.2, +6.7
======  ======  ==========  ==========  ===================

=======================================  ====================  ====================
Figure                                   S7                    S6
=======================================  ====================  ====================
Die area (goal at most 62,750 um2)       62,743 um2            62,743 um2
Cells after synthesis, placed            71,657, 80,997        71,657, 80,423
Port registers from their mean, SS       23.7 ps               12.8 ps
Clock slew at a register, TT             28.6 ps               27.7 ps
Power on the workload run, TT            59.1 mW               59.2 mW
Static drop, VDD and VSS                 0.70% and 0.60%       1.00% and 1.09%
Router and DRC violations                0 and 0               0 and 0
Frame overhead x sweep lanes             34,984                34,984
=======================================  ====================  ====================

The limits are 47.2 ps for the port registers, 60 ps for the clock slew and
2% for the drop. The port registers moved further from their mean (23.7
against 12.8 ps) and the clock slew rose by 0.9 ps, both within their
limits. Every other figure of S6's sign-off is met or better.

The project's own checks ran in the same clone at the end of ``make
signoff``, and all passed: chain check 37 of 37 with the 60 spare flops
left out of the chains, shift simulation, reset check, SLVT share 10.7%,
floorplan check 1,003 of 1,003, slot check 6,890 of 6,890 (560 of them lane
registers), port registers with 35.8 ps of spread at SS and 16.1 ps at FF,
the spare check 19 of 19, and its six damaged layouts, each failing, and
its missing one, stopping.

Release run
===========

``signoff run signoff/mce.toml --release -j 8`` ran for 98 minutes on the
release database, in a clone beside the lock folder and beside the DRC draws
below. Every check ran, in both modes at SS, TT and FF, and the lock check
passed. The release bars let no open item stand, so the mutant check, which
the whole run left open under ``signoff/pending``, fails here and the
verdict is FAIL. The record check passed: every figure lies within its
bound of ``runs/signoff.csv``. Every figure of the run equals that of the
whole run of record but the RTL simulation time.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 3016 s
   PASS  slack        36 of 36 items passed, 3680 s
   PASS  gatesim      16 of 16 items passed, 4613 s
   FAIL  mutants      1 of 2 items passed, 4959 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  ir           2 of 2 items passed, 5677 s
   PASS  drc          3 of 3 items passed, 5737 s
   PASS  routing      6 of 6 items passed, 5878 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL mce (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Further DRC draws
=================

The drc check runs its deck on 130 of the die's 648 windows, which its seed
draws. Five further draws ran on the released database in the clean clone
of the release commit (``signoff run signoff/mce.toml --only drc --seed N``,
each with its own ``--out``), with 3 or 4 jobs each, two to four at a time
and beside the release run, so their times are long. Each passed. Windows
can repeat from one draw to the next, so the draws together are not a run
over the whole die.

====  =======  ==============================  =========
Seed  Verdict  Markers of stock-block rules    Time (s)
====  =======  ==============================  =========
2     PASS     75,621                          2,848
3     PASS     75,896                          3,772
4     PASS     77,038                          5,388
5     PASS     72,976                          4,943
6     PASS     74,467                          4,878
====  =======  ==============================  =========

The markers lie in the 14 rules that stock blocks also break, which the
check does not judge, as in the draw of the whole run and of the release
run (73,940 each).

Not checked or left open
========================

The block is not signed off. The mutant check catches 23 of 30 mutants where
26 are needed (record "Mutants"), and about 3,000 line words stay with their
logic (pending row on line-word slices). The DRC deck ran on 130 of the
die's 648 windows in each of its draws, without the rules that stock blocks
also break, the drop analysis feeds every M9 supply pin as an ideal source,
and the macros have typical-only timing views and no drawn layout, so every
figure that touches them is an estimate. The views were checked for their
Liberty arcs alone, and no chip-level run read them.
