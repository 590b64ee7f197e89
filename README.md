# mirano-mce

mirano-mce is the multiscale contrast enhancement engine of an infrared
surveillance and driver-vision processor: one flat ASAP7 block (top module
`mce_top`) of ten SRAM macros and about 72,000 standard cells, timed on one
clock, `clk_core`. Each frame of 14-bit pixels arrives twice on a 64-bit
AXI4-Stream. Pass one builds 8x8 tile histograms of a three-level Laplacian
pyramid, a sweep turns them into clipped, equalized mappings, and pass two
maps every band through the bilinear blend of the neighbouring tile
mappings and rebuilds the frame, which leaves on a second stream.

The block comes in two speed grades of the same RTL, outline, pins and
ports (specification, section Speed grades):

| Grade | Period of `clk_core` | Load | Sign-off level | Release | Layout |
| --- | --- | --- | --- | --- | --- |
| 1 | 943 ps (1.06 GHz) | four 1024x768 sensors at 60 frames/s, 0.536 | `mce` (`signoff/mce.toml`) | 1.5 (build commit c491c58) | S15 |
| 2 | 870 ps (1.149 GHz) | four 1024x768 sensors at 120 frames/s, 0.989 | `mce_sg2` (`signoff/mce_sg2.toml`) | 1.5 (build commit c491c58) | S16 |

![Floorplan of layout S7, which S8 shares: units, slice channels and lane slices, spare clusters, macros and pin sides, drawn from its final DEF by make floorplan-picture; S15 and S16 keep its outline, pins and macro row](runs/floorplan.png)

The block is **not signed off** in either grade. Release 1.5 (build commit
c491c58, record `runs/reset_ports.rst`) is release 1.4 with the stream
ports held low from the first clock of reset, laid out again in both
grades. Grade 1's layout S15 ends its whole sign-off run SIGNOFF OPEN with 28 checks passed, and
grade 2's layout S16 likewise ends SIGNOFF OPEN with 28 passed. In each grade the one open check of the
sign-off command is the mutant check (24 of 30 caught where 26 are needed),
under a `tool:` row of `signoff/pending`, and the line-word slices stay
open as a project row. Both grades keep release 1.4's timing margins of
+25 ps of setup at SS and +5 ps of hold at FF, which the sign-off command's
limits (at least 0) do not set. Releases 1.0 to 1.4 are built at commit
e29bd67, the last with their RTL, and their stream ports move a beat in
the first cycle of reset.

## Release 1.5, stream ports in reset

`make` and `make GRADE=2` build release 1.5 (`LOW_POWER=1`, the default):
release 1.4's function, with `s_axis_tready` and `m_axis_tvalid` each
leaving its register through one gate with `rst`, so that neither stream
moves a beat from the first clock at which `rst` is asserted (interface
document, section Reset). The flow places the synchronizer beside the two
handshake registers, since its second stage now drives both ports, and the
tree stage of both grades holds the two port-register means near release
1.2's by moving leaves up or delaying them by a buffer. The route and
finish stages read the constraints again once their session has wires, so
that the port delays count from the routed mean clock arrival and the
repair after routing sees the hold of the input ports' paths as sign-off
does; that repair aims at 31 ps of setup at SS and takes further rounds
for slew limits. `make scan-en-timing` times the switching of `scan_en` in
mode `shift`, which neither sign-off mode times, and `make
reset-random-start` runs the reset run from 32 random power-up states,
from which mutant draw 19 is caught. Both sign-off configurations run the
reset run from twelve of those states as an extra bench, so that the
mutant check catches draw 19 too.

"S15 sign-off" is S15's whole run of the sign-off command in the working
tree at 3abbbf3 (`make signoff SIGNOFF_FLAGS=--record`, with its own
checks), the first with the random-start extra bench; its figures equal
those of S15's first whole run at c491c58 but for the mutant check (24 of
30, before 23) and coverage with the extra bench. "S16 sign-off" is S16's
whole run in the working tree at c491c58 (its sign-off run with
`--record` and `make GRADE=2 signoff-scripts`, the two steps of `make
GRADE=2 signoff`), before the extra bench; run M4 (design, bench,
coverage and mutants at 1d6a8d2) gives grade 2's mutant figure with it.
CI (`make ci`, 22 steps) passed 22 of 22 on a clean clone of a6ac7d7 with
an empty `HOME`, in 40 minutes beside a sign-off run; the later commits
put `tb/README.rst` back to its locked text and change records and
documents only.

| Target | S10 / S12 (release 1.4) | S15 (grade 1) | S16 (grade 2) | Bar | Run | State |
| --- | --- | --- | --- | --- | --- | --- |
| Stream ports low from the first clock with `rst` asserted (locked testbench, runs reset and clamp_reset) | fail (release 1.4's RTL) | 11 of 11 runs on RTL, 22 of 22 on the netlists | 11 of 11 on RTL, 22 of 22 on the netlists | all | sign-off | met |
| Four-state reset check, three resets, ports from the first clock of `rst` | not checked from that clock | passes; fails release 1.4's RTL | passes | | `make reset-xcheck` | met |
| `scan_en` switching in mode `shift`, 1.0 ns input delay | not timed | setup +2,351.5 ps at SS, hold +60.7 ps at FF, last enable 1.81 ns after the pin | setup +2,651.3 ps, hold +82.3 ps, 1.52 ns | setup and hold met | `make scan-en-timing` | met |
| Setup at SS, TT, FF (`func`) | +27.2, +167.3, +238.4 / +32.2, +156.9, +211.0 ps | +34.5, +213.8, +262.9 ps | +31.3, +140.8, +195.1 ps | at least 0 (limit); +25 ps at SS, as release 1.4 | sign-off | met |
| Hold at SS, TT, FF | +29.2, +17.8, +9.5 / +24.7, +14.8, +6.7 ps | +30.6, +19.9, +7.5 ps | +21.8, +13.4, +8.3 ps | at least 0 (limit); +5 ps at FF, as release 1.4 | sign-off | met |
| Port registers within 5% of the period of their mean (sign-off count) | 161 / 160 | 162 within 20.9 ps at SS, mean 282.0 ps | 161 within 28.2 ps at SS, mean 290.8 ps | 47.2 / 43.5 ps | sign-off | met |
| Port registers' mean at SS, 80 capture registers, from S8's 273.3 ps | +9.6 / +4.9 ps | -0.4 ps (272.9) | +6.3 ps (279.6) | 10 ps | `make check-ports` | met |
| Same, all 145 at the stream ports, from S8's 288.4 ps | -4.5 / -6.4 ps | -4.2 ps (284.2) | +0.2 ps (288.6) | 10 ps | `make check-ports` | met |
| `power_mw` on the workload at TT | 38.94 / 41.71 mW | 38.87 mW | 40.95 mW | 47.29 / 50.99 mW | sign-off | met |
| `power_mw - macro_power_mw` | 18.52 / 20.69 mW | 18.45 mW | 19.93 mW | 18.60 / 20.84 mW | sign-off | met |
| Power in mode `shift` at TT (estimate) | 24.8 / 25.6 mW | 25.1 mW | 25.5 mW | | `make shift-power` | |
| Static IR drop | 0.56% / 0.58% | 0.50% | 0.59% | 2% | sign-off | met |
| Chains and shift | 38 of 38 | 8 chains of 2,621 to 2,622, shift passes | 8 chains of 2,621 to 2,622, shift passes | within 5% | own checks | met |
| Hold buffers on scan inputs | 170 / 190 | 156 | 159 | 222 / 671 | `make check-scan-hold` | met |
| SLVT share | 7.6% / 9.8% | 10.3% of 80,343 | 8.6% of 81,468 | 28% | `make slvt-share` | met |
| Sliced registers on the slot map | 6,521 / 6,655 | 6,769 of 6,769 | 6,606 of 6,606 and 560 of 560 lane registers | 95% | `make check-slots` | met |
| Spare pool | 832 / 858, 0 in use | 858, 0 in use, 20 of 20 | 884, 0 in use, 20 of 20 | its rule | `make check-spares` | met |
| Mutants | 23 of 30 | 24 of 30 (also run M3) | 24 of 30 (run M4; S16 sign-off 23) | 26 of 30 | S15 sign-off, runs M3 and M4 | open (`tool:` row) |
| Sign-off verdict | OPEN, 28 passed | OPEN, 28 passed | OPEN, 28 passed | PASS | sign-off | not signed off |

![Routed layout S15 (grade 1), drawn from its final DEF by make routed-picture](runs/routed_s15.png)

### Open in release 1.5

* Mutants, in both grades (rows `mce:mutants` and `mce_sg2:mutants`): 24
  of 30 caught, the same draw as before, in runs M3 and M4 (`signoff run
  ... --only design,bench,coverage,mutants` at 1d6a8d2, the sign-off
  configurations with the random-start extra bench; `runs/mutants.rst`),
  and 24 in S15's whole run at 3abbbf3. S16's whole run, made before that
  bench, caught 23. The
  row's reason starts with `tool:` (the check's 20 s proof limit, again
  in M3 and M4). The other five survivors reach no port under the stream
  rules, so the count would be 25 of 30 even with draw 18 replaced by a
  proof and its replacement caught. The extra bench counts for the
  coverage and mutant checks but not at a release, where the testbench's
  own runs give 23 of 30.
* Line-word slices (row `line_word_slices`), as in release 1.4.
* Grade 1's Vt recovery after routing gives back every pass from the
  75 ps threshold on: a pass leaves the worst path 0.56 ps under the
  31 ps aim through load changes on a blend adder whose own cells did not
  move, and the give-back only returns moved cells on failing paths. S15
  ends with 10.3% SLVT in the flow's count, against S13's 7.4%, and its
  power outside the macros is 18.45 mW, 0.15 mW under the 18.60 mW goal.
* Releases 1.0 to 1.4 and release 1.5's first layouts S13 and S14 are not
  rebuilt by this tree. Built again at 8a50366, the flow gave S13's final
  DEF byte for byte but grade 2 a final DEF other than S14's, with the same
  routed timing; the cause was not traced (`runs/reset_ports.rst`). S15
  and S16 themselves are rebuilt: `make finish` in a new worktree of
  3abbbf3 and `make GRADE=2 finish` in one of a6ac7d7 (whose flow files
  are c491c58's), each with an empty build folder, gave the netlist, the
  DEFs of the stages and the final DEF (`f104452c...`, `6484f36a...`)
  byte for byte, in about 18 and 25 minutes.

## Release 1.4, power recovery

At commit e29bd67, `make` and `make GRADE=2` build release 1.4
(`LOW_POWER=1`, the default) from `designs/mce_low_power.json` and `designs/mce_sg2_low_power.json`,
release 1.2's RTL and bench with `MCE_CLAMP_FLAG` and
`MCE_MACRO_CLOCK_GATE`:

* each SRAM macro is clocked through a gate of its own, only in the cycles
  of its accesses, with the access held low while `scan_en` is high and the
  gate's test enable tied low, so that no shift clocks or writes a macro;
* each level's blend pipeline has a data gate below the level gate, on
  while a request is in it;
* the flow places each macro gate beside the macro's clock pin on the
  register tree, orders the scan chains again along the tree, and moves
  cells one Vt up where their paths keep slack above the repair's aim;
* grade 2's tree stage moves four leaf buffers of the registers that capture
  from the stream inputs one level up, so that both port-register means stay
  within 10 ps of release 1.2's (`flow/port_trim.tcl`).

At e29bd67, without the define, the RTL and flow build releases 1.0 to 1.3 byte for byte.
The figures below name their runs: "S10 sign-off" is S10's whole run of the
sign-off command from a clean clone of be05259 beside the lock folder
(`make signoff SIGNOFF_FLAGS=--record`), "S10 release run" the run with the
release bars on the same layout from a clean clone of e71535b, and "S12
sign-off" S12's whole run from a clean clone of e29bd67 (`make GRADE=2
signoff SIGNOFF_FLAGS=--record`). The own checks ran in those clones. S8 and
S9 are releases 1.2 and 1.3, from their records. Records:
`runs/release_1_4.rst`, `runs/power_recovery.rst`, `runs/runs.rst`. CI
(`make ci`, 20 steps over both grades) passed 20 of 20 on a clean clone of
e29bd67 with an empty `HOME`, in 36 minutes beside the release run (release
1.3's took 38). Clean clones of e71535b and e29bd67 rebuilt S6, S7, S8, S9,
S10 and S12 and the netlists of releases 1.1, 1.3 and 1.4 byte for byte.

### Speed grade 1: layout S10, 943 ps

| Target | S8 (release 1.2) | S10 (release 1.4) | Bar | Run | State |
| --- | --- | --- | --- | --- | --- |
| `power_mw` on the workload at TT | 59.12 mW | 38.94 mW (-34%) | at most 80%: 47.29 mW | S10 sign-off, release run | met |
| `power_mw - macro_power_mw` | 20.68 mW | 18.52 mW | at most 90%: 18.60 mW | S10 sign-off, release run | met, by 0.08 mW |
| Macro power | 38.44 mW | 20.42 mW | | S10 sign-off | |
| Clock network (`clock_power_mw`) | 9.56 mW | 8.87 mW | | S10 sign-off | |
| Power in mode `shift` at TT, 5 ns (estimate) | not measured | 24.8 mW | | `make shift-power` | |
| Setup at SS, TT, FF (`func`) | +38.7, +227.8, +275.4 ps | +27.2, +167.3, +238.4 ps | at least +25 ps at SS | S10 sign-off, release run | met |
| Hold at SS, TT, FF | +28.0, +16.8, +8.1 ps | +29.2, +17.8, +9.5 ps | at least +5 ps at FF | S10 sign-off, release run | met |
| Shift setup at SS | +843.5 ps | +851.3 ps | met | S10 sign-off | met |
| Hold buffers on scan inputs | 979 (890 named as hold repair's) | 170 | a quarter: 222 | `make check-scan-hold` | met |
| Port registers' mean at SS, the 80 that capture from the stream inputs | 273.3 ps | 282.9 ps (+9.6) | within 10 ps of S8 | `make check-ports` | met |
| Same, all 145 at the stream ports | 288.4 ps | 283.9 ps (-4.5) | within 10 ps of S8 | `make check-ports` | met |
| Same, the sign-off command's 161 | 288.6 ps | 289.3 ps (+0.7) | within 10 ps of S8 | S10 sign-off | met |
| Static IR drop | 0.70% | 0.56% | 2% | S10 sign-off | met |
| Outline, pins and pin order of S8 | | 0 changes | frozen check | S10 sign-off, release run | met |
| Bench, 11 runs, RTL and both netlists | 11 of 11, gatesim 22 of 22 | 11 of 11, gatesim 22 of 22 | all | S10 sign-off, release run | met |
| Chains and shift | 8 chains, shift passes | 8 chains of 2,621 to 2,622 flops, 38 of 38; shift passes with no macro clock edge | within 5% | own checks | met |
| SLVT share | 10.7% | 7.6% of 80,153 | at most 28% | `make slvt-share` | met |
| Sliced registers on the slot map | 6,890 of 6,890 | 6,521 of 6,521 | 95% | `make check-slots` | met |
| Line words in slices | 2,746 | 2,377 | | flow | open (row `line_word_slices`) |
| Spare pool | 780, 14 in use | 832, 0 in use; 20 of 20 | its rule | `make check-spares` | met |
| Mutants | 23 of 30 | 23 of 30, the same draw | 26 of 30 | S10 sign-off, release run | open (`tool:` row) |
| Sign-off verdict | OPEN, 28 passed | OPEN, 28 passed (record run); FAIL, 29 passed, on the mutant check alone (release run) | PASS | S10 sign-off, release run | not signed off |

### Speed grade 2: layout S12, 870 ps

| Target | S9 (release 1.3) | S12 (release 1.4) | Bar | Run | State |
| --- | --- | --- | --- | --- | --- |
| `power_mw` on the workload at TT | 63.74 mW | 41.71 mW (-35%) | at most 80%: 50.99 mW | S12 sign-off | met |
| `power_mw - macro_power_mw` | 23.16 mW | 20.69 mW | at most 90%: 20.84 mW | S12 sign-off | met, by 0.15 mW |
| Macro power | 40.58 mW | 21.02 mW | | S12 sign-off | |
| Clock network (`clock_power_mw`) | 11.11 mW | 10.15 mW | | S12 sign-off | |
| Power in mode `shift` at TT, 5 ns (estimate) | not measured | 25.6 mW | | `make GRADE=2 shift-power` | |
| Setup at SS, TT, FF (`func`, 870 ps) | +32.6, +139.2, +192.1 ps | +32.2, +156.9, +211.0 ps | at least +25 ps at SS | S12 sign-off | met |
| Hold at SS, TT, FF | +27.3, +17.0, +8.9 ps | +24.7, +14.8, +6.7 ps | at least +5 ps at FF | S12 sign-off | met |
| Shift setup at SS | +767.0 ps | +757.6 ps | met | S12 sign-off | met |
| Hold buffers on scan inputs | 2,786 (2,686 named as hold repair's) | 190 | a quarter: 671 | `make GRADE=2 check-scan-hold` | met |
| Port registers' mean at SS, the 80 that capture from the stream inputs | 270.5 ps | 278.2 ps (+4.9 from S8) | within 10 ps of S8's 273.3 | `make GRADE=2 check-ports` | met |
| Same, all 145 at the stream ports | 276.8 ps | 282.0 ps (-6.4) | within 10 ps of S8's 288.4 | `make GRADE=2 check-ports` | met |
| Same, the sign-off command's 160 | 279.4 ps | 293.9 ps (+5.3) | within 10 ps of S8's 288.6 | S12 sign-off | met |
| Static IR drop | 0.72% | 0.58% | 2% | S12 sign-off | met |
| Outline, pins and pin order of S8 | 0 changes | 0 changes | frozen check | S12 sign-off | met |
| Bench, 11 runs, RTL and both netlists | 11 of 11, gatesim 22 of 22 | 11 of 11, gatesim 22 of 22 | all | S12 sign-off | met |
| Chains and shift | 8 chains, shift passes | 8 chains, 38 of 38; shift passes with no macro clock edge, read or write | within 5% | own checks | met |
| SLVT share | 10.6% | 9.8% of 81,418 | at most 28% | `make GRADE=2 slvt-share` | met |
| Sliced registers on grade 2's slot map | 6,642 of 6,642 | 6,655 of 6,655, and 560 of 560 lane registers | 95% | `make GRADE=2 check-slots` | met |
| Line words in slices | 2,498 | 2,511 | | flow | open (row `line_word_slices`) |
| Spare pool | 858, 0 in use | 858, 0 in use; 20 of 20 | its rule | `make GRADE=2 check-spares` | met |
| Mutants | 23 of 30 | 23 of 30, the same draw | 26 of 30 | S12 sign-off | open (`tool:` row) |
| Sign-off verdict | OPEN, 28 passed | OPEN, 28 passed (record run); FAIL, 29 passed, on the mutant check alone (release run, clean clone at 3b7acbe) | PASS | S12 sign-off, release run | not signed off |

### Open in release 1.4

* Mutants, in both grades (rows `mce:mutants` and `mce_sg2:mutants`):
  23 of 30 caught, the same draw as releases 1.2 and 1.3. The row's reason
  starts with `tool:`: the check gives each survivor's proof 20 s of CPU,
  and the proof's latch correspondence alone needs 27 to 31 s on this
  design. Tried again this release with the command's version 1.6d: the same
  limit (`runs/mutants.rst`, run M3).
* Line-word slices (row `line_word_slices`): the netlists with the macro
  clock gates feed 375 (grade 1) and 241 (grade 2) line-word registers
  through more than the three cells that the slicing traces, so S10 slices
  2,377 line words and S12 2,511, against S8's 2,746; traced five cells
  back, grade 1 missed the power goal outside the macros (run D1, 19.16 mW)
  and grade 2 stopped at 57 router violations (D2).

Weak points, from the records: the power goal outside the macros is met by
0.08 mW in grade 1 and 0.15 mW in grade 2; grade 1's capture
registers are 9.6 ps from S8's mean where 10 ps is allowed, and grade 1's
tree has no step that holds them; grade 2's step reads the means on
placement parasitics with an offset measured on two layouts; the power in
mode `shift` is a vectorless estimate; the macros' views are typical only,
so the saving at the macros rests on views whose clock energy does not
depend on `ce_in`.

## Targets and results of releases 1.3 and 1.2

The tables below are those of releases 1.3 and 1.2 as they were released;
release 1.4's are in section Release 1.4 above.

### Speed grade 2: release 1.3, layout S9, 870 ps

S9 is the netlist of release 1.2's RTL synthesized at 870 ps and taken
through release 1.2's flow unchanged (`make GRADE=2`). "S9 sign-off" is the
whole run of the sign-off command on it, level `mce_sg2`, from a clean clone
of commit 800f3db beside the lock folder (`make GRADE=2 signoff
SIGNOFF_FLAGS=--record`), and "release run" the run with the release bars
on the same database at the release commit (`runs/release_1_3.rst`).
K0 is the sign-off command's timing group on S8 at 870 ps before any change
(`runs/speed_grade.rst`).
The figures below come from those runs: the run of record at 800f3db,
whose layout and netlist the release commit 4594f99 builds unchanged, and
K0 in the working tree with the constraints and configuration that 40f8b22
commits.

![Floorplan of layout S9, grade 2: units, slice channels and lane slices, spare clusters, macros and pin sides, drawn from its final DEF by make GRADE=2 floorplan-picture](runs/floorplan_sg2.png)

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| Bit-exact against the reference model | 11 of 11 bench runs pass on release 1.2's RTL (the testbench is locked and unchanged) | S9 sign-off, CI | met |
| Same on the netlists | all 11 runs on grade 2's reference netlist and on S9's routed netlist, each from three random starts and from all ones | S9 sign-off | met |
| `clk_core` 870 ps at SS, 28 ps uncertainty, 5% OCV (grade 2) | setup +32.6 ps (SS), +139.2 (TT), +192.1 (FF); S8 at 870 ps before any change: -34.3 ps, 98 ends (run K0) | S9 sign-off, K0 | met |
| Hold at SS and FF, 8 ps uncertainty | +27.3 ps (SS), +17.0 (TT), +8.9 (FF) | S9 sign-off | met |
| The running tile sum in one clock and the level-0 update in four, never retimed (design review G1) | RTL unchanged since release 1.2; worst slack at SS +47.8 ps (running tile sums) and +68.0 ps (level-0 update) | S9 sign-off database, `scripts/path_classes.py` | met |
| Load of four 1024x768 sensors at 120 frames/s at most 1.0 | 0.989, leaving 26,594 cycles a frame for the output switch's stalls | S9 sign-off (goal) | met |
| Frame period: overhead x `SWEEP_LANES` at most 48,000 | 8,746 x 4 = 34,984 | S9 sign-off (goal) | met |
| Mutants: 26 of 30, and 14 of 20 in control | 23 of 30, and 20 of 20: the same draw and the same seven survivors as grade 1 | S9 sign-off | open (`tool:` row) |
| Coverage: 90% of lines and branches | 98.98% of lines and 97.94% of branches | S9 sign-off | met |
| At most 100,000 cells after synthesis | 72,697 in grade 2's reference netlist (sign-off count), 84,418 routed, 858 of them spares | S9 sign-off | met |
| Port budgets from the mean clock arrival, in ps as grade 1 | checks sdc, constrained and clocks pass; `m_axis_tready` keeps 32.6 ps into the output register's enable | S9 sign-off | met |
| Registers at ports within 5% of the period (43.5 ps) of their mean | 160 registers within 15.5 ps at SS (sign-off count); the 80 stream-port registers within 16.4 ps at SS and 17.5 ps apart at FF (`make GRADE=2 check-ports`) | S9 sign-off, S9 | met |
| Port registers' mean at SS within 10 ps of grade 1's (design review G2) | 270.5 ps against 273.3 ps (-2.8 ps) over the 80 stream-port registers; 279.4 ps against 288.6 ps (-9.2 ps) over the sign-off command's 160 | S9, S9 sign-off, K0 | met |
| Modes `func` and `shift` (200 MHz) | setup and hold met at SS, TT and FF in both; shift setup +767.0 ps at SS | S9 sign-off | met |
| Full scan, eight chains within 5% | 8 chains of 2,621 to 2,622 flops, the 66 spare flops outside; shift simulation passes | S9, `make GRADE=2 signoff-scripts` | met |
| SLVT at most 28% of cells | 10.6% of 84,418 | S9, `make GRADE=2 signoff-scripts` | met |
| Outline, pins and pin order of grade 1; die area at most 62,750 um2 | frozen check against S8: 0 changes to pins, pin order and outline; 62,743 um2, 54% routed | S9 sign-off | met |
| Signals on M1 to M7 | every routed signal wire and via on M2 to M7 | S9 sign-off, floorplan check 1,003 of 1,003 | met |
| Static IR drop within 2% per rail | 0.72% on VDD and 0.72% on VSS on the workload run (63.7 mW at TT), with every M9 supply pin an ideal source | S9 sign-off | met (estimate: typical-only macro views) |
| 95% of sliced registers within a row of their slots, on the grade's own map (design review G3) | 6,642 of 6,642 against `flow/slot_map_sg2.txt`, which equals grade 1's map: 3,584 word registers, 2,498 line words and 560 lane registers | S9, `make GRADE=2 check-slots` | met |
| Line-word registers placed by script in bit slices | 4,802 of the 8,368 line-word bits (grade 1: 5,050); 249 `R1` head words that grade 1 slices are fed through deeper logic in the netlist mapped at 870 ps and are placed with it | S9 | open, see below |
| Routing, DRC, LVS clean | router 0 violations; LVS passes; DRC passes on the 130 of 648 windows that the command draws, and in one further draw with seed 2 | S9 sign-off, DRC draw (`runs/release_1_3.rst`) | met |
| Slew, capacitance, fanout | no pin over a limit in either mode; clock slew at most 26.8 ps (limit 60 ps) | S9 sign-off | met |

### Speed grade 1: release 1.2, layout S8, 943 ps

Figures name the run that made them. S8 is release 1.2's layout: layout S7
(the frozen netlist of commit e2eef1a taken through the flow of release
1.1, with the spare pool) with the clamp flag wired on spares by the ECO
stage. "S8 sign-off" is the whole run of the sign-off command on it from a
clean clone of commit 5aca2d8 beside the lock folder (`make signoff
SIGNOFF_FLAGS=--record`), and "release run" the run with the release bars
on the same database at the release commit (`runs/release_1_2.rst`). S7,
S6 and their sign-off runs are those of releases 1.1 and 1.0
(`runs/release_1_1.rst`, `runs/release.rst`). CI is `make ci` on a clean
checkout. The block is flat, so the level's own timing is the flat timing.

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| Bit-exact against the reference model | 11 of 11 bench runs pass, the three clamp runs among them; a 1024x768 frame passes (`make test-fullframe`, run at 4263b6c on the frozen RTL) | S8 sign-off, CI | met |
| Same on the netlists | all 11 runs on the reference netlist and on S8's routed netlist, each from three random starts and from all ones | S8 sign-off | met |
| Clamp flag in status beat 0 bit 40 (release 1.2) | set and held for each configuration set, checked against the model in every status packet; the three clamp runs fail on release 1.1's RTL (`make bench-clamp-released`) | S8 sign-off, `make bench-clamp` | met |
| Frame period: overhead x `SWEEP_LANES` at most 48,000 | 8,746 x 4 = 34,984 | S8 sign-off (workload run) | met |
| Mutants: 26 of 30, and 14 of 20 in control | 23 of 30, and 20 of 20, the same draw as on release 1.1's RTL; the same at `patience` 4 and 48, whose proofs both get 20 s of CPU | S8 sign-off, CI, runs M1 and M2 at 26c591d | open (`tool:` row) |
| Coverage: 90% of lines and branches | 98.98% of lines and 97.94% of branches | S8 sign-off | met |
| About 50,000 cells, the plan corrected to about 72,000 at `SWEEP_LANES` 4 (specification, Cell budget); at most 100,000 after synthesis | 71,631 in the reference netlist (sign-off count), 71,657 in the released one, 80,997 routed, 780 of them spares and 14 of those in use | S8 sign-off | met against the corrected plan and the ceiling |
| `clk_core` 943 ps at SS, 28 ps uncertainty, 5% OCV | setup +38.7 ps (SS), +227.8 (TT), +275.4 (FF) | S8 sign-off | met |
| Hold at SS and FF, 8 ps uncertainty | +28.0 ps (SS), +16.8 (TT), +8.1 (FF) | S8 sign-off | met |
| Port budgets from the mean clock arrival | checks sdc, constrained and clocks pass | S8 sign-off | met |
| Registers at ports near the mean arrival | 80 registers within 23.6 ps of their mean at SS (limit 47.2 ps); 35.9 ps spread at SS and 16.1 at FF (`make check-ports`) | S8 sign-off, S8 | met |
| Modes `func` and `shift` (200 MHz) | setup and hold met at SS, TT and FF in both; shift setup +843.5 ps at SS | S8 sign-off | met |
| Full scan, eight chains within 5% | 8 chains of 2,621 to 2,623 flops, the 3 spare flops in use among them and the 57 free ones outside; shift simulation passes | S8, `make signoff-scripts` | met |
| Clock gating | 6 gates in the RTL, 1,097 inferred, test enable on `scan_en` | S7, unchanged in S8 | met |
| SLVT at most 28% of cells | 10.7% of 80,997 (clock tree and gates in SLVT) | S8, `make signoff-scripts` | met |
| Rectangle 2:1, long edge south, 53% start | 354.24 x 177.12 um, sized at 53% and rounded up to the 2.16 um grid (51.8%), 54% routed | S8 sign-off, floorplan check 1,003 of 1,003 | met |
| Die area at most 62,750 um2 | 62,743 um2 (the die is the core) | S8 sign-off (goal) | met |
| Signals on M1 to M7 | every routed signal wire and via on M2 to M7 | S8, floorplan check | met |
| Static IR drop within 2% per rail | 0.70% on VDD and 0.60% on VSS on the workload run (59.1 mW at TT), both at the clock tree's root buffer as on S7, with every M9 supply pin an ideal source and the specified macro power added to the macros' Liberty figures | S8 sign-off | met (estimate: typical-only macro views) |
| 95% of sliced registers within a row of their slots | 6,890 of 6,890 after final repair: 3,584 word registers, 2,746 line words and 560 lane registers | S8, `make check-slots` | met |
| Bank-word and line-word registers and the sweep lanes placed by script in bit slices | the word registers on the bank and line ports, the 560 registers of the lanes' tile fields, and 5,050 of the 8,368 line-word bits; the rest of the line words with their logic | S7, unchanged in S8 | open, see below |
| Routing, DRC, LVS clean | router 0 violations; LVS passes; DRC passes on the 130 of 648 windows that the command draws, and in five further draws with seeds 2 to 6 | S8 sign-off, DRC draws (`runs/release_1_2.rst`) | met |
| Slew, capacitance, fanout | no pin over a limit in either mode; clock slew at most 28.6 ps (limit 60 ps) | S8 sign-off | met |
| Metal-only change on S7's base layers | frozen check: base layers, pins, pin order, outline, placement and clock tree kept; 0 cells added, removed, resized or moved, 45 nets rerouted | S8 sign-off | met |

## Status

This section lists what releases 1.0 to 1.3 closed and left open; releases
1.4's and 1.5's closed and open items are in their sections above, and
`signoff/pending` holds release 1.5's open rows with their figures.

Closed: the specification, reference model and interface document; the RTL
of every unit with all ten macros, frozen at 9ab6550 (its logic last changed
at e2eef1a) for the base layers, with release 1.2's clamp flag behind
`MCE_CLAMP_FLAG`; the testbench, with the clamp runs, coverage and mutants
in CI; the synthesis
counted and `SWEEP_LANES` set to 4, the plan corrected to the measured size;
constraints for both modes; the floorplan with the word registers, the
window words and the `R1` head words in the channel slices and the sweep
lanes' tile fields in bit slices, power grid, scan, placement, an SLVT clock
tree with every macro clocked 31 to 40 ps ahead of its slice registers at
FF, routing without violations and the repair on extracted wires, GDS merge
and hand-off views with their manifest; timing at every corner in both
modes; the whole sign-off runs of S6, S7 and S8 and their release runs; the
spare pool of release 1.1 with its list, its check and a metal-only ECO
rehearsal on S7 (`runs/eco_rehearsal.rst`); release 1.2's clamp flag wired
by the metal-only ECO stage on 14 spares, with its paper check (design
review C16 to C18), its ECO check and the damaged cases of both
(`runs/release_1_2.rst`); the integration notes; the unit proof of mutant
draw 18 with its damaged cases; speed grade 2 (release 1.3): its names and
build (`make GRADE=2`, `designs/mce_sg2.json`, `signoff/mce_sg2.toml`, the
period from one variable in the constraints of both grades), S8 timed at
870 ps by path class before any change (run K0), layout S9 with its whole
sign-off run and release run, its own checks (the port registers' mean
held within 10 ps of grade 1's, with its damaged cases), its own slot map,
its hand-off views, and its documents; CI with grade 2's synthesis, flow
through global placement and early run (19 steps, passed on clean clones
of 0bc61a2, in 38 minutes, and of de0ae1e, with an empty `HOME`, each beside
a sign-off run; the later commits change documents and records only).

Open, each in `signoff/pending` with its figure:

* Mutants, in both grades (rows `mce:mutants` and `mce_sg2:mutants`, the
  same RTL and the same draw): 23 of 30 caught, where 26 are needed. The row's reason starts
  with `tool:`: the check gives each survivor's proof 20 s of CPU whatever
  `patience` is, and on this design the proof's latch correspondence alone
  needs 27 to 31 s, so none of the seven proofs decides. The check's own
  proof command, run again outside it with 1,800 s, proves draw 18 (a plain
  equivalent) in 174 s. In its place `make mutant-proof` proves draw 18 at
  its unit (`mce_hist_bin`) with the equivalence checker, and `make
  mutant-proof-cases` shows that proof failing on a change that does alter
  the bins; both run in CI. Draw 19 changes the ports only from a random
  power-up state, which neither the testbench's runs (from zeros or all
  ones) nor the check's simulation (from all ones) start from: `make
  reset-random-start-cases` fails it from 11 of 32 random starts, and `make
  reset-random-start` passes the RTL from all 32, both in CI. The other
  five survivors reach no port under legal streams, so with draws 18 and 19
  caught the count would still be 25 of 30 (`runs/mutants.rst`, sections
  Proof time and Random power-up starts).
* Line-word slices: 5,050 of the 8,368 line-word bits are placed by script
  (the word registers, and the window words and `R1` head words in the
  L0/L3 channel beside their read-data registers), and 3,318 with their
  logic (the rest of the `R1` readers and writer, and the ring and band
  readers of L1 and L2). Four attempts at more missed on global routes:
  aprons under the channel mouths (runs P17, P18), every `R1` reader word
  in the widened channel (P20), and the line macros stacked on the west and
  east edges with every line word sliced (P22: 8.6% of the die over
  capacity and -223 ps; P23, lower macros mirrored: 12.4% and -696 ps;
  `runs/sides_plan.rst`). In a row the channels take their width from the
  outline, which is at its die-area goal. Stacked, the readers, which load
  every word from both macros of a pair, need more wiring at the faces than
  the tracks there give (design review C2, C8, C11 and C12). The row plan
  stays the floorplan. In grade 2 the slices take 4,802 of the bits: the
  netlist mapped at 870 ps feeds 249 of the `R1` head words that grade 1
  slices through more than the three cells that the slicing traces back,
  and tracing four cells found 22 more words (`runs/speed_grade.rst`).

Not judged by the runs and stated in their records (`runs/spare_pool.rst`,
`runs/release_1_1.rst`, `runs/release_1_2.rst`): the DRC deck runs on a
sample of 130 of the die's 648 windows (on S8 the release run's draw and
five further draws with seeds 2 to 6, all passing) and leaves out the markers of
the rules that stock blocks also break; the project's own equivalence run of
S8 against the change's reference netlist (`make equiv-eco`) ends undecided
(exit 2), so S8's equivalence rests on the sign-off command's `equiv`
check, which passes; the sign-off command's RTL check proves all but 289 of
its 64,898 compare points and rests those (bits of the blend units'
products) on 64 random runs of 20,000 cycles; the drop analysis feeds every M9 supply pin as an ideal source; the
macros have typical-only timing views and no drawn layout, so every figure
that touches them is an estimate.

Weak points of grade 2, from its records (`runs/speed_grade.rst`,
`runs/release_1_3.rst`): the project's port check counted only the 80
registers that capture from the stream inputs (2.8 ps from grade 1's); with
the registers that launch to the stream outputs, all 145, S9 is 11.6 ps
earlier than S8 (`runs/power_recovery.rst`), while the sign-off command's
count of 160 port registers, scan ports among them, moved 9.2 ps, within
the 10 ps bound by 0.8 ps; the repair on extracted wires added 2,627 hold
buffers (3,847 in all against S7's 1,565, 2,686 of them on scan inputs);
the RTL check rests 272 of 20,979 registers' next states on its 64 random
runs; setup at SS keeps 32.6 ps, close to the repair's 28 ps aim, on the
blends and on `m_axis_tready`. The whole sign-off of grade 1 was not run
again in this release: from the current tree its timing group on S8 gave
release 1.2's figures (+38.7 ps setup at SS, +8.1 ps hold at FF, period
943 ps), and CI runs its lock, design, bench, coverage and mutant checks.

## Release 1.3

Release 1.3 is commit 4594f99 (`runs/release_1_3.rst`): speed grade 2
beside grade 1, with no change to the RTL, bench or model of release 1.2.
`make GRADE=2` builds grade 2 in folders of its own: `designs/mce_sg2.json`
(release 1.2's RTL files and `MCE_CLAMP_FLAG`, with `clk_core` at 0.870 ns)
is synthesized at 870 ps into `build/synth-sg2` (SHA-256 `399466f7...`),
the flow of release 1.2 takes it to `build/flow-sg2` (S9, final DEF
`3ef3b26c...`), `make GRADE=2 views` writes its hand-off views into
`build/views-sg2` with a `MANIFEST` that names the grade, and `make GRADE=2
signoff` builds release 1.2's S8 first, which grade 2's frozen table reads,
and runs `signoff/mce_sg2.toml`. The constraints are the same files for
both grades and take the period from `MCE_PERIOD_PS` (943 ps when unset,
870 ps under `GRADE=2`). Grade 2's views are those of grade 1 in the table
below, with its own Liberty, SDC and spare list, and its slot map
`flow/slot_map_sg2.txt`, written by the same script. A clean clone of
800f3db rebuilt grade 2's netlist and final DEF byte for byte, and S7's and
S8's final DEFs (`4d0220ae...`, `3f10782f...`) as before.

Releases 1.2, 1.1 and 1.0 are still built from this checkout as before
(`make eco-clamp`, which builds S7 and then S8, for 1.2, `ECO=none` for 1.1, `SPARE_POOL=none`
for 1.0), and grade 1 builds without `GRADE`; with the constraints now
taking the period from a variable, the clean clone rebuilt S7 and S8 and
the working tree release 1.0's final DEF (`98b429b9...`) byte for byte. They are signed off again
from the current tree, whose `signoff/mce.toml` still reads S8 with the
constraints at 943 ps: `make signoff` runs the whole sign-off of release
1.2, and its lock check passes beside the current lock folder, which now
holds grade 2's limits. A clean clone of an earlier release commit lacks
those limits, so beside the current lock folder its lock check fails; such
a clone is signed off beside the lock folder as it was at that release
(design review G4). In this release the timing group of `signoff/mce.toml`
ran from the current tree on S8 and gave release 1.2's figures; the whole
run of grade 1 was not repeated.

## Release 1.2

Release 1.2 is commit 536623f, layout S8 (`runs/release_1_2.rst`). The
RTL holds the clamp flag behind the define `MCE_CLAMP_FLAG`, so one copy of
each unit serves both releases: `design.json` describes the RTL without the
define, which is release 1.1's logic and synthesizes to its netlist byte
for byte (SHA-256 `c9d9eebb...`), and `designs/mce_clamp.json` the RTL with
it, which `make synth-clamp` synthesizes with the same settings into the
change's reference netlist (`3a78509e...`). The flow builds S7 from the
released netlist as before (final DEF `4d0220ae...`), and `make eco-clamp`
wires the change on S7's routed database by the metal-only ECO stage
`eco/clamp_flag.tcl`, from the patch `eco/clamp_flag.txt`, into S8 (final
DEF `3f10782f...`). A clean clone rebuilt all four files byte for byte. The
sign-off configuration `signoff/mce.toml` reads S8 against the reference
netlist and checks with its `[frozen]` table that S8 keeps S7's base layers,
pins, pin order, outline, placement and clock tree. The integration notes,
sections Spare cells and Hand-off views, give the field and the pool that
is left.

Release 1.1 (commit ff97141, layout S7, `runs/release_1_1.rst`) is built by
this checkout with `ECO=none`, which takes the flow's own layout in
`build/flow` as the layout of record, and release 1.0 (commit e860222,
layout S6, `runs/release.rst`) with `SPARE_POOL=none`, which adds no pool,
repairs setup on extracted wires to zero slack as that release did, and
writes its layout to `build/flow-no-spares`. The working tree's flow of
release 1.2 rebuilt S6's final DEF byte for byte (SHA-256 `98b429b9...`)
from a netlist that its synthesis wrote again, and the clean clone of
release 1.2 rebuilt S7's (`4d0220ae...`).

The block goes to chip integration with the views
below, which `make views` builds from the released database into
`build/views`, together with a `MANIFEST` that names the commit and the
final DEF's SHA-256 and gives each view's SHA-256. The views are never
committed. The integration notes (`doc/integration.rst`) describe the block
as released.

| View | File | Source |
| --- | --- | --- |
| GDS | `mce_top.gds` | merged layout, macros as empty boxes |
| LEF | `mce_top.lef` | abstract |
| Netlist | `mce_top.v` | routed Verilog |
| Liberty | `mce_top_ss.lib`, `mce_top_tt.lib`, `mce_top_ff.lib` | one session a corner |
| SPEF | `mce_top.spef` | extracted parasitics |
| SDC | `mce_top_func.sdc`, `mce_top_shift.sdc` | both modes |
| Pin order | `pin_order.txt` | committed as `flow/pin_order.txt` |
| Slot map | `slot_map.txt` | committed as `flow/slot_map.txt`, generated by `flow/slot_map.tcl` |
| Spare list | `spare_list.txt` | generated from the final DEF by `scripts/spare_list.tcl`, with each spare free, used or tie |

The RTL (`rtl/`, with `MCE_CLAMP_FLAG` defined for release 1.2) and the
reference model (`model/`) go with them.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It generates the test streams and their expected output from the reference
model, runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants of release 1.4's RTL (grade 1), lints the
RTL with each set of defines, runs the four-state reset check on each,
shows the bench failing on a blend gate that closes too early, synthesizes
grade 1, runs its flow through global placement with its checks
(constraints, macros, supplies, floorplan, scan chains), proves the
synthesized netlist equal to the RTL and the placed one equal to it,
proves draw 18 of the mutant check equal to its unit and shows that proof
failing on its damaged cases, runs the early sign-off on the placed layout,
and does the same synthesis, placement, equivalence and early run for
grade 2, and runs the reset run from 32 random power-up states with and
without mutant draw 19. The steps that only build earlier configurations
(`LOW_POWER=0`, and `make equiv-clamp-synth` for release 1.2's reference
netlist) stay make targets outside CI.
It ends with a line `N passed, M failed`.

`make signoff` takes the synthesized netlist through the clock tree,
routing, fill and the GDS merge (about 15 minutes with 8 threads for S7),
writes the hand-off views (`make views`: GDS, LEF, Liberty for SS, TT and
FF, netlist, SPEF, SDC and the spare list, with their manifest), runs the
whole sign-off (80 to 100 minutes with 8 cores) and then the project's own checks on the final
layout. It writes the test streams first and starts from the synthesis, so
it runs from a clean checkout. `SIGNOFF_FLAGS=--record` writes the run's
figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the
release bars.
`GRADE=2` makes every target build speed grade 2 at 870 ps in its own
folders (`build/synth-sg2`, `build/flow-sg2`, `build/views-sg2`), with
`signoff/mce_sg2.toml` as the sign-off configuration; `make GRADE=2
signoff` also builds S8, which grade 2's frozen table reads, and `make
GRADE=2 check-ports` holds the port registers' mean at SS within 10 ps of
grade 1's. CI runs grade 2's synthesis, its flow through global placement
with the floorplan check and its early sign-off run; it leaves out the
clock tree, routing, the views and the whole sign-off run of either grade,
which `make signoff` runs.
Releases 1.0 to 1.4 are built at commit e29bd67, whose `LOW_POWER=0`
and `LOW_POWER=1` builds give their final DEFs byte for byte; from this
commit on, the RTL holds the stream ports low in reset, so `LOW_POWER=0`
builds the configurations of releases 1.0 to 1.3 with that change, in their
own folders (`build/synth`, `build/flow`, `build/synth-sg2`,
`build/flow-sg2`), and release 1.2's metal-only ECO (`eco/`, `make
eco-clamp`) runs only at e29bd67, where its patch and netlist still apply.
The default `LOW_POWER=1` builds release 1.5 in `build/synth-lp`,
`build/flow-lp`, `build/synth-sg2-lp` and `build/flow-sg2-lp`. `make
signoff` of either grade also builds S8, which the frozen tables read, in a
work tree at e29bd67 (`make release-1-2-reference`, which requires S8's
final DEF byte for byte).
`make scan-en-timing` times the switching of `scan_en` on the routed layout
in mode `shift`, and `make reset-random-start` runs the reset run from 32
random power-up states.
`make bench-low-power` runs the bench on release 1.4's RTL, `make
check-scan-hold` counts the hold buffers on scan inputs of the final
layout, `make shift-power` estimates the power in mode `shift` at TT on the
routed layout (vectorless, every register output toggling in half the
cycles), and `python3 scripts/power_table.py RUN --netlist NETLIST` sums a
power run's instance table by kind, unit and threshold.
`make route-estimate` judges a placement on global routes before the tree,
and `make route-heat` draws the load of those routes. The floorplan is the
macro plan `row` of `flow/settings.tcl`, with the spare pool
`SPARE_POOL=clusters` of release 1.1. `SPARE_POOL=none` builds release 1.0's
layout in `build/flow-no-spares`, and `ECO=none` takes release 1.1's layout
as the layout of record. `make synth-clamp`, `make equiv-clamp-synth` and
`make bench-clamp` synthesize, prove and simulate the RTL of release 1.2,
`make equiv-eco` runs the project's own equivalence of S8 with that netlist,
`make mutant-proof` proves the mutant-check draws listed in
`tests/mutants/proofs.txt` equal to their units,
`make eco-cases` shows the ECO check's and stage's failure exits on damaged
inputs, and `make eco-picture` draws the change. `make eco-rehearsal` makes the metal-only
change of the rehearsal on a copy of the routed layout in
`build/eco/rehearsal`, and `signoff/mce_eco.toml` is its own sign-off
configuration. `MACRO_PLAN=sides` selects the plan of runs P22 and P23 (line macros on the
west and east edges), which was not adopted, with its own layout folder
(`build/flow-sides`) and slot map (`flow/slot_map_sides.txt`).

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `mce_pkg.sv` holds `SWEEP_LANES` |
| `model/` | bit-exact reference model and its checks |
| `tb/`, `tests/` | top-level testbench, stimulus generator, unit tests, failing cases of the own checks |
| `constraints/` | SDC of modes `func` and `shift`, and the layout's own set |
| `flow/` | floorplan, slot map, power grid, scan, placement, spare pool, clock tree, routing, GDS and views |
| `eco/` | metal-only ECO stages on the routed layout: the rehearsal and release 1.2's clamp flag |
| `designs/` | design descriptions of release 1.2 (the RTL with `MCE_CLAMP_FLAG`), of speed grade 2 (the same at 870 ps) and of release 1.4 in both grades (with `MCE_MACRO_CLOCK_GATE`) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | own checks: SLVT share, reset, scan chains and shift, floorplan, slots, port registers, spare pool, Liberty views; clock insertion, spare list |
| `doc/` | specification, interface, units, design review, integration notes |
| `runs/` | run table, records and `signoff.csv`; `scripts/path_ends.tcl` and `scripts/path_classes.py` give the path classes of a timing run |
| `tools/` | the design tools' commands, synthesis and equivalence scripts, versions |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS signs the block off. The design tools for
synthesis, place and route, simulation and equivalence are named only in
`tools/`, whose README gives their versions and which step each runs.
Verilator, Yosys, OpenROAD and KLayout serve the rest, with the ASAP7
platform of the installed flow scripts (`$FLOW_HOME`).
