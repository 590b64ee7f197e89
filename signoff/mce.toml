include = "signoff/mce.limits.toml"
design = "designs/mce_low_power.json"

# the gate-level runs and the decks take several times the default time-outs at this size, and the RTL check's
# proof step ends by itself at 48 where 4 stopped it (runs/mutants.rst, section Run times)
patience = 48

# release 1.4: release 1.2's function with a clock gate at each macro, laid out by the flow with its power steps
# the layout folder and netlist are variables, so that the same configuration can time another database (-D layout=...)
[vars]
layout = "build/flow-lp"
netlist = "build/synth-lp/mce_top.v"

[files]
synth = "$netlist"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the outline, pins and pin order of release 1.2 (layout S8), which the abutting stream switch's frozen pins fix
[frozen]
start = "build/reference/tree/build/eco/clamp/final.def"
keep = ["pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# stream ports in shift, at their functional budgets
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.400]
input_ns = [0.0, 0.470]

# scan ports in func, at the stream budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.400]

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched during layout; the RTL has the scan ports with scan_out tied low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "outside reset pin, sampled by the two-stage synchronizer in u_sync"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "bits 15 and 14 of the last pixel lane; the input ignores the top two bits of every pixel, and in a configuration packet these bits are reserved"

[power]
workload = "test=workload"

# power recovery: at most 80% of the release's power on the workload at TT, and 90% of its power outside the macros
# (layout S8's 59.12 mW and 20.68 mW, by the sign-off command's power check)
[[goal]]
figure = "power_mw"
max = 47.29

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 18.60

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# the testbench's reset run again from twelve random power-up states (the simulator's random initial values, seeds 1
# to 12), for the mutant and coverage checks: draw 19 of the mutant check (the reset term of level 2's gate enable
# inverted) reaches the ports only from such a start, and the check's own runs start from zeros or all ones (run
# record Mutants, section Random power-up starts); the seeds come last on each run's line, so they win over the
# check's own start; the RTL's assertions wait for the end of the first reset, as in make reset-random-start
[[extra_bench]]
top = "mce_tb"
files = ["tb/mce_tb.sv", "scripts/reset_assertion_hold.sv"]
defines = ["MCE_CLAMP_FLAG", "MCE_MACRO_CLOCK_GATE"]
plusargs = [
            "+test=reset +verilator+rand+reset+2 +verilator+seed+1",
            "+test=reset +verilator+rand+reset+2 +verilator+seed+2",
            "+test=reset +verilator+rand+reset+2 +verilator+seed+3",
            "+test=reset +verilator+rand+reset+2 +verilator+seed+4",
            "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
            "+test=reset +verilator+rand+reset+2 +verilator+seed+6",
            "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
            "+test=reset +verilator+rand+reset+2 +verilator+seed+8",
            "+test=reset +verilator+rand+reset+2 +verilator+seed+9",
            "+test=reset +verilator+rand+reset+2 +verilator+seed+10",
            "+test=reset +verilator+rand+reset+2 +verilator+seed+11",
            "+test=reset +verilator+rand+reset+2 +verilator+seed+12"]
