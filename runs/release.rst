===========
Release 1.0
===========

Release 1.0 is commit e860222, layout S6: the netlist of commit e2eef1a,
from the RTL frozen at 9ab6550, taken through the flow of that commit. It
differs from commit 6ec3bdf only by ``runs/signoff.csv``, which the whole
sign-off run of S6 wrote, so both build the same database.

Build
=====

A clean clone of commit 6ec3bdf ran ``make signoff SIGNOFF_FLAGS=--record``
(record "Closure"): synthesis, the flow with 8 threads, the views, the whole
sign-off run and the project's own checks, in 96 minutes. The clone was
then fast-forwarded to e860222, where ``make -n build/flow/final.gds`` found
nothing to rebuild, since every input of every stage is equal in content.
``make views`` then wrote the manifest with the release commit, and
``signoff run signoff/mce.toml --release -j 8`` ran once on that database.
``make ci`` passed on clean clones of 6ec3bdf and e860222 (13 passed, 0
failed, 17.6 and 16.7 minutes).

=============================  ==================================================================
File                           SHA-256
=============================  ==================================================================
Synthesized netlist            ``c9d9eebb3a578645478cc085afa2ff4861fdb9a6aba7fda46f4430ca08b8c8d8``
Final DEF                      ``98b429b9d765faffdfe7a539e88d6e0853eeffc5e8691b612272f4756ebdbab9``
=============================  ==================================================================

The clean clone's synthesized netlist and final DEF are equal byte for byte
to those that the working tree built for run S6, and the synthesis in the
clean clone of e860222 that ran ``make ci`` gave the same netlist.

Views
=====

``make views`` builds these from the database in ``build/flow`` into
``build/views``. They are not committed. The manifest of the release:

.. code-block:: text

   block     mce_top
   commit    e86022291d382f466d8b56bde2a9b7fbdb9af37e
   describe  e860222
   layout    98b429b9d765faffdfe7a539e88d6e0853eeffc5e8691b612272f4756ebdbab9  build/flow/final.def
   written   2026-12-21T04:52:19Z

   view                 sha256                                                           bytes
   mce_top.gds          132e471d049e56e440523232ee9227cbe7248d695881b1fcfb37bc50ac3c8b06 189012428
   mce_top.lef          f42e0035284b9c8de7227c334f38b2085b9728457bc5e46a529c2c9134bc5beb 30582
   mce_top.v            5930bf73a31d5d733c55e75c5779dddabfeecd20603a290a4d21392eadf3e93a 54944350
   mce_top.spef         961b6221f64ac82df590875cf2e10d1ddfa4f3e4130230d7194ce9b6dd5179bb 111458341
   mce_top_ss.lib       ec9ca9ccd405ef89d08b67e94310f4c505eab27262f2fedce92bda616b5564b6 413631
   mce_top_tt.lib       235fb9a6e16ff7ad4d33d3a14dff40f5dad4ed57355d2f694b27b2ab7a3beb89 404373
   mce_top_ff.lib       ab2d8a02507d5056eea01480eea1593a9a2d8266034f33a754a94569a8171c79 395245
   mce_top_func.sdc     15c75bb8d2470cd018449f5d08c0d527b3e27dcb2b8af9902d6c508d6e75c106 73860
   mce_top_shift.sdc    58fae3873a7a5b59f6bda4382b6b3bc267768219723b89f83da022a4b074f211 74220
   pin_order.txt        77256d21f2372aa591ce0ba9dd9764d15b116836f268ab26e5c25df76262ac0e 3566
   slot_map.txt         e80790582e7f9c97affa31d905c65442748b6f9fe4cc169f319dc28766a2bee3 192140

The Liberty check of ``make views`` passed: every one of the 75 timed
inputs has setup and hold arcs and every one of the 77 outputs a clock to
output arc at each corner, and the clock to output falls from SS (387.2 to
545.2 ps) to TT (284.9 to 391.2 ps) to FF (229.9 to 306.9 ps).

Release run
===========

``signoff run signoff/mce.toml --release -j 8`` ran for 76 minutes on the
release database. Every check ran, in both modes at SS, TT and FF. The
release bars let no open item stand, so the mutant check, which the whole
run left open under ``signoff/pending``, fails here and the verdict is FAIL.
The record check passed: every figure lies within its bound of
``runs/signoff.csv``. Every figure of the run equals that of the whole run
of record "Closure" but the RTL simulation time.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 546 s
   PASS  grid         7 of 7 items passed, 707 s
   PASS  slack        36 of 36 items passed, 1145 s
   PASS  clocks       10 of 10 items passed, 2276 s
   PASS  gatesim      16 of 16 items passed, 3980 s
   PASS  routing      6 of 6 items passed, 4182 s
   PASS  power        3 of 3 items passed, 4186 s
   FAIL  mutants      1 of 2 items passed, 4234 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4250 s
   PASS  ir           2 of 2 items passed, 4556 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL mce (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

======  ======  ==========  ==========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  ==========
func    SS      +31.8       +26.7
func    TT      +228.9      +14.3
func    FF      +277.3      +6.7
shift   SS      +848.4      +26.7
shift   TT      +880.5      +14.3
shift   FF      +896.2      +6.7
======  ======  ==========  ==========

=======================================  ====================================
Figure                                   Release run
=======================================  ====================================
Die area (goal at most 62,750 um2)       62,743 um2
Cells after synthesis, placed            71,657, 80,423
Port registers from their mean, SS       12.8 ps (limit 47.2 ps)
Clock slew at a register, TT             27.7 ps (limit 60 ps)
Power on the workload run, TT            59.2 mW, 38.4 mW of it the macros
Static drop, VDD and VSS                 1.00% and 1.09% (limit 2%)
Router and DRC violations                0 and 0
Frame overhead x sweep lanes             34,984 (at most 48,000)
=======================================  ====================================

The project's own checks ran in the same clean clone, at the end of ``make
signoff``, and all passed: chain check 37 of 37, shift simulation, reset
check, SLVT share 11.3%, floorplan check 1,003 of 1,003, slot check 6,890 of
6,890 (560 of them lane registers), and port registers with 21.6 ps of
spread at SS.

Further DRC draws
=================

The drc check runs its deck on 130 of the die's 648 windows, which its seed
draws. Five further draws ran on the released database in the clean clone
of the release commit, one at a time with 8 jobs (``signoff run
signoff/mce.toml --only drc --seed N``). Each passed. Windows can repeat
from one draw to the next, so the six draws together are not a run over the
whole die.

====  =======  ==============================  =========
Seed  Verdict  Markers of stock-block rules    Time (s)
====  =======  ==============================  =========
2     PASS     76,126                          975
3     PASS     76,031                          915
4     PASS     76,477                          1,064
5     PASS     73,505                          988
6     PASS     75,284                          969
====  =======  ==============================  =========

The markers lie in the 14 rules that stock blocks also break, which the
check does not judge, as in the release run's own draw (75,061).

Not checked or left open
========================

The block is not signed off. The mutant check catches 23 of 30 mutants where
26 are needed (record "Mutants"), and about 3,000 line words stay with their
logic (pending row on line-word slices). The DRC deck ran on 130 of the
die's 648 windows in each of its six draws, without the rules that stock
blocks also break, the drop
analysis feeds every M9 supply pin as an ideal source, and the macros have
typical-only timing views and no drawn layout, so every figure that touches
them is an estimate. The views were checked for their Liberty arcs alone.
No chip-level run read them.
