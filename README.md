# mirano-mce

mirano-mce is the multiscale contrast enhancement engine of an infrared
surveillance and driver-vision processor: one flat ASAP7 block (top module
`mce_top`, sign-off level `mce`) of ten SRAM macros and about 72,000
standard cells, timed on one clock, `clk_core`, at 943 ps (1.06 GHz). Each
frame of 14-bit pixels arrives twice on a 64-bit AXI4-Stream. Pass one
builds 8x8 tile histograms of a three-level Laplacian pyramid, a sweep turns
them into clipped, equalized mappings, and pass two maps every band through
the bilinear blend of the neighbouring tile mappings and rebuilds the frame,
which leaves on a second stream.

![Floorplan of the released layout S7: units, slice channels and lane slices, spare clusters, macros and pin sides, drawn from its final DEF by make floorplan-picture](runs/floorplan.png)

The block is **not signed off**. Release 1.2 (commit 536623f) is layout
S8: layout S7 of release 1.1 with a clamp flag in the status packet (beat 0
bit 40, set when an output pixel of the frame was clamped), wired by metal
alone on 14 of the 780 spare cells that S7's base layers carry. The base
layers, outline, pins, placement and clock tree are S7's, and the floorplan
above is S7's, which S8 shares. Its whole sign-off run, from a clean clone beside the lock folder, ends
SIGNOFF OPEN: 28 checks pass, among them lock, frozen (the base layers,
placement and clock tree of S7 kept), equivalence with the change's
reference netlist, routing, DRC, LVS, setup and hold in both modes at every
corner, slew, IR drop and the testbench on both netlists, and the mutant
check stays open (23 of 30 mutants caught where 26 are needed). The release
run, which allows nothing open, ends SIGNOFF FAIL on that item alone, with
29 checks passed and the same figures. Release 1.2 stands: runs of the
mutant check with `patience` at 4 and at 48 (runs M1 and M2,
`runs/mutants.rst`) gave the survivors' proofs the same 20 s of CPU, which
the sign-off command does not scale, and drew no replacement. `patience`
is now 48, at which the RTL check rests 289 of its 64,898 compare points on
random runs instead of 893; a whole run on S8 at that value, from the
working tree at 285b8d7 beside the lock folder, took 93 minutes and ended
SIGNOFF OPEN with 29 checks passed (lock, frozen and record, whose figures
equal release 1.2's, among them) and the mutant check open. The open
items are listed below and in `signoff/pending`.

## Targets and results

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
draw 18 with its damaged cases; CI (16 steps, 23 minutes on a clean clone
of 764084c with an empty `HOME`).

Open, each in `signoff/pending` with its figure:

* Mutants: 23 of 30 caught, where 26 are needed. The row's reason starts
  with `tool:`: the check gives each survivor's proof 20 s of CPU whatever
  `patience` is, and on this design the proof's latch correspondence alone
  needs 27 to 31 s, so none of the seven proofs decides. The check's own
  proof command, run again outside it with 1,800 s, proves draw 18 (a plain
  equivalent) in 174 s. In its place `make mutant-proof` proves draw 18 at
  its unit (`mce_hist_bin`) with the equivalence checker, and `make
  mutant-proof-cases` shows that proof failing on a change that does alter
  the bins; both run in CI. The other six survivors reach no port under
  legal streams, so no test at the ports can catch them, and with draw 18
  replaced by a caught draw the count would still be 24 of 30
  (`runs/mutants.rst`, section Proof time).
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
  stays the floorplan.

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
testbench, coverage and mutants of release 1.2's RTL, lints the RTL with and
without `MCE_CLAMP_FLAG`, runs the four-state reset check on both,
synthesizes, runs the flow through global placement with its checks
(constraints, macros, supplies, floorplan, scan chains), proves the placed
netlist equal to the RTL and release 1.2's netlist equal to its RTL,
proves draw 18 of the mutant check equal to its unit and shows that proof
failing on its damaged cases, and runs the early sign-off on the placed
layout.
It ends with a line `N passed, M failed`.

`make signoff` takes the synthesized netlist through the clock tree,
routing, fill and the GDS merge (about 15 minutes with 8 threads for S7),
makes the metal-only change of release 1.2 on the routed layout (`make
eco-clamp`, about 5 minutes, which also runs the ECO check),
writes the hand-off views (`make views`: GDS, LEF, Liberty for SS, TT and
FF, netlist, SPEF, SDC and the spare list, with their manifest), runs the
whole sign-off (80 to 100 minutes with 8 cores) and then the project's own checks on the final
layout. It writes the test streams first and starts from the synthesis, so
it runs from a clean checkout. `SIGNOFF_FLAGS=--record` writes the run's
figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the
release bars.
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
| `designs/` | design description of release 1.2 (the RTL with `MCE_CLAMP_FLAG`) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | own checks: SLVT share, reset, scan chains and shift, floorplan, slots, port registers, spare pool, Liberty views; clock insertion, spare list |
| `doc/` | specification, interface, units, design review, integration notes |
| `runs/` | run table, records and `signoff.csv` |
| `tools/` | the design tools' commands, synthesis and equivalence scripts, versions |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS signs the block off. The design tools for
synthesis, place and route, simulation and equivalence are named only in
`tools/`, whose README gives their versions and which step each runs.
Verilator, Yosys, OpenROAD and KLayout serve the rest, with the ASAP7
platform of the installed flow scripts (`$FLOW_HOME`).
