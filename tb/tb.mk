VERILATOR ?= verilator
PYTHON ?= python3
TB_JOBS ?= 3

TB_BUILD := build/tb
TB_CASES := build/cases
TB_PROGRAM := $(TB_BUILD)/obj/mce_tb

# the lanes that the status packets report, as the package sets them
TB_LANES := $(shell sed -n 's/^ *parameter int SWEEP_LANES *= *\([0-9][0-9]*\).*/\1/p' rtl/mce_pkg.sv)

TB_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv tb/models/ICGx1_ASAP7_75t_R.sv
TB_FILES := tb/mce_tb.sv

TB_CASE_NAMES := $(shell $(PYTHON) tests/cases/make_cases.py --list)
TB_CASE_INPUTS := $(TB_CASE_NAMES:%=$(TB_CASES)/%.in.hex)
TB_CASE_OUTPUTS := $(TB_CASE_NAMES:%=$(TB_CASES)/%.out.hex)

# same options as the sign-off build of the bench
TB_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --top-module mce_tb \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--x-initial unique --x-assign unique -Irtl \
	-j $(TB_JOBS) --build-jobs $(TB_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: cases bench bench-build test-fullframe bench-clamp bench-clamp-released

cases: $(TB_CASE_OUTPUTS)

# the generator rewrites only the files that change, so the model reruns only for those
$(TB_CASES)/.inputs: tests/cases/make_cases.py tests/cases/cases.toml
	$(PYTHON) tests/cases/make_cases.py $(TB_CASES) $(TB_CASE_NAMES)
	touch $@

$(TB_CASE_INPUTS): $(TB_CASES)/.inputs ;

$(TB_CASES)/%.out.hex: $(TB_CASES)/%.in.hex model/mce_model.py rtl/mce_pkg.sv
	$(PYTHON) model/mce_model.py --lanes $(TB_LANES) $< $@

bench-build: $(TB_PROGRAM)

$(TB_PROGRAM): $(TB_RTL) $(TB_MODELS) $(TB_FILES) design.json
	@mkdir -p $(TB_BUILD)
	$(VERILATOR) $(TB_VERILATOR_FLAGS) --Mdir $(dir $(TB_PROGRAM)) -o $(notdir $(TB_PROGRAM)) $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(TB_BUILD)/build.log; exit 1; }

bench: cases $(TB_PROGRAM)
	$(PYTHON) tb/run_bench.py $(TB_PROGRAM) --jobs $(TB_JOBS) --logs $(TB_BUILD)

# one 1024x768 frame, too long for the sign-off bench
test-fullframe: $(TB_CASES)/fullframe.out.hex $(TB_PROGRAM)
	$(PYTHON) tb/run_bench.py $(TB_PROGRAM) --jobs 1 --minutes 30 --logs $(TB_BUILD) --only +test=fullframe

$(TB_CASES)/fullframe.in.hex: tests/cases/make_cases.py tests/cases/cases.toml
	$(PYTHON) tests/cases/make_cases.py $(TB_CASES) fullframe

# release 1.2, built from the clamp flag's description with its defines, and all of its runs
TB_CLAMP_DESIGN := designs/mce_clamp.json
TB_CLAMP_BUILD := build/tb-clamp
TB_CLAMP_PROGRAM := $(TB_CLAMP_BUILD)/obj/mce_tb
TB_CLAMP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TB_CLAMP_DESIGN)"))["files"]))')
TB_CLAMP_DEFINES = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(TB_CLAMP_DESIGN)")); \
	print(" ".join("-D" + name for name in dict.fromkeys(design.get("defines", []) + design["bench"].get("defines", []))))')

$(TB_CLAMP_PROGRAM): $(TB_CLAMP_RTL) $(TB_MODELS) $(TB_FILES) $(TB_CLAMP_DESIGN)
	@mkdir -p $(TB_CLAMP_BUILD)
	$(VERILATOR) $(TB_VERILATOR_FLAGS) $(TB_CLAMP_DEFINES) --Mdir $(dir $@) -o $(notdir $@) $(TB_CLAMP_RTL) $(TB_MODELS) $(TB_FILES) > $(TB_CLAMP_BUILD)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(TB_CLAMP_BUILD)/build.log; exit 1; }

bench-clamp: cases $(TB_CLAMP_PROGRAM)
	$(PYTHON) tb/run_bench.py $(TB_CLAMP_PROGRAM) --design $(TB_CLAMP_DESIGN) --jobs $(TB_JOBS) --logs $(TB_CLAMP_BUILD)

# The runs that release 1.2 adds, on the release 1.1 RTL with the bench checking the
# flag. Every run must fail on the clamp flag, which shows that the flag is checked.
TB_RELEASED_BUILD := build/tb-clamp-released
TB_RELEASED_PROGRAM := $(TB_RELEASED_BUILD)/obj/mce_tb
TB_CLAMP_RUNS = $(shell $(PYTHON) -c 'import json; old = json.load(open("design.json"))["bench"]["plusargs"]; \
	print(" ".join(entry for entry in json.load(open("$(TB_CLAMP_DESIGN)"))["bench"]["plusargs"] if entry not in old))')

$(TB_RELEASED_PROGRAM): $(TB_RTL) $(TB_MODELS) $(TB_FILES) design.json
	@mkdir -p $(TB_RELEASED_BUILD)
	$(VERILATOR) $(TB_VERILATOR_FLAGS) -GCLAMP_FLAG=1 --Mdir $(dir $@) -o $(notdir $@) $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $(TB_RELEASED_BUILD)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(TB_RELEASED_BUILD)/build.log; exit 1; }

bench-clamp-released: cases $(TB_RELEASED_PROGRAM)
	@test -n "$(TB_CLAMP_RUNS)" || { echo "$(TB_CLAMP_DESIGN) adds no runs to design.json"; exit 2; }
	$(PYTHON) tb/run_bench.py $(TB_RELEASED_PROGRAM) --jobs $(TB_JOBS) --logs $(TB_RELEASED_BUILD) \
		--only $(TB_CLAMP_RUNS) --expect-fail 'status clamp flag: expected 1, got 0'
