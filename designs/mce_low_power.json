{
  "top": "mce_top",
  "files": [
    "rtl/mce_pkg.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_sram_256x128.sv",
    "rtl/mce_sram_256x256.sv",
    "rtl/mce_ingress.sv",
    "rtl/mce_seq.sv",
    "rtl/mce_egress.sv",
    "rtl/mce_hist_bin.sv",
    "rtl/mce_hist_geometry.sv",
    "rtl/mce_hist.sv",
    "rtl/mce_sweep_lane.sv",
    "rtl/mce_sweep.sv",
    "rtl/mce_blend.sv",
    "rtl/mce_banks.sv",
    "rtl/mce_line_fifo.sv",
    "rtl/mce_line_arbiter.sv",
    "rtl/mce_line_window.sv",
    "rtl/mce_line_reader.sv",
    "rtl/mce_pyr_level.sv",
    "rtl/mce_pyramid.sv",
    "rtl/mce_recon.sv",
    "rtl/mce_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "defines": ["MCE_CLAMP_FLAG", "MCE_MACRO_CLOCK_GATE"],
  "bench": {"top": "mce_tb", "files": ["tb/mce_tb.sv"], "inc": [], "data": ["build/cases"], "seconds": 40,
            "defines": ["MCE_CLAMP_FLAG", "MCE_MACRO_CLOCK_GATE"],
            "plusargs": ["+test=workload", "+test=backpressure", "+test=sizes", "+test=errors",
                         "+test=reset", "+test=bins", "+test=forwarding", "+test=mixed",
                         "+test=clamp", "+test=clamp_stall", "+test=clamp_reset"]},
  "spec": "doc/spec.rst",
  "model": "model/mce_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "frame_overhead", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Image Enhancement Algorithm and FPGA Implementation for High-Sensitivity Low-Light Detection Based on Carbon-Based HGFET, Electronic Materials 6(4), 2025, section 2.3"]}
}
