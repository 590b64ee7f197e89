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

.PHONY: cases bench bench-build test-fullframe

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
