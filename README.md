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

The block is **not signed off**. Release 1.1 (commit ff97141) is layout S7,
which is layout S6 of release 1.0 with a pool of 780 spare cells in its
base layers, so that a late functional change can be made in metal alone.
Its whole sign-off run ends SIGNOFF OPEN: 26 checks pass, among them
routing, DRC, LVS, setup and hold in both modes at every corner, slew, IR
drop and the testbench on both netlists, and the mutant check stays open
(23 of 30 mutants caught where 26 are needed). The release run, which
allows nothing open, ends SIGNOFF FAIL on that item alone, with 28 checks
passed and the same figures. The open items are listed below and in
`signoff/pending`.

## Targets and results

Figures name the run that made them. S7 is the layout of the frozen netlist
(synthesis of commit e2eef1a) built by the flow of release 1.1, with the
spare pool. "S7 sign-off" is the whole run of the sign-off command on it
from a clean clone of commit b3835c8 (`make signoff
SIGNOFF_FLAGS=--record`), and "release run" the run with the release bars
on the same database at the release commit (`runs/release_1_1.rst`). S6 and
its sign-off are those of release 1.0 (`runs/release.rst`). CI is `make ci`
on a clean checkout. The block is flat, so the level's own timing is the
flat timing.

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| Bit-exact against the reference model | 8 of 8 bench runs pass; a 1024x768 frame passes (`make test-fullframe`, run at 4263b6c on the frozen RTL) | S7 sign-off, CI | met |
| Same on the netlists | all 8 runs on the synthesized and the routed netlist, each from three random starts and from all ones | S7 sign-off | met |
| Frame period: overhead x `SWEEP_LANES` at most 48,000 | 8,746 x 4 = 34,984 | S7 sign-off (workload run) | met |
| Mutants: 26 of 30, and 14 of 20 in control | 23 of 30, and 20 of 20 | S7 sign-off, CI | open |
| Coverage: 90% of lines and branches | 98.98% of lines and 97.94% of branches | S7 sign-off | met |
| About 50,000 cells, the plan corrected to about 72,000 at `SWEEP_LANES` 4 (specification, Cell budget); at most 100,000 after synthesis | 71,657 after synthesis (sign-off count), 80,997 routed, 780 of them spares | S7 sign-off | met against the corrected plan and the ceiling |
| `clk_core` 943 ps at SS, 28 ps uncertainty, 5% OCV | setup +38.7 ps (SS), +227.0 (TT), +275.4 (FF) | S7 sign-off | met |
| Hold at SS and FF, 8 ps uncertainty | +28.0 ps (SS), +16.8 (TT), +8.1 (FF) | S7 sign-off | met |
| Port budgets from the mean clock arrival | checks sdc, constrained and clocks pass | S7 sign-off | met |
| Registers at ports near the mean arrival | 80 registers within 23.7 ps of their mean at SS (limit 47.2 ps); 35.8 ps spread at SS and 16.1 at FF (`make check-ports`) | S7 sign-off, S7 | met |
| Modes `func` and `shift` (200 MHz) | setup and hold met at SS, TT and FF in both; shift setup +843.5 ps at SS | S7 sign-off | met |
| Full scan, eight chains within 5% | 8 chains of 2,621 and 2,622 flops, the 60 spare flops outside them; shift simulation passes | S7, `make signoff-scripts` | met |
| Clock gating | 6 gates in the RTL, 1,097 inferred, test enable on `scan_en` | S7 | met |
| SLVT at most 28% of cells | 10.7% of 80,997 (clock tree and gates in SLVT) | S7, `make signoff-scripts` | met |
| Rectangle 2:1, long edge south, 53% start | 354.24 x 177.12 um, sized at 53% and rounded up to the 2.16 um grid (51.8%), 54% routed | S7, floorplan check 1,003 of 1,003 | met |
| Die area at most 62,750 um2 | 62,743 um2 (the die is the core) | S7 sign-off (goal) | met |
| Signals on M1 to M7 | every routed signal wire and via on M2 to M7 | S7, floorplan check | met |
| Static IR drop within 2% per rail | 0.70% on VDD and 0.60% on VSS on the workload run (59.1 mW at TT), with every M9 supply pin an ideal source and the specified macro power added to the macros' Liberty figures | S7 sign-off | met (estimate: typical-only macro views) |
| 95% of sliced registers within a row of their slots | 6,890 of 6,890 after final repair: 3,584 word registers, 2,746 line words and 560 lane registers | S7, `make check-slots` | met |
| Bank-word and line-word registers and the sweep lanes placed by script in bit slices | the word registers on the bank and line ports, the 560 registers of the lanes' tile fields, and 5,050 of the 8,368 line-word bits; the rest of the line words with their logic | S7 | open, see below |
| Routing, DRC, LVS clean | router 0 violations; LVS passes; DRC passes on the 130 of 648 windows that the command draws, and in five further draws with seeds 2 to 6 | S7 sign-off, DRC draws on the release database (`runs/release_1_1.rst`) | met |
| Slew, capacitance, fanout | no pin over a limit in either mode; clock slew at most 28.6 ps (limit 60 ps) | S7 sign-off | met |

## Status

Closed: the specification, reference model and interface document; the RTL
of every unit with all ten macros, frozen at 9ab6550 (its logic last changed
at e2eef1a); the testbench, with coverage and mutants in CI; the synthesis
counted and `SWEEP_LANES` set to 4, the plan corrected to the measured size;
constraints for both modes; the floorplan with the word registers, the
window words and the `R1` head words in the channel slices and the sweep
lanes' tile fields in bit slices, power grid, scan, placement, an SLVT clock
tree with every macro clocked 31 to 40 ps ahead of its slice registers at
FF, routing without violations and the repair on extracted wires, GDS merge
and hand-off views with their manifest; timing at every corner in both
modes; the whole sign-off runs of S6 and S7 and their release runs; the spare
pool of release 1.1 with its list, its check and a metal-only ECO rehearsal
on S7 (`runs/eco_rehearsal.rst`); the integration notes; CI (13 steps, about
17 minutes).

Open, each in `signoff/pending` with its figure:

* Mutants: 23 of 30 caught, where 26 are needed. Draw 18 is a plain
  equivalent that the check's proof does not settle, and the other six
  survivors reach no port under legal streams, so no test at the ports can
  catch them (`runs/mutants.rst`).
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
`runs/release_1_1.rst`): the DRC deck runs on a sample of 130 of the die's
648 windows (the release run's draw and five further draws with seeds 2 to
6, all passing) and leaves out the markers of the rules that stock blocks also
break; the drop analysis feeds every M9 supply pin as an ideal source; the
macros have typical-only timing views and no drawn layout, so every figure
that touches them is an estimate.

## Release 1.1

Release 1.1 is commit ff97141, layout S7. A clean clone of it rebuilds the
synthesized netlist and the final DEF byte for byte (SHA-256 in
`runs/release_1_1.rst`), with the threads of every step fixed in
`tools/tools.mk` and `flow/backend.mk`. S7 carries 30 clusters of spare
cells south of the macro row, each of two scan flops, 22 gates and four tie
cells (780 cells, about 1% of the placed cells), with every logic cell that
stands where a cluster may stand within 30 um of one. The integration notes,
section Spare cells, give the pool and how a change in metal uses it, and
the spare list among the views gives every spare.

Release 1.0 (commit e860222, layout S6, `runs/release.rst`) is still built
by the flow of this checkout with `SPARE_POOL=none`, which adds no pool,
repairs setup on extracted wires to zero slack as that release did, and
writes its layout to `build/flow-no-spares`. It rebuilt S6's final DEF byte
for byte (SHA-256 `98b429b9...`). The flow with the macro plan setting
(commits 3d4748c and 4f4b2a6) also rebuilt it from the row plan.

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
| Spare list | `spare_list.txt` | generated from the final DEF by `scripts/spare_list.tcl` |

The frozen RTL (`rtl/`) and the reference model (`model/`) go with them.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It generates the test streams and their expected output from the reference
model, runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants, lints the RTL, runs the four-state reset
check, synthesizes, runs the flow through global placement with its checks
(constraints, macros, supplies, floorplan, scan chains), proves the placed
netlist equal to the RTL, and runs the early sign-off on the placed layout.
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
`make route-estimate` judges a placement on global routes before the tree,
and `make route-heat` draws the load of those routes. The floorplan is the
macro plan `row` of `flow/settings.tcl`, with the spare pool
`SPARE_POOL=clusters` of release 1.1. `SPARE_POOL=none` builds release 1.0's
layout in `build/flow-no-spares`. `make eco-rehearsal` makes the metal-only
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
| `eco/` | metal-only ECO stage on the routed layout |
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
