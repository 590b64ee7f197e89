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

![Floorplan of the released layout S6: units, slice channels and lane slices, macros and pin sides, drawn from its final DEF by make floorplan-picture](runs/floorplan.png)

The block is **not signed off**. Release 1.0 (commit e860222) is layout S6.
Its whole sign-off run ends SIGNOFF OPEN: 27 checks pass, among them
routing, DRC, LVS, setup and hold in both modes at every corner, slew, IR
drop and the testbench on both netlists, and the mutant check stays open
(23 of 30 mutants caught where 26 are needed). The release run, which
allows nothing open, ends SIGNOFF FAIL on that item alone, with 28 checks
passed and the same figures. The open items are listed below and in
`signoff/pending`.

## Targets and results

Figures name the run that made them. S6 is the layout of the frozen netlist
(synthesis of commit e2eef1a) built by the flow of release 1.0. "S6 sign-off"
is the whole run of the sign-off command on it from a clean clone of commit
6ec3bdf (`make signoff SIGNOFF_FLAGS=--record`), and "release run" the run
with the release bars on the same database at the release commit
(`runs/release.rst`), which gave the same figures. CI is `make ci` on a
clean checkout. The block is flat,
so the level's own timing is the flat timing.

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| Bit-exact against the reference model | 8 of 8 bench runs pass; a 1024x768 frame passes (`make test-fullframe`, run at 4263b6c on the frozen RTL) | S6 sign-off, CI | met |
| Same on the netlists | all 8 runs on the synthesized and the routed netlist, each from three random starts and from all ones | S6 sign-off | met |
| Frame period: overhead x `SWEEP_LANES` at most 48,000 | 8,746 x 4 = 34,984 | S6 sign-off (workload run) | met |
| Mutants: 26 of 30, and 14 of 20 in control | 23 of 30, and 20 of 20 | S6 sign-off, CI | open |
| Coverage: 90% of lines and branches | 98.98% of lines and 97.94% of branches | S6 sign-off | met |
| About 50,000 cells, the plan corrected to about 72,000 at `SWEEP_LANES` 4 (specification, Cell budget); at most 100,000 after synthesis | 71,657 after synthesis (sign-off count), 80,423 routed | S6 sign-off, S6 | met against the corrected plan and the ceiling |
| `clk_core` 943 ps at SS, 28 ps uncertainty, 5% OCV | setup +31.8 ps (SS), +228.9 (TT), +277.3 (FF) | S6 sign-off | met |
| Hold at SS and FF, 8 ps uncertainty | +26.7 ps (SS), +14.3 (TT), +6.7 (FF) | S6 sign-off | met |
| Port budgets from the mean clock arrival | checks sdc, constrained and clocks pass | S6 sign-off | met |
| Registers at ports near the mean arrival | 80 registers within 12.8 ps of their mean at SS (limit 47.2 ps); 21.6 ps spread at SS and 13.3 at FF (`make check-ports`) | S6 sign-off, S6 | met |
| Modes `func` and `shift` (200 MHz) | setup and hold met at SS, TT and FF in both; shift setup +848.4 ps at SS | S6 sign-off | met |
| Full scan, eight chains within 5% | 8 chains of 2,621 and 2,622 flops; shift simulation passes | S6, `make signoff-scripts` | met |
| Clock gating | 6 gates in the RTL, 1,097 inferred, test enable on `scan_en` | S6 | met |
| SLVT at most 28% of cells | 11.3% of 80,423 (clock tree and gates in SLVT) | S6, `make signoff-scripts` | met |
| Rectangle 2:1, long edge south, 53% start | 354.24 x 177.12 um, sized at 53% and rounded up to the 2.16 um grid (51.8%), 54% routed | S6, floorplan check 1,003 of 1,003 | met |
| Die area at most 62,750 um2 | 62,743 um2 (the die is the core) | S6 sign-off (goal) | met |
| Signals on M1 to M7 | every routed signal wire and via on M2 to M7 | S6, floorplan check | met |
| Static IR drop within 2% per rail | 1.00% on VDD and 1.09% on VSS on the workload run (59.2 mW at TT), with every M9 supply pin an ideal source and the specified macro power added to the macros' Liberty figures | S6 sign-off | met (estimate: typical-only macro views) |
| 95% of sliced registers within a row of their slots | 6,890 of 6,890 after final repair: 3,584 word registers, 2,746 line words and 560 lane registers | S6, `make check-slots` | met |
| Bank-word and line-word registers and the sweep lanes placed by script in bit slices | the word registers on the bank and line ports, the 560 registers of the lanes' tile fields, and 5,050 of the 8,368 line-word bits; the rest of the line words with their logic | S6 | open, see below |
| Routing, DRC, LVS clean | router 0 violations; LVS passes; DRC passes on the 130 of 648 windows that the command draws, and in five further draws with seeds 2 to 6 | S6 sign-off, DRC draws on the release database (`runs/release.rst`) | met |
| Slew, capacitance, fanout | no pin over a limit in either mode; clock slew at most 27.7 ps (limit 60 ps) | S6 sign-off | met |

## Status

Closed: the specification, reference model and interface document; the RTL
of every unit with all ten macros, frozen at 9ab6550 (its logic last changed
at e2eef1a); the testbench, with coverage and mutants in CI; the synthesis
counted and `SWEEP_LANES` set to 4, the plan corrected to the measured size;
constraints for both modes; the floorplan with the word registers, the
window words and the `R1` head words in the channel slices and the sweep
lanes' tile fields in bit slices, power grid, scan, placement, an SLVT clock
tree with every macro clocked 29 to 40 ps ahead of its slice registers at
FF, routing without violations and the repair on extracted wires, GDS merge
and hand-off views with their manifest; timing at every corner in both
modes; the whole sign-off run of S6 and the release run; the integration
notes; CI (13 steps, about 17 minutes).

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
  the tracks there give (design review C2, C8, C11 and C12). Release 1.0
  stands.

Not judged by the runs and stated in their records (`runs/closure.rst`,
`runs/release.rst`): the DRC deck runs on a sample of 130 of the die's 648
windows (the release run's draw and five further draws with seeds 2 to 6,
all passing) and leaves out the markers of the rules that stock blocks also
break; the drop analysis feeds every M9 supply pin as an ideal source; the
macros have typical-only timing views and no drawn layout, so every figure
that touches them is an estimate.

## Release 1.0

Release 1.0 is commit e860222, layout S6. A clean clone of it rebuilds the
synthesized netlist and the final DEF byte for byte (SHA-256 in
`runs/release.rst`), with the threads of every step fixed in `tools/tools.mk`
and `flow/backend.mk`. The flow with the macro plan setting (commits 3d4748c
and 4f4b2a6) rebuilt the same final DEF from the row plan. The block goes to chip integration with the views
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
routing, fill and the GDS merge (under eight minutes with 8 threads), writes
the hand-off views (`make views`: GDS, LEF, Liberty for SS, TT and FF,
netlist, SPEF and SDC, with their manifest), runs the whole sign-off (about
80 minutes with 8 cores) and then the project's own checks on the final
layout. It writes the test streams first and starts from the synthesis, so
it runs from a clean checkout. `SIGNOFF_FLAGS=--record` writes the run's
figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the
release bars.
`make route-estimate` judges a placement on global routes before the tree,
and `make route-heat` draws the load of those routes. The floorplan is the
macro plan `row` of `flow/settings.tcl`, which rebuilds release 1.0.
`MACRO_PLAN=sides` selects the plan of runs P22 and P23 (line macros on the
west and east edges), which was not adopted, with its own layout folder
(`build/flow-sides`) and slot map (`flow/slot_map_sides.txt`).

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `mce_pkg.sv` holds `SWEEP_LANES` |
| `model/` | bit-exact reference model and its checks |
| `tb/`, `tests/` | top-level testbench, stimulus generator, unit tests, failing cases of the own checks |
| `constraints/` | SDC of modes `func` and `shift`, and the layout's own set |
| `flow/` | floorplan, slot map, power grid, scan, placement, clock tree, routing, GDS and views |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | own checks: SLVT share, reset, scan chains and shift, floorplan, slots, port registers, Liberty views; clock insertion |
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
