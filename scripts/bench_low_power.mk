# release 1.4's bench targets, beside the locked testbench's own make file

.PHONY: bench-low-power bench-blend-gate-cases

# release 1.4, release 1.2 with the macro clock gates, from its own description with its defines, and all of its runs
TB_LOW_POWER_DESIGN := designs/mce_low_power.json
TB_LOW_POWER_BUILD := build/tb-lp
TB_LOW_POWER_PROGRAM := $(TB_LOW_POWER_BUILD)/obj/mce_tb
TB_LOW_POWER_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TB_LOW_POWER_DESIGN)"))["files"]))')
TB_LOW_POWER_DEFINES = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(TB_LOW_POWER_DESIGN)")); \
	print(" ".join("-D" + name for name in dict.fromkeys(design.get("defines", []) + design["bench"].get("defines", []))))')

$(TB_LOW_POWER_PROGRAM): $(TB_LOW_POWER_RTL) $(TB_MODELS) $(TB_FILES) $(TB_LOW_POWER_DESIGN)
	@mkdir -p $(TB_LOW_POWER_BUILD)
	$(VERILATOR) $(TB_VERILATOR_FLAGS) $(TB_LOW_POWER_DEFINES) --Mdir $(dir $@) -o $(notdir $@) $(TB_LOW_POWER_RTL) $(TB_MODELS) $(TB_FILES) > $(TB_LOW_POWER_BUILD)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(TB_LOW_POWER_BUILD)/build.log; exit 1; }

bench-low-power: cases $(TB_LOW_POWER_PROGRAM)
	$(PYTHON) tb/run_bench.py $(TB_LOW_POWER_PROGRAM) --design $(TB_LOW_POWER_DESIGN) --jobs $(TB_JOBS) --logs $(TB_LOW_POWER_BUILD)

# a blend gate that closes while a request is still in the pipeline must fail the workload, which shows that the bench
# sees the gate's enable
TB_SHORT_GATE_BUILD := build/tb-lp-short-gate
TB_SHORT_GATE_PROGRAM := $(TB_SHORT_GATE_BUILD)/obj/mce_tb

bench-blend-gate-cases: cases
	mkdir -p $(TB_SHORT_GATE_BUILD)
	sed -f tests/cases/blend_gate_short.sed rtl/mce_blend.sv > $(TB_SHORT_GATE_BUILD)/mce_blend.sv
	! cmp -s rtl/mce_blend.sv $(TB_SHORT_GATE_BUILD)/mce_blend.sv
	$(VERILATOR) $(TB_VERILATOR_FLAGS) $(TB_LOW_POWER_DEFINES) --Mdir $(dir $(TB_SHORT_GATE_PROGRAM)) -o $(notdir $(TB_SHORT_GATE_PROGRAM)) \
	  $(subst rtl/mce_blend.sv,$(TB_SHORT_GATE_BUILD)/mce_blend.sv,$(TB_LOW_POWER_RTL)) $(TB_MODELS) $(TB_FILES) > $(TB_SHORT_GATE_BUILD)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(TB_SHORT_GATE_BUILD)/build.log; exit 1; }
	$(PYTHON) tb/run_bench.py $(TB_SHORT_GATE_PROGRAM) --design $(TB_LOW_POWER_DESIGN) --jobs 1 --logs $(TB_SHORT_GATE_BUILD) --only +test=workload; \
	  test $$? -ne 0
