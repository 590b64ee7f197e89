======================================
Stream ports in reset, and scan_en
======================================

Release 1.5 changes the RTL of release 1.4 in one place and lays both
speed grades out again with it. It adds no function.

Ports in the first cycle of reset
=================================

``rst`` is the synchronizer's second stage, asserted at the second rising
edge after ``rst_core_n`` falls. ``s_axis_tready`` (the ingress's ready
register) and ``m_axis_tvalid`` (the egress's output valid register) were
registers cleared synchronously by ``rst``, so at the edge where ``rst``
rose they loaded their running values and kept them for one more cycle.
At the third edge the source's beat was taken and then dropped, and one
more output beat of the cut frame left, against the interface document,
section Reset.

The locked testbench checks both ports from the third clock of a reset.
On release 1.4's RTL (e29bd67) it fails two of the eleven runs:

::

  +test=reset        BENCH FAIL: test reset cycle 209993: m_axis_tvalid is high during reset
  +test=clamp_reset  BENCH FAIL: test clamp_reset cycle 22716: s_axis_tready is high during reset
  9 passed, 2 failed

Each register now leaves through one gate with ``rst`` (``ready_q & ~rst``
and ``valid_q & ~rst``), so both ports fall at the edge where ``rst`` rises.
Clearing the registers from the synchronizer's first stage would have made
that stage feed more than the second, which the sign-off crossing check
forbids. The internal uses take the registers, so no other path gains a
gate. With the change the eleven runs pass in both configurations of the
testbench (``make bench``, ``make bench-low-power``).

The four-state reset check (``make reset-xcheck``) started its port check
one edge after ``rst`` was asserted and printed clean on release 1.4. It now
starts at the first clock with ``rst`` asserted in each of three resets
(power-up, a reset while the source offers beats, and one at the clock of
a 128x64 frame where both streams move), and fails release 1.4's RTL and
the patched case ``tests/cases/reset_xcheck_ungated.patch``:

::

  RESET_XCHECK active in reset at cycle 26870, rst cycle 1 of reset 2 (source offering beats): s_axis_tready=1 m_axis_tvalid=0
  RESET_XCHECK active in reset at cycle 52067, rst cycle 1 of reset 3 (both streams moving): s_axis_tready=1 m_axis_tvalid=1

On this RTL it prints ``RESET_XCHECK clean over 52277 cycles and 3 resets``.
The check does not reset in pass one while ``s_axis_tready`` is high,
because inside a frame it is high only now and then; the input-only reset
meets dropped beats with no frame open.

Layouts
=======

The synchronizer's second stage now drives the two port gates, so it is a
register at the ports, and sign-off's port skew includes it. The gate path
starts at the synchronizer and crosses the reset's buffer tree, and it is
timed against the port budgets.

======  =====  ==========================================  ========  =======  ============  ============  ========
Layout  Grade  Flow                                        Setup SS  Hold FF  Capture mean  All 145 mean  Beyond
======  =====  ==========================================  ========  =======  ============  ============  ========
U1      1      release 1.4's                               +27.0     +9.4     +15.4         +4.4          1
U2      2      release 1.4's, stitch through inverters     +27.4     +9.2     -9.3          -18.6         0
U3      1      synchronizer moved, trim both ways          +27.0     +8.0     +11.0         +2.5          0
U4      2      the same                                    +27.8     +9.1     +6.6          +0.4          0
U5      1      grade 1's offsets from U3                   +27.2     +8.0     +3.9          -13.1         0
S13     1      tie broken by the sum, outputs first        +27.0     +9.4     -1.7          -5.0          0
S14     2      the same flow as S13 (U4 byte for byte)     +27.8     +9.1     +6.6          +0.4          0
======  =====  ==========================================  ========  =======  ============  ============  ========

Setup and hold are the flow's own timing of the final stage in ps, the
means are ``make check-ports`` at SS against S8's 273.3 and 288.4 ps (bound
10 ps), and the last column counts the port registers beyond 5% of the
period from their mean.

U1, the new netlist through release 1.4's flow, left the synchronizer 60 um
from the stream ports on a late leaf. Sign-off's clock check failed on it:

::

  FAIL  clocks       9 of 10 items passed, 750 s
          fail port_skew/func/SS/clk_core: 0.053868 ns (at most 0.04715), u_sync.stage2_n$_DFF_P_/CLK at 0.3514, mean 0.2975; 1 of 162 port registers over

Global placement now moves the synchronizer's cells to the middle of the
ready and valid registers, so the tree clocks it with the other port
registers; no port register lies beyond the limit since. In grade 2's first
run (U2) the placement's repair put an inverter pair on ``rst_core_n``'s
wire, and the scan stitch, which looked for the first stage through buffers
only, stopped. It now follows inverters too. The crossing check passed on
U1 and U2 (3 of 3 items each).

The port means moved by 10 to 20 ps to either side from one netlist to the
next: U1's capture registers were 15.4 ps late, and U2's 145 registers 18.6
ps early, while the tree stage (grade 2 only) could only move leaves
earlier. The stage now runs in both grades and may also put a buffer of the
leaf's own kind ahead of a leaf of port registers. Its estimate on
placement parasitics differs from the routed figure by 3 to 8 ps from one
layout to the next, so grade 1 took offsets of its own (U3, then the mean of
U3 and U5). On U5 the two means lay 17 ps further apart than on S8, because
the output registers behind the egress gates are early, and the step had
delayed a leaf of capture registers, which moves both means, and then
refused the egress leaves at an unchanged larger deviation. With the tie
broken by the sum of both deviations and the output registers' leaves tried
first, S13 delays the four egress gate leaves:

::

  start: capture +2.1 ps, all -11.8 ps from the references (routed scale)
  delayed clkbuf_0_u_egress__0202_ (16 port registers of 16 sinks, 286.2 ps) by port_clock_buffer12555: capture +2.1 ps, all -10.0 ps
  ...
  end: capture +2.1 ps, all -4.7 ps from the references (routed scale), 80 and 145 registers

Grade 2's step moved five capture leaves up and delayed none. The rerun with
the final flow rebuilt U4's final DEF (``f15ba2b0...``) byte for byte, so
U4 is S14.

scan_en
=======

``make scan-en-timing`` times the routed layout in mode ``shift`` with
``scan_en`` free of its case analysis and 1.0 ns of input delay:

======  ==========  =========================  ================  ===========
Layout  Endpoints   Latest arrival after pin   Setup slack, SS   Hold, FF
======  ==========  =========================  ================  ===========
U1      22,101      1,550.1 ps                 +2,617.4 ps       +110.0 ps
S14     22,101      1,510.1 ps                 +2,648.3 ps       +82.1 ps
S13     22,101      1,788.5 ps                 +2,374.5 ps       +61.9 ps
======  ==========  =========================  ================  ===========

The endpoints are the scan enables of 20,974 flops, the test enables of
1,107 clock gates, and the enables of the ten macro gates and the macros'
``ce_in`` pins. With ``scan_en`` at 4.2 ns the check fails at 16,883
endpoints (``make scan-en-timing-cases``).

Sign-off
========

S13's whole run (``make signoff SIGNOFF_FLAGS=--record`` in the working
tree at d2e4fef, its own checks with the list and spare case of 25b7d38)
ended SIGNOFF OPEN with 28 checks passed and the mutant
check open (23 of 30, under its ``tool:`` row):

::

  PASS  slack        33 of 33 items passed, 802 s
  PASS  clocks       10 of 10 items passed, 2314 s
  PASS  power        3 of 3 items passed, 2811 s
  PASS  gatesim      22 of 22 items passed, 3298 s
  OPEN  mutants      1 of 2 items passed, 3468 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF OPEN mce (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

================================  =================  =================
Figure                            S10 (release 1.4)  S13
================================  =================  =================
Setup at SS, TT, FF               +27.2, +167.3,     +22.1, +203.5,
                                  +238.4 ps          +259.8 ps
Hold at SS, TT, FF                +29.2, +17.8,      +19.3, +8.1,
                                  +9.5 ps            +0.9 ps
Port registers, sign-off count    161, mean          162, mean 281.5 ps,
                                  289.3 ps           within 20.8 ps
``power_mw``                      38.94 mW           38.83 mW
``power_mw - macro_power_mw``     18.52 mW           18.41 mW
Static IR drop                    0.56%              0.50%
================================  =================  =================

S14's whole run (``make GRADE=2 signoff SIGNOFF_FLAGS=--record`` in the
same tree, with the own checks' list of 25b7d38) ended the same way:

::

  PASS  slack        33 of 33 items passed, 1010 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF OPEN mce_sg2 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

================================  =================  =================
Figure                            S12 (release 1.4)  S14
================================  =================  =================
Setup at SS, TT, FF               +32.2, +156.9,     +31.5, +167.2,
                                  +211.0 ps          +210.3 ps
Hold at SS, TT, FF                +24.7, +14.8,      +24.5, +14.7,
                                  +6.7 ps            +7.6 ps
Port registers, sign-off count    160, mean          161, mean 291.5 ps,
                                  293.9 ps           within 28.3 ps
``power_mw``                      41.71 mW           41.01 mW
``power_mw - macro_power_mw``     20.69 mW           19.99 mW
Static IR drop                    0.58%              0.59%
================================  =================  =================

Every locked limit holds in both grades, but S13 keeps less than release 1.4's margins of
+25 ps of setup at SS and +5 ps of hold at FF. The worst setup path runs
from ``u_pyramid.ring_free_word[3]`` into the enable of the reconstruction's
unit clock gate, +22.1 ps in sign-off against +27.0 ps in the flow's own
final timing; the worst hold path runs from ``scan_in[3]`` to its chain's
first flop in mode ``func`` at FF, +0.9 ps against the flow's +9.4 ps. The
project's timing of the routed layout on sign-off's own parasitics puts two
endpoints under 25 ps of setup at SS and eleven port paths under 5 ps of
hold at FF (chain heads from ``scan_in``, ``m_axis_tready`` into the egress,
``s_axis_tdata[0]`` to ``[2]``); its hold figures run about 5 ps under
sign-off's, so the count is an upper bound. These are open rows of
``signoff/pending``, to be closed by a scripted ECO on the routed layout.

Trial U6 took S13's tree stage through the route stage again with the
repair on extracted wires aiming at 31 ps of setup (27 in the flow) and a
hold margin of 13 ps (9), in a folder of its own and with copies of the
stage scripts outside the repository. The flow's own final timing read
+31.9 ps and +11.8 ps; sign-off's slack and power checks on it (``--only
slack,power``) read:

=============================  ==========  ==========
Figure                         S13         U6
=============================  ==========  ==========
Setup at SS                    +22.1 ps    +36.9 ps
Hold at FF                     +0.9 ps     +1.5 ps
``power_mw``                   38.83 mW    38.85 mW
``power_mw - macro_power_mw``  18.41 mW    18.43 mW
SLVT share                     7.4%        8.4%
=============================  ==========  ==========

The setup aim closes the setup margin, but the hold margin does not move:
U6's worst hold path, from ``scan_in[2]`` to its chain's first flop, reads
+11.8 ps or more in the flow and +1.5 ps in sign-off. The paths that miss
start at input ports, whose delay the constraints count from the clock
arrival at a reference register near the mean. A likely cause, not yet
shown, is that the flow times all corners in one session, where that
reference's latency at FF can take slow-corner delays, so that the flow's
hold of port paths at FF reads some 10 ps long. Timing and repairing the
port paths' hold at FF in a session with the fast corner alone was not
tried in this release. U6 is not a
layout of record.

The port delays' reference register
===================================

The constraints count every port delay from the clock arrival at the
registers' mean (``at_mean_arrival`` of the sign-off command's SDC helper).
In the layout tool that is a ``-reference_pin``: the register whose arrival
lies nearest the mean at every corner, chosen when the constraints are
read. The route and finish stages read the constraints right after the
database, before the session had any wires, so the register they chose was
nearest the mean of unwired clock nets. On S13's routed wires that register
arrives about 9 ps after the mean at FF, so each path from an input port
read about 9 ps more hold than it has, and the repair after routing, which
holds 9 ps of hold margin, left these paths alone.

S13's final DEF and the flow's own extraction of it, timed in mode ``func``
at FF (slack in ps; the scripts were run by hand outside the repository):

=====================================================  ==========  ==========  ==========
Session                                                Ready path  Scan path   Worst hold
=====================================================  ==========  ==========  ==========
Layout tool, SS and FF, constraints read before wires  +12.2       over +9.4   +9.4
Layout tool, SS and FF, constraints read after wires   +0.7        +0.8        +0.7
Layout tool, FF alone, constraints read after wires    +2.2        +2.2        +2.2
OpenSTA, SS and FF, mean at each corner                +1.1        +1.3        +1.1
OpenSTA, FF alone, mean at each corner                 +1.1        +1.2        +1.1
Sign-off's slack check (S13 sign-off)                  --          +0.9        +0.9
=====================================================  ==========  ==========  ==========

The ready path runs from ``m_axis_tready`` to ``u_egress.last_beat_sent``,
the scan path from ``scan_in[3]`` to its chain head
``u_pyramid.u_level0.a0_tap[37]``. The first row is the flow's own final timing (+9.4 ps, on an internal
path; the port paths lay above it). Timing all corners in one session is
not the cause: OpenSTA gives the same slack with one corner or both, and
the layout tool with both corners is within 0.4 ps of sign-off once the
reference is chosen on the wires. The guess in the trial U6 paragraph above
was therefore wrong.

The route stage (``flow/route.tcl``) now reads the constraints again after
the global routes' parasitics are estimated, and again on an extraction of
the detailed routes ahead of the repair on extracted wires; the finish
stage reads them again after its extraction, so that its figures are those
of the routed mean. The repair after routing aims at 31 ps of setup (27
before), since S13's worst setup path, into the reconstruction's unit
clock gate enable, read 4.9 ps less in sign-off than in the flow, and U6
reached +36.9 ps at that aim.

Both grades were taken from their tree stage through the new route and
finish stages:

======  =====  ===============================================  ========  =======  ===========  ==========
Layout  Grade  Route stage                                      Setup SS  Hold FF  Limit pins   Final DEF
======  =====  ===============================================  ========  =======  ===========  ==========
U7      2      constraints read on the wires, three rounds      +31.0     +9.3     17           c5b916f1
S15     1      the same, then with the limit rounds (4a48770)   +31.5     +9.2     0            f104452c
S16     2      the same with the limit rounds                   +31.0     +9.3     0            6484f36a
======  =====  ===============================================  ========  =======  ===========  ==========

Setup and hold are the flow's final timing in ps, and limit pins the pins
past their slew or load limit after the repair. In U7 the repair on
extracted wires fixed hold (+2.8 ps after routing) and setup, but left 17
pins in the L0/L3 channel past their slew limit (the worst, an ``INVx1``
driving six loads, at 350.9 ps against 320 ps), and its third round was
undone because most of its cells did not route. With the repair's extra
rounds for limits, rounds 5 and 6 brought them to 0 (S16). Grade 1 met its
aims in round 2 with and without those rounds and gave the same final DEF
both times, which is S15.

Grade 1's Vt recovery kept less than before: its pass at a threshold of
75 ps took 1,652 cells one Vt up and left the worst path 0.56 ps under the
31 ps aim, on a blend adder whose cells were not among the moved ones (a
load change on its nets), so the pass was given back whole, as were all
later passes. S15 ends with 1,909 cells moved and 10.3% SLVT, against
S13's 8,687 and 7.4%. Grade 2 moved 10,253 cells (8.6% SLVT, S14 11.6%).

Before this change, the flow at 8a50366 rebuilt S13's final DEF
(``6370f4af...``) byte for byte when built again for this record, but gave grade 2 a final
DEF ``8f31bbe5...`` where S14's is ``f15ba2b0...``; its routed timing was
U4's (+27.8 ps, +9.1 ps after the first round). The difference was not
traced; S14 is no longer the layout of release 1.5.

S16 was built again from an empty build folder: ``make GRADE=2 finish`` in
a new worktree of a6ac7d7, whose flow files are those of c491c58, at the
flow's pinned thread counts. The netlist (``7beb0cc3...``), the DEFs of
floorplan, power grid, global placement, placement and clock tree, and the
final DEF (``6484f36a...``) equal those of S16's build byte for byte; the
run took about 25 minutes. S15 was built again the same way (``make
finish`` in a new worktree of 3abbbf3, beside S15's whole run below): its
netlist (``7e4a5cf6...``), the stage DEFs and the final DEF
(``f104452c...``) equal S15's byte for byte, in about 18 minutes.

S15's whole run (``make signoff SIGNOFF_FLAGS=--record`` in the working
tree at c491c58, with its own checks) ended SIGNOFF OPEN with 28 checks
passed and the mutant check open (23 of 30, under its ``tool:`` row). It
ran beside CI and a partial power run, and took 138 minutes:

::

  PASS  slack        33 of 33 items passed, 2143 s
  PASS  clocks       10 of 10 items passed, 5347 s
  PASS  power        3 of 3 items passed, 7722 s
  PASS  gatesim      22 of 22 items passed, 7833 s
  OPEN  mutants      1 of 2 items passed, 7896 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF OPEN mce (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

================================  =================  =================
Figure                            S13                S15
================================  =================  =================
Setup at SS, TT, FF               +22.1, +203.5,     +34.5, +213.8,
                                  +259.8 ps          +262.9 ps
Hold at SS, TT, FF                +19.3, +8.1,       +30.6, +19.9,
                                  +0.9 ps            +7.5 ps
Port registers, sign-off count    162, mean          162, mean 282.0 ps,
                                  281.5 ps           within 20.9 ps
``power_mw``                      38.83 mW           38.87 mW
``power_mw - macro_power_mw``     18.41 mW           18.45 mW
Static IR drop                    0.50%              0.50%
================================  =================  =================

S15's worst hold path at FF is still a port path, from ``s_axis_tdata[2]``
to ``u_ingress.edge_data[2]`` (+7.5 ps), then ``scan_in[0]`` to its chain
head (+7.7 ps), where the flow's final timing read +9.2 ps; its worst setup
path at SS runs from ``u_banks.u_blend1.gain[0]`` into the blend's
products (+34.5 ps, the flow +31.5 ps). Its own checks (``make signoff-scripts``) passed:
eight chains of 2,621 to 2,622 flops with the shift simulation,
``scan_en`` reaching its last enable 1.81 ns after the pin (setup
+2,351.5 ps at SS, hold +60.7 ps at FF), capture mean 272.9 ps and all
145 at 284.2 ps (-0.4 and -4.2 ps from S8's), slots 6,769 of 6,769, SLVT
10.3%, 156 buffers on scan inputs (limit 222), and the spare check 20 of 20 with 858 spares, none in use; every damaged case failed as it should.

S16's whole run (``signoff run signoff/mce_sg2.toml --record``, as ``make
GRADE=2 signoff SIGNOFF_FLAGS=--record`` runs it, in the working tree at
c491c58, with ``make GRADE=2 signoff-scripts`` for its own checks) ended
SIGNOFF OPEN with 28 checks passed:

::

  PASS  slack        33 of 33 items passed, 4645 s
  PASS  clocks       10 of 10 items passed, 6259 s
  PASS  power        3 of 3 items passed, 6803 s
  PASS  gatesim      22 of 22 items passed, 8145 s
  OPEN  mutants      1 of 2 items passed, 8218 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF OPEN mce_sg2 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

================================  =================  =================
Figure                            S14                S16
================================  =================  =================
Setup at SS, TT, FF               +31.5, +167.2,     +31.3, +140.8,
                                  +210.3 ps          +195.1 ps
Hold at SS, TT, FF                +24.5, +14.7,      +21.8, +13.4,
                                  +7.6 ps            +8.3 ps
Port registers, sign-off count    161, mean          161, mean 290.8 ps,
                                  291.5 ps           within 28.2 ps
``power_mw``                      41.01 mW           40.95 mW
``power_mw - macro_power_mw``     19.99 mW           19.93 mW
Static IR drop                    0.59%              0.59%
================================  =================  =================

Its own checks passed: eight chains of 2,621 to 2,622 flops with the shift
simulation, ``scan_en`` reaching its last enable 1.52 ns after the pin
(setup +2,651.3 ps at SS, hold +82.3 ps at FF), capture mean 279.6 ps and
all 145 at 288.6 ps (+6.3 and +0.2 ps from S8's), slots 6,606 of 6,606 and
560 of 560 lane registers, SLVT 8.6%, 159 buffers on scan inputs (limit
671), and the spare check 20 of 20 with 884 spares, none in use; every
damaged case failed as it should.


S15's second whole run
======================

``make signoff SIGNOFF_FLAGS=--record`` ran again on S15 in the working
tree at 3abbbf3, the first whole run with the random-start extra bench of
both sign-off configurations (``runs/mutants.rst``, section Random power-up
starts). A first start at a6ac7d7 was stopped after its lock check failed
on a changed ``tb/README.rst``, a locked file, which 3abbbf3 puts back. The
run ended SIGNOFF OPEN with 28 checks passed and took 148 minutes for the
sign-off command, beside S15's rebuild and CI for part of it:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  coverage     3 of 3 items passed, 317 s
  PASS  slack        33 of 33 items passed, 1764 s
  PASS  power        3 of 3 items passed, 6140 s
  PASS  gatesim      22 of 22 items passed, 8807 s
  OPEN  mutants      1 of 2 items passed, 8852 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  SIGNOFF OPEN mce (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

Every figure that ``runs/signoff.csv`` records came out as in the first
run, and the file did not change: setup +34.5, +213.8 and +262.9 ps at
SS, TT and FF, hold +30.6, +19.9 and +7.5 ps, 38.87 mW of which 18.45 mW
outside the macros, 0.50% of static drop, port registers within 20.9 ps of
their mean. The mutant check caught 24 of 30 (draw 19 now caught) and 20 of
20 in control logic, and coverage with the extra bench was 99.7% of lines
and 99.1% of branches. The own checks gave the first run's figures again:
38 of 38 chain checks and the shift simulation, three reset checks,
``scan_en`` reaching its last enable 1.81 ns after the pin (setup
+2,351.5 ps at SS, hold +60.7 ps at FF), SLVT 10.3% of 80,343 cells,
1,003 of 1,003 floorplan items, the slot check, capture mean 272.9 ps and
all 145 at 284.2 ps (-0.4 and -4.2 ps from S8's), the spare check 20 of 20
with 858 spares, none in use, and 156 buffers on scan inputs (limit 222);
every damaged case failed as it should, and no step of ``make
signoff-scripts`` failed.
