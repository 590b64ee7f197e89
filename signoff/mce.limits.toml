kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

# functional clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# input stream, and its ready
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

# output stream, and its ready through the switch's arbiter
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.400]
input_ns = [0.0, 0.470]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for static drop
[power]
macro_mw.fakeram_256x128 = 1.0
macro_mw.fakeram7_256x256 = 1.5

# worst frame period over three cycles a pixel, times the sweep lanes
[[goal]]
figure = "frame_overhead"
value = "bench_frame_overhead_cycles * bench_sweep_lanes"
max = 48000

# outline at RTL freeze: 53% starting utilization of the frozen netlist, 2:1, rounded up to the 2.16 um macro pin grid (354.24 x 177.12 um)
[[goal]]
figure = "die_area_um2"
max = 62750
