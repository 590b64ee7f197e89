# times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

# functional period in ps: 943 for speed grade 1 (releases 1.0 to 1.2), and whatever MCE_PERIOD_PS gives where a run sets it,
# 870 for speed grade 2 (make GRADE=2, and the modes of signoff/mce_sg2.toml)
if {[info exists ::env(MCE_PERIOD_PS)]} {
  set func_period $::env(MCE_PERIOD_PS)
} else {
  set func_period 943
}

# clk_core
create_clock -name clk_core -period $func_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram views are typical only, so their arcs take 10% and their setup and hold checks grow by 10%
set fakeram [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $fakeram
set_timing_derate -late 1.10 -cell_delay $fakeram
set_timing_derate -early 1.10 -cell_check $fakeram
set_timing_derate -late 1.10 -cell_check $fakeram

# drive and load at the block edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# input stream
set outside [at_mean_arrival clk_core]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 380 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 420 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# output stream
set stream_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 400 $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max 470 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# reset
# rst_core_n is asynchronous and only enters the two-stage synchronizer, so its wire is bounded by one period and has no hold check
set_max_delay $func_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# scan ports
# scan_en is left free here, unlike in the sign-off modes, so that repair sees the shift paths for hold and builds the scan_en tree within one period
# its budget is the whole functional period, still four times tighter than shift (1000 ps in at 5000 ps), since a 380 ps input delay over 20,000 enables drove most of the repair at placement
set scan_in_ports [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 380 $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
