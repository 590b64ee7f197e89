# Speed grade 2 of mce: release 1.2's function at 1.15 GHz in the same outline, pins and ports,
# so that the one instance keeps up with four 1024x768 sensors at 120 frames/s.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

# functional clock, speed grade 2
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.870
uncertainty_ns = [0.008, 0.028]

# scan shift, as grade 1
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# input stream, and its ready: the stream switch's budgets of grade 1, unchanged in ps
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

# share of one instance's time taken by four 1024x768 sensors at 120 frames/s:
# (three cycles for each of 786,432 pixels, plus the worst overhead) x period x 480 frames a second
[[goal]]
figure = "load_4x120fps"
value = "(2359296 + bench_frame_overhead_cycles) * period_ns * 480 / 1000000000"
max = 1.0

# the outline of grade 1 (release 1.2), which the abutting stream switch's frozen pins fix
[[goal]]
figure = "die_area_um2"
max = 62750
