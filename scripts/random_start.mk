# release 1.4's reset run from random power-up states, the only start from which draw 19 of the mutant check
# changes the ports (run record Mutants, section Survivors)

.PHONY: reset-random-start reset-random-start-cases

RANDOM_START_OUT := build/random_start
RANDOM_START_HOLD := scripts/reset_assertion_hold.sv
RANDOM_START_PROGRAM := $(RANDOM_START_OUT)/design/obj/mce_tb
RANDOM_START_DRAW19 := $(RANDOM_START_OUT)/draw19
RANDOM_START_DRAW19_PROGRAM := $(RANDOM_START_DRAW19)/obj/mce_tb
RANDOM_START_CASES := $(TB_CASES)/reset_cut.out.hex $(TB_CASES)/reset_pass_two.out.hex $(TB_CASES)/reset_clean.out.hex
RANDOM_START_JOBS ?= 4

# The seeds are fixed, so a given tree gives the same power-up states every time. A change of the RTL or the
# testbench reorders the random values and can move the starts that reach draw 19, so 32 starts are run.
RANDOM_START_SEEDS := $(shell seq 1 32)
RANDOM_START_RUNS := $(foreach seed,$(RANDOM_START_SEEDS),"+test=reset +verilator+rand+reset+2 +verilator+seed+$(seed)")

$(RANDOM_START_PROGRAM): $(TB_LOW_POWER_RTL) $(TB_MODELS) $(TB_FILES) $(RANDOM_START_HOLD) $(TB_LOW_POWER_DESIGN)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(TB_VERILATOR_FLAGS) $(TB_LOW_POWER_DEFINES) --Mdir $(dir $@) -o $(notdir $@) \
	  $(TB_LOW_POWER_RTL) $(TB_MODELS) $(TB_FILES) $(RANDOM_START_HOLD) > $(RANDOM_START_OUT)/design/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(RANDOM_START_OUT)/design/build.log; exit 1; }

# draw 19: the reset term of level 2's gate enable inverted, in a copy of the banks
$(RANDOM_START_DRAW19_PROGRAM): $(TB_LOW_POWER_RTL) $(TB_MODELS) $(TB_FILES) $(RANDOM_START_HOLD) $(TB_LOW_POWER_DESIGN) tests/mutants/draw19.sed
	@mkdir -p $(dir $@)
	sed -f tests/mutants/draw19.sed rtl/mce_banks.sv > $(RANDOM_START_DRAW19)/mce_banks.sv
	@edited=$$(diff rtl/mce_banks.sv $(RANDOM_START_DRAW19)/mce_banks.sv | grep -c '^>'); \
	  test "$$edited" -eq 1 || { echo "tests/mutants/draw19.sed edits $$edited lines of rtl/mce_banks.sv, not one"; exit 1; }
	$(VERILATOR) $(TB_VERILATOR_FLAGS) $(TB_LOW_POWER_DEFINES) --Mdir $(dir $@) -o $(notdir $@) \
	  $(subst rtl/mce_banks.sv,$(RANDOM_START_DRAW19)/mce_banks.sv,$(TB_LOW_POWER_RTL)) $(TB_MODELS) $(TB_FILES) $(RANDOM_START_HOLD) \
	  > $(RANDOM_START_DRAW19)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(RANDOM_START_DRAW19)/build.log; exit 1; }

reset-random-start: $(RANDOM_START_CASES) $(RANDOM_START_PROGRAM)
	$(PYTHON) tb/run_bench.py $(RANDOM_START_PROGRAM) --design $(TB_LOW_POWER_DESIGN) --jobs $(RANDOM_START_JOBS) \
	  --logs $(RANDOM_START_OUT)/design --only $(RANDOM_START_RUNS)

# draw 19 must fail at the ports from at least one start, and no start may end on anything but the testbench's verdict
reset-random-start-cases: $(RANDOM_START_CASES) $(RANDOM_START_DRAW19_PROGRAM)
	@$(PYTHON) tb/run_bench.py $(RANDOM_START_DRAW19_PROGRAM) --design $(TB_LOW_POWER_DESIGN) --jobs $(RANDOM_START_JOBS) \
	  --logs $(RANDOM_START_DRAW19) --only $(RANDOM_START_RUNS) > $(RANDOM_START_DRAW19)/verdicts.txt; \
	  cat $(RANDOM_START_DRAW19)/verdicts.txt; \
	  starts=$(words $(RANDOM_START_SEEDS)); \
	  failed=$$(grep -c '^[+]test=reset .* BENCH FAIL: test reset ' $(RANDOM_START_DRAW19)/verdicts.txt); \
	  passed=$$(grep -cE '^[+]test=reset .* BENCH PASS( |$$)' $(RANDOM_START_DRAW19)/verdicts.txt); \
	  echo "draw 19 failed at the ports from $$failed of $$starts random starts"; \
	  test $$((failed + passed)) -eq $$starts || { echo "$$((starts - failed - passed)) starts ended without the testbench's verdict"; exit 1; }; \
	  test $$failed -gt 0
