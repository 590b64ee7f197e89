=======
Mutants
=======

The sign-off mutant check draws 30 mutants over all modules (26 must be
caught) and 20 in control logic (14 must be caught). Each mutant is simulated
in a flat netlist that the check makes from the RTL, with the RTL's assertions
removed, so a mutant is caught only when a testbench run fails at the ports of
``mce_top``.

=========================================  =======  ===========  =============
Run                                        Commit   All modules  Control logic
=========================================  =======  ===========  =============
CI, ``--only lock,design,bench,mutants``   e2eef1a  23 of 30     20 of 20
The same checks with four jobs             ad87fa3  23 of 30     20 of 20
S8's run of record (release 1.2)           5aca2d8  23 of 30     20 of 20
M1: design, bench, mutants; patience 4     26c591d  23 of 30     20 of 20
M2: the same with patience 48              26c591d  23 of 30     20 of 20
Whole run on S8 with patience 48           285b8d7  23 of 30     20 of 20
M3: grade 1, with random starts            1d6a8d2  24 of 30     20 of 20
M4: grade 2, with random starts            1d6a8d2  24 of 30     20 of 20
Bar                                                 26           14
=========================================  =======  ===========  =============

Runs M1 and M2 are those of section Proof time below, on the RTL and
testbench of release 1.2 (``designs/mce_clamp.json``, eleven runs). The
whole run (section Run times) used the working tree at 285b8d7 with
``patience = 48``, the value that commit e7e881f holds.

Runs M3 and M4 are ``signoff run signoff/mce.toml --only
design,bench,coverage,mutants -j 7 --out build/signoff-fn1`` and the same
with ``signoff/mce_sg2.toml`` (``MCE_PERIOD_PS=870``, ``--out
build/signoff-fn2``), side by side, on release 1.5's RTL and testbench with
the configurations' extra bench (section Random power-up starts), in the
working tree that commit 1d6a8d2 then took in.
Each drew the 30 and 20 mutants of the earlier runs; draw 19 is now caught
and the other six survivors stay.

The second run has the RTL frozen at ``9ab6550`` and the testbench of
``e2eef1a``. It drew the same seven survivors, and the two control draws that
a proof set aside (95 and 100) are again equivalent. A run with coverage on
the tree of the blend retiming (commit ``dd4590a`` with its later edits) drew
the same mutants with the same verdicts, and measured 98.98% of lines and
97.94% of branches.

The first run with a passing testbench caught 22 and 18. Three survivors
then got tests: two packets with a size error now open the forwarding run,
so the next frame on the same set starts two clocks before its packet loads
(draw 5), and in the sizes run a whole frame follows a size error while the
source waits for the status packet two frames back (control draws 92 and
98). Each of these mutants then reports wrong frame cycles.

Survivors
=========

Six of the seven survivors below change no output under the stream rules
of the specification, and draw 19 changes the ports only from a random
power-up state, which neither the testbench's own runs nor the check's
simulation start from (section Random power-up starts). Since runs M3 and
M4 the configurations' extra bench starts the reset run from such states,
and draw 19 is caught there; the table keeps it for its analysis. The six
others stay open,
because the check's own proof did not decide them within its time, and
neither the design nor the draw is changed to remove them. Draw 18 is
equivalent outright and no test can catch it. Of the other six, draws 6, 7, 19 and 23 were applied by hand to
copies of the RTL outside the repository and run through the eight runs of
the testbench (section Measurements).

====  ==========================================  ==========================================
Draw  Mutant                                      Why no legal input reaches an output
====  ==========================================  ==========================================
6     ``~pass1`` stuck at 1 in ``cnt_push``       The level-1 count queue takes W*H/4 extra
      (``mce_pyramid``)                           entries in pass two, a multiple of 4, while
                                                  the level holds ``cnt_ready`` low, so its
                                                  2-bit count wraps back to empty before the
                                                  level returns to idle. The queue is empty
                                                  at least 1,587 clocks before the first
                                                  pass-two entry of every frame
7     ``u_recon.u_m1`` entry bit 46 stuck at 1    Slot 2 never holds a waiting M1 value over
      on clocks without a push                    a clock without a push. Values wait only
                                                  at the end of a row, which always falls on
                                                  slot 7 since ``W/2`` is a multiple of 16,
                                                  and then only in slots 5 to 7
11    bit 1 of ``row_step``'s start value         The divider shifts ``row_step`` 24 times
      (``mce_hist_geometry``, level 2)            before it finishes, so the bit leaves the
                                                  23-bit register before any use
15    ``read_q`` stuck at 1 in the level-0 odd    Every consumer samples ``read_data`` two
      bank wrapper                                clocks after a read, when the register
                                                  holds the read word either way
18    ``shifted[0]`` stuck at 1 in                ``(x | 1) > 63`` equals ``x > 63`` for
      ``shifted > 63`` (``mce_hist_bin``)          every x
19    reset term of the level-2 gate enable       Outside reset the gate only clocks
      inverted (``mce_banks``)                    registers that stay zero while the level
                                                  is idle, and in reset every state with a
                                                  nonzero gated register also enables it.
                                                  This holds from a start of zeros and from
                                                  all ones, where the level state reads
                                                  ``RELEASE``. A random power-up state
                                                  reaches the ports (section Random
                                                  power-up starts)
23    ``~coarse_pop0`` stuck at 1 in ``go0``      ``ready_expand`` is never low in a clock
      (``mce_pyramid``)                           where level 0 pops a coarse pixel, because
                                                  the expand window holds two words and is
                                                  popped at most every second clock
====  ==========================================  ==========================================

With 24 draws caught (draw 19 by the extra bench) and the six others
reaching no port under the stream rules, the bar of 26 cannot be met by
tests: were draw 18 replaced by a proof and its replacement caught, the
count would be 25. The check stays on the list of open items with this
figure.

Checks inside the design
========================

Assertions on internal signals were considered for draws 6, 15, 19 and 23
(the count queue pushed only in pass one, the wrapper's read data loaded only
after a read, every gate enabled in reset, no pop of an empty expand window).
None was added, because none could catch a mutant. The check's netlist is one
module that keeps the RTL's memory and clock gate instances but none of its
signal names, so a testbench check that names an internal signal does not
compile on it, and a check bound to an RTL module binds to nothing there. The function checks also require a testbench that does not
reach inside ``dut``, and the gate-level runs use the same testbench on
netlists without the RTL hierarchy.

Measurements
============

Each mutant was applied in a copy of the RTL and the testbench was built with
the options of the sign-off build. The copies of draws 7, 19 and 23 passed all
eight runs. The copy of draw 6 failed every run on the count queue's own
overflow assertion in the RTL, and passed all eight with the assertions held
off, as the check runs it. The counters below were in a further copy without a
mutant.

====  ==============================================  ======================================
Draw  Measured                                        Result
====  ==============================================  ======================================
6     clocks from the level-1 count queue's last      at least 1,587 in every frame of every
      pass-one pop to level 1's first pass-two band   run, and the queue was empty each time
      value
7     clocks without an M1 push while a value         slots 5, 6 and 7 only (workload: 112,
      waits, by slot                                  224 and 336 clocks), in every run and
                                                      in the full-frame run
23    clocks where level 0 pops a coarse pixel        none in any run, the full-frame run
      while ``ready_expand`` is low                   included
19    reset run from a random power-up state, with    the unmutated RTL passed from 14 random
      assertions held off until the reset ends        starts, and the mutant failed from 2 of
                                                      them
====  ==============================================  ======================================

A first copy of draw 7 that set the bit on every clock without a write of
slot 2 failed every run, so the survivor depends on clocks with no push at
all, as the check's wording says.

From all ones or a random state the RTL's own assertions fire before the
first reset, so the random starts for draw 19 held them off until the reset
ended. The check simulates mutants from all ones. These 14 starts were on
release 1.2's RTL; the starts that the project now runs are in the next
section.

Draws 11, 15 and 18 were not simulated again.

Random power-up starts
======================

``make reset-random-start`` runs the testbench's reset run on release 1.4's
RTL from 32 random power-up states (the simulator's random initial values,
seeds 1 to 32), with the RTL's assertions held off until ``rst_core_n``
first rises (``scripts/reset_assertion_hold.sv``, bound into the
testbench). The reset run then checks every output beat against the
reference model, so a gated register left with a stale value by the
power-up reset shows at the ports. ``make reset-random-start-cases``
applies draw 19 (``tests/mutants/draw19.sed``) and requires the same run
to fail. Both run in CI.

=====================  ===========  ====================  ==============
RTL                    Seeds        Starts that fail      Seconds a start
=====================  ===========  ====================  ==============
release 1.4            1 to 32      0                     1.0 to 1.2
release 1.4, draw 19   1 to 32      11                    0.5 to 1.0
release 1.4            1 to 200     0                     --
release 1.4, draw 19   1 to 200     95                    --
=====================  ===========  ====================  ==============

Draw 19 failed with ``no beat moved for 200000 clocks`` from seeds 8, 17,
19, 25, 26, 27 and 30, and with a wrong first output pixel of the cut frame
(``expected 1335, got 1350``, and ``got 1515`` from seed 28) from seeds 9,
24, 28 and 32. Every failure came after the power-up reset. The clamp reset
run failed on the same seeds or fewer, so it is not part of the target.

The sign-off check simulates each mutant twice a run, from zeros and from
all ones (``+verilator+rand+reset+1``), and through release 1.5's first
runs it ran the testbench's own runs alone, so draw 19 survived there.
Which seeds fail depends on the RTL and testbench build, so the cases
target asks for at least one failure.

In the check
------------

The design description allows twelve runs of the testbench and has eleven,
so the random starts go into an extra bench of both sign-off
configurations (``[[extra_bench]]`` in ``signoff/mce.toml`` and
``signoff/mce_sg2.toml``, which ``signoff help function`` counts for the
coverage and mutant checks but not at a release): the same testbench with
``scripts/reset_assertion_hold.sv`` bound in, and the reset run twelve
times, ``+test=reset +verilator+rand+reset+2 +verilator+seed+N`` for N = 1
to 12. The check puts each run's plusargs after its own start
(``mutants/runs/19.log.cmd``: ``+verilator+seed+1 +verilator+rand+reset+1
+test=reset +verilator+rand+reset+2 +verilator+seed+10 ...``), and the
simulator takes the last value, so these runs start from the seed's random
state both times.

A first run of the extra bench without the hold (grade 1, coverage,
mutants) ended with the coverage check in error: its build keeps the RTL's
assertions, and the line FIFO's overflow assertion fired before the first
reset from seed 1. The check's mutant model has no assertions, and there
the same runs passed with no mutant on.

=====  ============================================  ==============================
Run    Extra bench                                   Draw 19
=====  ============================================  ==============================
M3     grade 1, seeds 1 to 12, with the hold         caught (first reported:
                                                     seed 10)
M4     grade 2, the same                             caught (seed 8)
=====  ============================================  ==============================

With the check's own mutant program of run M3 (``mutants/bench1/obj/bench``,
its command line with ``+signoff_mutant=19``), draw 19 fails the reset run
from 13 of seeds 1 to 32 (2, 8, 10, 13, 17, 20, 22, 24, 25, 27, 29, 30 and
32), three of them among the twelve of the bench; M4's program gives the
same 13 at its 870 ps. From all ones alone it passes. With no mutant on,
every run of the extra bench passed in both runs, on the check's model and
in the coverage check's build of the RTL. Coverage in both runs: 99.7% of
lines (1,761 of 1,766) and 99.1% of branches (771 of 778) with the extra
bench, and 99.0% and 97.9% by the testbench's own runs, the figures that
bind at a release.

Proof time
==========

The check replaces a mutant when its proof shows that the mutant changes no
output (from a start of zeros, with the RAMs and clock gate cells cut out as
boxes, ``mutants/boxes.v``, whose input pins count as outputs), and sets one
aside when a second analysis shows that it changes only what the rules of
``signoff help function`` allow. For each survivor the check writes the
proof's command (``mutants/proofs/proofN.log.cmd``) and the second
analysis's (``spreadN.log.cmd``). This section reads them for the seven
survivors of release 1.2 and records what more time does.

The folder of S8's run of record was in the clone of that run and was not
kept. Run M1 repeated the check with the configuration of release 1.2
(commit 26c591d, ``signoff run signoff/mce.toml --only
design,bench,mutants -j 8 --out build/signoff/mut-p4``). It drew the same
50 mutants, with the same verdicts: 23 of 30 and 20 of 20 caught, the same
seven survivors, control draws 95 and 100 again proved equivalent, in 7 min
31 s (the mutant check 447 s of it).

What the logs of run M1 show
----------------------------

Every survivor's proof is one ABC call of the check, under ``prlimit
--cpu=20``: read the mutant's model, build the miter against the design's
own model, latch correspondence (``&lcorr``), then ``&scl; &scorr`` and
``dprove``. The second analysis runs ``pdr`` under ``prlimit --cpu=32``.
Each of the seven proof logs is empty: the call was stopped at 20 s of CPU
before it printed anything. To see how far it had got, its command was run
again outside the check on the same model (``proof.blif`` with the
mutant's select set to 1, as the check writes ``proofN.blif``; the copies
for draws 7 and 11 equal, byte for byte, the files that an earlier, stopped
run of the check left in its folder), with the
CPU limit raised to 1,800 s and ABC's ``time`` printed after each step:

====  ==========  ==========  ==============  =====================================================
Draw  Read and    ``&lcorr``  ``&scl``,       ``dprove`` and outcome
      miter (s)   (s)         ``&scorr`` (s)
====  ==========  ==========  ==============  =====================================================
6     5.9         30.7        88.2            fraiging done at 132 s on 40,813 registers, then
                                              nothing more until stopped at 1,800 s
7     5.5         28.1        103.5           one round of induction (K = 1) in 878 s left 10,229
                                              registers, then stopped at 1,800 s
11    5.3         30.9        79.8            one round of induction in 1,039 s left 11,022
                                              registers, then stopped at 1,800 s
15    5.3         30.9        100.2           fraiging done at 11 s on 14,203 registers, then
                                              nothing more until stopped at 1,800 s
18    5.1         29.1        85.5            **equivalent** after 54.2 s; 174 s in all
19    5.3         29.2        102.0           **not equivalent**: an output differs in the first
                                              clock (frame 0); 141 s in all
23    5.3         27.1        81.8            fraiging done at 138 s on 40,813 registers, then
                                              nothing more until stopped at 1,800 s
====  ==========  ==========  ==============  =====================================================

So at 20 s every proof was stopped in the latch correspondence, which
starts after about 5 s and needs 27 to 31 s on a model of 40,823
registers; none reached the step that decides. The second analysis
printed ``pdr``'s frames for draws 7, 11, 15 and 18 (frame 6 at 20.1 s,
14 at 18.6 s, 16 at 21.2 s and 16 at 19.7 s) and nothing for draws 6, 19
and 23, and decided none.

Draw 19's difference in the first clock is no port's. The mutated term
``level_enable[2]`` drives one pin, the ``ENA`` input of level 2's clock
gate cell (``mce_clock_gate``), which the check's model holds as a box, so
the pin is one of the proof's outputs. From a start of zeros the reset
synchronizer holds the block in reset, where the RTL drives that pin high
and the mutant low. The gated registers are zero either way, so nothing
changes at the ports from that start, as the survivors table says; but the
proof counts the pin, and would not replace draw 19 with any amount of
time.

Run M2: ``patience = 48``
-------------------------

``signoff help overview`` says that ``patience`` multiplies every tool's
time-out. Draw 18 needs 174 s where the proof gets 20 s at ``patience =
4``, so run M2 set ``patience = 48`` (the same command with ``--out
build/signoff/mut-p48``: had the 20 s scaled with patience, 48 would
have given 240 s, 1.4 times the need). It ended as M1: 23 of 30 and 20 of 20, the same
seven survivors, every proof log empty again, in 7 min 45 s (the mutant
check 462 s). Every command file of the check's folder is the same as in
M1, the ``prlimit --cpu=20`` of each proof and ``--cpu=32`` of each second
analysis among them; the only difference is the run that caught control
draw 94 first (``sizes`` in M1, ``backpressure`` in M2). ``patience``
therefore does not reach the limit that stops these proofs, and no value of
it gives them more time, so no further value was run. It does reach the
RTL check, which is why ``signoff/mce.toml`` now holds 48 (section Run
times).

The check's proof therefore cannot settle draw 18 at this size: its own
command proves the mutant equivalent in 174 s of CPU, and the check gives it
20 s whatever the patience. This is a limit of the sign-off command, and
the mutants row of ``signoff/pending`` says so under ``tool:``. As the
smallest own check in its place, ``make mutant-proof`` proves draw 18 at its
unit: a copy of ``rtl/mce_hist_bin.sv`` with the change as the check
describes it (``tests/mutants/draw18.sed``: ``shifted > 16'd63`` becomes
``(shifted | 16'd1) > 16'd63``, the ``bin = shifted[5:0]`` arm unchanged)
is synthesized, and the equivalence checker proves that netlist equal to
the references of both the RTL and the changed copy, for every input, in
a few seconds. ``make mutant-proof-cases`` shows it failing (exit 1) on
bit 6 stuck at 1 in the same comparison, which sends every pixel to bin 63,
and refusing (exit 7) a change that edits no line. Both run in CI. The
unit proof does not replace the mutant in the check's count.

Draw 11 has no such unit proof, since its register is one that the
division shifts, so the unit's outputs do differ while it runs. One attempt
at the whole design was made: the RTL with draw 11 applied to level 2 alone
(a copy outside the repository, the start value of ``row_step`` 2 where
level 2's ``mce_hist_geometry`` has 0) was synthesized with the project's
settings, and the equivalence checker was asked to prove that netlist equal
to the RTL of release 1.2 (the job of ``make equiv-clamp-synth``, which
proves the unchanged netlist). It ended with no answer (exit 2): the search
for a relation between the registers used up its share at 1,037 s of the
1,200 s budget and found none. The attempt is not in the repository's
checks.

Run M3 tried the ``tool:`` row again with the sign-off command's version
1.6d, on release 1.4's RTL and bench (``designs/mce_low_power.json``,
``signoff run signoff/mce.toml --only mutants -j 4 --out
build/signoff/mutants-g1`` in the working tree at e71535b, after ``make
cases``). It drew the same 30 mutants and caught the same 23 in 752 s; the
seven survivors are draws 6, 7, 11, 15, 18, 19 and 23 again, each
survivor's proof command carries ``prlimit --cpu=20`` and each proof log is
empty (0 bytes). The limit is unchanged, and so is the row.

No replacement was drawn in either run, so there is no new mutant to
answer with a test. The seven survivors stay, and none is reached by a
stream that the specification allows (survivors table above):

====  ================================================================================
Draw  Verdict at ``patience`` 4 and 48, and what stands in
====  ================================================================================
6     survivor; the proof is stopped in latch correspondence at 20 s, and given 1,800 s
      it does not decide; no allowed stream reaches it (measured, section Measurements)
7     survivor; as draw 6, with one round of induction at 878 s; no allowed stream
      reaches it (measured)
11    survivor; as draw 6, with one round of induction at 1,039 s; the divider shifts
      ``row_step`` 24 times before it finishes, so the bit leaves the 23-bit register
      before any use; the check's simulation ran all eleven runs with the mutant and
      each passed
15    survivor; as draw 6; no consumer samples the wrapper's register except two clocks
      after a read; the check's simulation ran all eleven runs and each passed
18    survivor; equivalent outright; the check's own proof decides it in 174 s of CPU
      against the 20 s it is given (tool limit); ``make mutant-proof`` proves it at its
      unit
19    survivor; the proof shows a change at level 2's gate enable pin in the first
      clock from zeros, which is no port; reached at the ports from a random
      power-up state (``make reset-random-start-cases``, 11 of 32 starts)
23    survivor; as draw 6; no allowed stream reaches it (measured)
====  ================================================================================

Coverage was measured again on the same RTL and testbench (``signoff run
signoff/mce.toml --only coverage -j 4``, commit 285b8d7, 83 s): 98.98% of
lines (1,748 of 1,766) and 97.94% of branches (762 of 778), as in S8's run
of record, with the same places unreached (``coverage/uncovered.txt``).

Run times
---------

``patience`` does reach the RTL check. Its proof step (one ABC call,
``&fraig -x -C 3000; &sat -a -z -C 3000`` on the compare points, the same
command at either value) was stopped at ``patience = 4`` with an empty log,
and the check fell back on random runs for 893 of its 64,898 compare
points (S8's run of record, record "Release 1.2"); run with the equiv check
alone on the same inputs (``--only equiv,rtl``) it took 2,371 s. At 48 the same step ended by itself in 502 s and left 289
points to the random runs, in 2,492 s (``signoff run signoff/mce.toml
--only rtl -j 4 --out build/signoff/rtl-p48``, commit 26c591d). The points
still left are bits of the blend units' products
(``u_banks.u_blend0.amplified_high_7``, ``amplified_low_7`` and 286 more).
``signoff/mce.toml`` therefore holds ``patience = 48``.

The whole run at 48 (``signoff run signoff/mce.toml -j 8 --out
build/signoff/whole-p48``, working tree at 285b8d7 with ``patience = 48``,
beside the lock folder, not recorded) took 93 minutes, with CI beside it for
its first 26 minutes. It ended SIGNOFF OPEN with 29 checks passed, lock,
frozen and record among them (record: every figure equals release 1.2's
``runs/signoff.csv``, setup +38.7 ps and hold +8.1 ps among them), the RTL
check at 289 points on random runs, and the mutant check open as in runs M1
and M2. Its last lines, as printed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 5105 s
           note: not a full proof: 289 of 64898 compare points rest on 20000 random cycles (u_banks.u_blend0.amplified_high_7[10], u_banks.u_blend0.amplified_high_7[11], u_banks.u_blend0.amplified_low_7[10] and 286 more)
   PASS  gatesim      22 of 22 items passed, 5116 s
   OPEN  mutants      1 of 2 items passed, 5289 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  routing      6 of 6 items passed, 5503 s
   PASS  drc          3 of 3 items passed, 5564 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN mce (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults

Release 1.2's run of record at 4 took 118 minutes (its last check
ended at 7,091 s) and its release run 98 minutes, each well inside a
working session. ``.ci/run`` passed 16 of 16 steps in 26 minutes on a clean
clone of 285b8d7 with an empty ``HOME`` (at ``patience = 4``; its sign-off
step runs design, bench, coverage and mutants, whose times the two values
share), and again in 23 minutes on a clean clone of 764084c, which holds
``patience = 48``, against its limit of 180 minutes.

With 23 draws reachable at the ports and the check unable to replace the
equivalent draw 18 within its limit, the bar of 26 of 30 is not met, and
release 1.2 stands. Were draw 18 replaced and its replacement caught, the
count would be 24 of 30.
