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

![Placed layout](runs/placement.png)

The block is **not signed off**. The RTL passes its testbench bit-exact
against the reference model and meets setup after placement; routing does
not yet close in the L0/L3 channel, and the open items are listed below and
in `signoff/pending`.

## Targets and results

Figures name the run that made them: CI is `make ci` on a clean checkout,
P10 the placement of the frozen netlist, and S3 its routing and the sign-off
run on it, which was stopped before its decks, drop and gate-level runs
reported. Records are in `runs/`.

| Target (specification) | Measured | Run, commit | State |
| --- | --- | --- | --- |
| Bit-exact against the reference model | 8 of 8 bench runs pass; a 1024x768 frame passes (`make test-fullframe`) | CI, e2eef1a | met |
| Frame period: overhead x `SWEEP_LANES` at most 48,000 | 8,746 x 4 = 34,984 | CI workload run, e2eef1a | met |
| Mutants: 26 of 30, and 14 of 20 in control | 23 of 30, and 20 of 20 | CI, e2eef1a | open |
| Coverage: 90% of lines and branches | 98.98% and 97.94% | CI, 984c66a | met |
| About 50,000 cells | 71,667 after synthesis, 82,149 routed (`SWEEP_LANES` 4) | CI, e2eef1a; S3 | over plan, see the specification's cell budget |
| `clk_core` 943 ps at SS, 28 ps uncertainty, 5% OCV | placed WNS +16.5 ps; routed +22.6 ps (SS), +214.7 (TT), +274.2 (FF) | P10, e2eef1a; S3 sign-off | met |
| Hold at SS and FF, 8 ps uncertainty | +11.1 ps (SS), +9.2 (TT), +4.0 (FF) | S3 sign-off | met |
| Port budgets from the mean clock arrival | constraints pass the early sign-off | CI, e2eef1a | met |
| Registers at ports near the mean arrival | 80 registers, 12.1 ps skew at SS, 9.0 ps at FF | S3, `make check-ports` | met |
| Modes `func` and `shift` (200 MHz) | timed at SS, TT and FF in both | S3 sign-off | met |
| Full scan, eight chains within 5% | 8 chains of 2,621 and 2,622 flops; shift simulation passes | S3 | met |
| Clock gating | 6 gates in the RTL, 1,097 inferred, test enable on `scan_en` | S3 | met |
| SLVT at most 28% of cells | 6.6% | S3 | met |
| Rectangle 2:1, long edge south, 53% start | 354.24 x 177.12 um, sized at 53% and rounded up to the row grid (51.9%), 54% routed | P10, S3 | met |
| Signals on M1 to M7 | flow settings and placed layout pass the floorplan check | CI | met on the placed layout |
| Static IR drop within 2% per rail | 1.33% VDD, 1.21% VSS (flow estimate, typical-only macro views) | R9 placement | estimate; sign-off not reached |
| 95% of sliced registers within a row of their slots | 58.7% of 9,514 | P10 placement | open |
| Routing, DRC, LVS clean | 5,528 router violations and 433 shorts in the L0/L3 channel | S3 | open |
| Slew, capacitance, fanout | 80 pins over the slew limit at SS | S3 sign-off | open |

## Status

Closed: the specification, reference model and interface document; the
RTL of every unit with all ten macros, frozen at 9ab6550 (its logic last
changed at e2eef1a); the testbench, with coverage and mutants in CI; the
first synthesis counted and `SWEEP_LANES` set to 4, the setting nearest the
planned size; constraints for both modes; the floorplan, power grid, scan,
placement, clock tree with the macros clocked 33 to 40 ps ahead of their
slice registers at FF, routing, GDS merge and hand-off views; timing at every
corner in both modes; CI (13 steps, about 20 minutes).

Open, each in `signoff/pending` with its figure:

* Detailed routing does not close in the L0/L3 channel, which at the plan's
  28 um holds twice the slice registers the plan expected. The LVS shorts,
  the slew misses and the router violations all lie there. Placement runs
  R7 and R8 used a 44 um channel, which the outline's spare width beside the
  macro row (about 33 to 37 um) can take.
* The slot target (58.7% against 95%) follows from the same channel load.
* Mutants: 23 of 30 caught; the seven survivors reach no output under legal
  streams (`runs/mutants.rst`).
* No whole sign-off run has finished: the run of layout S3 was stopped
  after 55 minutes, before DRC, the drop analysis and the gate-level runs
  reported.
* The floorplan check cannot yet read a routed DEF.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It generates the test streams and their expected output from the reference
model, runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants, lints the RTL, runs the four-state reset
check, synthesizes, runs the flow through global placement with its checks
(constraints, macros, supplies, floorplan, scan chains), proves the placed
netlist equal to the RTL, and runs the early sign-off on the placed layout.
It ends with a line `N passed, M failed` and takes about 20 minutes.

`make signoff-full` takes the synthesized netlist through the clock tree,
routing, fill and the GDS merge, writes the hand-off views (`make views`:
GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC), runs the whole
sign-off and then the project's own checks on the final layout.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `mce_pkg.sv` holds `SWEEP_LANES` |
| `model/` | bit-exact reference model and its checks |
| `tb/`, `tests/` | top-level testbench, stimulus generator, unit tests, failing cases of the own checks |
| `constraints/` | SDC of modes `func` and `shift`, and the layout's own set |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS and views |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | own checks: SLVT share, reset, scan chains and shift, floorplan, port registers |
| `doc/` | specification, interface, units, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | the design tools' commands, synthesis and equivalence scripts, versions |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS signs the block off. The design tools for
synthesis, place and route, simulation and equivalence are named only in
`tools/`, whose README gives their versions and which step each runs.
Verilator, Yosys, OpenROAD and KLayout serve the rest, with the ASAP7
platform of the installed flow scripts (`$FLOW_HOME`).
