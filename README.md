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

![Floorplan of layout S5: units, slice channels, macros and pin sides, drawn from its final DEF by make floorplan-picture](runs/floorplan.png)

The block is **not signed off**. The whole sign-off run on layout S5 ends
SIGNOFF OPEN: 27 checks pass, among them routing, DRC, LVS, setup and hold in
both modes at every corner, slew, IR drop and the testbench on both
netlists, and the mutant check stays open (23 of 30 mutants caught where 26
are needed). The open items are listed below and in `signoff/pending`.

## Targets and results

Figures name the run that made them. CI is `make ci` on a clean checkout.
S5 is the layout of the frozen netlist (synthesis of commit e2eef1a) built by
the flow of commit 1d58f19, and "S5 sign-off" the whole run of the sign-off
command on it at commit 20267b4 (`runs/clean_routing.rst`). The block is
flat, so the level's own timing is the flat timing.

| Target (specification) | Measured | Run, commit | State |
| --- | --- | --- | --- |
| Bit-exact against the reference model | 8 of 8 bench runs pass; a 1024x768 frame passes (`make test-fullframe`) | CI, 4263b6c | met |
| Same on the netlists | all 8 runs on the synthesized and the routed netlist, each from three random starts and from all ones | S5 sign-off | met |
| Frame period: overhead x `SWEEP_LANES` at most 48,000 | 8,746 x 4 = 34,984 | CI workload run, e2eef1a | met |
| Mutants: 26 of 30, and 14 of 20 in control | 23 of 30, and 20 of 20 | CI and S5 sign-off | open |
| Coverage: 90% of lines and branches | 98.98% and 97.94% | CI, 984c66a | met |
| About 50,000 cells, the plan corrected to about 72,000 at `SWEEP_LANES` 4 (specification, Cell budget); at most 100,000 after synthesis | 71,667 after synthesis (71,657 in the sign-off count), 82,423 routed | CI, e2eef1a; S5 | met against the corrected plan and the ceiling |
| `clk_core` 943 ps at SS, 28 ps uncertainty, 5% OCV | setup +12.3 ps (SS), +191.9 (TT), +257.0 (FF) | S5 sign-off | met |
| Hold at SS and FF, 8 ps uncertainty | +25.5 ps (SS), +16.0 (TT), +6.6 (FF) | S5 sign-off | met |
| Port budgets from the mean clock arrival | checks sdc, constrained and clocks pass | S5 sign-off | met |
| Registers at ports near the mean arrival | 80 registers, 20.0 ps skew at SS, 8.3 ps at FF (limit 47.2 ps from the mean) | S5, `make check-ports` | met |
| Modes `func` and `shift` (200 MHz) | setup and hold met at SS, TT and FF in both | S5 sign-off | met |
| Full scan, eight chains within 5% | 8 chains of 2,621 and 2,622 flops; shift simulation passes | S5 | met |
| Clock gating | 6 gates in the RTL, 1,097 inferred, test enable on `scan_en` | S5 | met |
| SLVT at most 28% of cells | 6.9% of 82,423 | S5 | met |
| Rectangle 2:1, long edge south, 53% start | 354.24 x 177.12 um, sized at 53% and rounded up to the 2.16 um grid (51.9%), 54% routed | S5, floorplan check 1,003 of 1,003 | met |
| Die area at most 62,750 um2 | 62,743 um2 | S5 | met |
| Signals on M1 to M7 | every routed signal wire and via on M2 to M7 | S5, floorplan check | met |
| Static IR drop within 2% per rail | 0.64% on VDD and on VSS on the workload run (57.4 mW at TT), with every M9 supply pin an ideal source and the specified macro power added to the macros' Liberty figures | S5 sign-off | met (estimate: typical-only macro views) |
| 95% of sliced registers within a row of their slots | 3,584 of 3,584 word registers after final repair (see the open items for the registers behind them) | S5, `make check-slots` | met |
| Routing, DRC, LVS clean | router 0 violations; LVS passes; DRC passes on the 130 of 648 windows that the command draws, and on five further draws | S5 sign-off; drc alone with seeds 2 to 6 | met |
| Slew, capacitance, fanout | no pin over a limit in either mode | S5 sign-off | met |

## Status

Closed: the specification, reference model and interface document; the RTL
of every unit with all ten macros, frozen at 9ab6550 (its logic last changed
at e2eef1a); the testbench, with coverage and mutants in CI; the synthesis
counted and `SWEEP_LANES` set to 4, the setting nearest the planned size;
constraints for both modes; the floorplan with only the word registers on
the macro ports in the channel slices, power grid, scan, placement, clock
tree with every macro clocked 32 to 40 ps ahead of its slice registers at
FF, routing without violations, GDS merge and hand-off views; timing at
every corner in both modes; a whole sign-off run (S5); CI (13 steps, about
17 minutes).

Open, each in `signoff/pending` with its figure:

* Mutants: 23 of 30 caught, where 26 are needed. Draw 18 is a plain
  equivalent that the check's proof does not settle, and the other six
  survivors reach no port under legal streams, so no test at the ports can
  catch them (`runs/mutants.rst`).
* The channel slices hold the 3,584 word registers on the macro ports. The
  5,802 line readers, window words and band readers behind them are placed
  with their logic, because slicing them in aprons did not route (runs P17
  and P18). With the L0/L3 channel widened into all the spare core width,
  the 1,984 window words fit and route clean (run P19, a setting that is off
  in the flow), but most reader words do not fit, since each channel row
  faces only about two bits (runs P20 and P21). The design review counts
  them among the line-word registers that the requirements place by script
  (row C2 of `doc/design_review.rst`).

Not judged by the run and stated in its record (`runs/clean_routing.rst`):
the DRC deck runs on a sample of 130 of the die's 648 windows and leaves out
the markers of 13 or 14 rules that stock blocks also break; the drop analysis feeds
every M9 supply pin as an ideal source; the macros have typical-only timing
views and no drawn layout, so every figure that touches them is an estimate.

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
routing, fill and the GDS merge (under five minutes with 8 threads), writes
the hand-off views (`make views`: GDS, LEF, Liberty for SS, TT and FF,
netlist, SPEF and SDC), runs the whole sign-off (about 70
minutes with 8 cores) and then the project's own checks on the final layout.
`make route-estimate` judges a placement on global routes before the tree.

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
