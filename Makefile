# mirano-mce build

TOP := mce_top
EQUIV_OUT := build/equiv

# macro plan of the layout, release 1.0's "row" or the trial "sides", each with a layout folder and stamps of its own
MACRO_PLAN ?= row
export MACRO_PLAN
# spare pool of the layout, release 1.1's "clusters" or release 1.0's "none", which builds in folders of its own
SPARE_POOL ?= clusters
export SPARE_POOL

# speed grade: 1 is releases 1.0 to 1.2 at 943 ps, and 2 closes release 1.2's function at 870 ps in the same outline,
# pins and ports, from its own design description, in folders of its own; without GRADE, make builds grade 1
GRADE ?= 1
export GRADE
# power recovery: 1 is release 1.4, release 1.2's function with a clock gate at each macro (MCE_MACRO_CLOCK_GATE) and the
# flow's power steps, from a design description of each grade's own, in folders of its own; 0 builds releases 1.0 to 1.3
LOW_POWER ?= 1
export LOW_POWER
ifneq ($(filter-out 0 1,$(LOW_POWER)),)
$(error unknown LOW_POWER $(LOW_POWER), 0 or 1)
endif
ifeq ($(LOW_POWER),1)
ifneq ($(MACRO_PLAN)$(SPARE_POOL),rowclusters)
$(error LOW_POWER=1 keeps release 1.2's macro plan and spare pool; LOW_POWER=0 builds the others)
endif
LP := -lp
else
LP :=
endif
ifeq ($(GRADE),2)
# the constraints take the period from this variable, in synthesis, layout and sign-off alike
MCE_PERIOD_PS := 870
export MCE_PERIOD_PS
ifeq ($(LOW_POWER),1)
GRADE_DESIGN := designs/mce_sg2_low_power.json
else
GRADE_DESIGN := designs/mce_sg2.json
endif
SYNTH_OUT := build/synth-sg2$(LP)
FLOW_NETLIST := build/synth-sg2$(LP)/mce_top.v
FLOW_OUT ?= build/flow-sg2$(LP)
STAMPS := build/stamps-sg2$(LP)
VIEWS_OUT ?= build/views-sg2$(LP)
EQUIV_OUT := build/equiv-sg2$(LP)
# the grade writes its own slot map with the same script, and checks against it and hands it off
SLOT_MAP_FILE := flow/slot_map_sg2.txt
ifneq ($(MACRO_PLAN)$(SPARE_POOL),rowclusters)
$(error GRADE=2 keeps release 1.2's macro plan and spare pool)
endif
ECO := none
else ifeq ($(GRADE),1)
# grade 1 keeps 943 ps, also where a make of grade 2 calls it
unexport MCE_PERIOD_PS
ifeq ($(LOW_POWER),1)
GRADE_DESIGN := designs/mce_low_power.json
SYNTH_OUT := build/synth-lp
FLOW_NETLIST := build/synth-lp/mce_top.v
FLOW_OUT ?= build/flow-lp
STAMPS := build/stamps-lp
VIEWS_OUT ?= build/views-lp
SLOT_MAP_FILE := flow/slot_map.txt
ECO := none
endif
else
$(error unknown GRADE $(GRADE), 1 or 2)
endif

SYNTH_OUT ?= build/synth
GRADE_DESIGN ?= design.json

ifeq ($(GRADE),2)
else ifeq ($(LOW_POWER),1)
else ifeq ($(MACRO_PLAN),sides)
FLOW_OUT ?= build/flow-sides
STAMPS := build/stamps-sides
SLOT_MAP_FILE := flow/slot_map_sides.txt
else ifeq ($(SPARE_POOL),none)
FLOW_OUT ?= build/flow-no-spares
STAMPS := build/stamps-no-spares
SLOT_MAP_FILE := flow/slot_map.txt
else
FLOW_OUT ?= build/flow
STAMPS := build/stamps
SLOT_MAP_FILE := flow/slot_map.txt
endif
EQUIV_NETLIST ?= $(FLOW_OUT)/ci_place.v

# release 1.2 adds the clamp flag by a metal-only change on the spares of release 1.1's layout
# ECO=clamp takes that change as the layout of record, ECO=none the flow's own layout of release 1.1 or 1.0
# the change needs release 1.1's pool and macro plan, so it is the default only with them
ifeq ($(SPARE_POOL)$(MACRO_PLAN),clustersrow)
ECO ?= clamp
else
ECO ?= none
endif
export ECO
ifeq ($(ECO),clamp)
ifneq ($(SPARE_POOL)$(MACRO_PLAN),clustersrow)
$(error ECO=clamp needs the spare pool and macro plan of release 1.1, not SPARE_POOL=$(SPARE_POOL) MACRO_PLAN=$(MACRO_PLAN))
endif
LAYOUT_OUT := build/eco/clamp
else ifeq ($(ECO),none)
LAYOUT_OUT := $(FLOW_OUT)
else
$(error unknown ECO $(ECO), clamp or none)
endif

# the RTL with the clamp flag, synthesized with the same settings as the released logic, is the change's reference
CLAMP_DESIGN := designs/mce_clamp.json
SYNTH_CLAMP_OUT := build/synth-clamp

# sources count by content, not by date, so that a fresh checkout of the same files rebuilds nothing
# a stamp is rewritten only when the hash of its files changes, and a missing file names a stamp that no rule makes
content = $(shell mkdir -p $(STAMPS) && sums=$$(sha256sum $(2)) && sum=$$(echo "$$sums" | sha256sum) && { [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$sum" ] || echo "$$sum" > $(STAMPS)/$(1); } && echo $(STAMPS)/$(1) || echo $(STAMPS)/missing-input-of-$(1))

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/backend.mk
-include signoff/signoff.mk
-include scripts/*.mk
-include eco/*.mk
-include tests/mutants/*.mk

PYTHON ?= python3
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all synth synth-clamp lint equiv-synth equiv-place equiv-ci equiv-clamp-synth equiv-eco ci
all: synth

# synthesis
synth: $(SYNTH_OUT)/$(TOP).v
	grep -E "FLOW-040|PROOF-001" $(SYNTH_OUT)/synth.log
	cat $(SYNTH_OUT)/cells_by_unit.txt

$(SYNTH_OUT)/$(TOP).v: $(call content,synth,$(GRADE_DESIGN) $(RTL_FILES) constraints/func.sdc tools/synth.tcl)
	mkdir -p $(SYNTH_OUT)
	rm -f $@
	$(SYNTH_RUN) $(GRADE_DESIGN) $(SYNTH_OUT) $(SYNTH_THREADS) > $(SYNTH_OUT)/synth.log 2>&1 || (tail -20 $(SYNTH_OUT)/synth.log; exit 1)

synth-clamp: $(SYNTH_CLAMP_OUT)/$(TOP).v
	grep -E "FLOW-040|PROOF-001" $(SYNTH_CLAMP_OUT)/synth.log
	cat $(SYNTH_CLAMP_OUT)/cells_by_unit.txt

$(SYNTH_CLAMP_OUT)/$(TOP).v: $(call content,synth_clamp,$(CLAMP_DESIGN) $(RTL_FILES) constraints/func.sdc tools/synth.tcl)
	mkdir -p $(SYNTH_CLAMP_OUT)
	rm -f $@
	$(SYNTH_RUN) $(CLAMP_DESIGN) $(SYNTH_CLAMP_OUT) $(SYNTH_THREADS) > $(SYNTH_CLAMP_OUT)/synth.log 2>&1 || (tail -20 $(SYNTH_CLAMP_OUT)/synth.log; exit 1)

# lint of the RTL, with the macro and clock gate models
lint:
	verilator --lint-only --top-module $(TOP) $(RTL_FILES) tb/models/*.sv
	verilator --lint-only -DMCE_CLAMP_FLAG --top-module $(TOP) $(RTL_FILES) tb/models/*.sv
	verilator --lint-only -DMCE_CLAMP_FLAG -DMCE_MACRO_CLOCK_GATE --top-module $(TOP) $(RTL_FILES) tb/models/*.sv

# equivalence: the synthesized netlist against the RTL, then the placed netlist against the synthesized one
equiv-synth: $(SYNTH_OUT)/$(TOP).v
	$(EQUIV_RUN) rtl $(GRADE_DESIGN) $(SYNTH_OUT)/$(TOP).v $(EQUIV_OUT)/synth $(EQUIV_THREADS) $(SYNTH_OUT)/hints

equiv-place:
	$(EQUIV_RUN) netlist $(SYNTH_OUT)/$(TOP).v $(EQUIV_NETLIST) $(EQUIV_OUT)/place $(EQUIV_THREADS)

# the clamp flag's netlist against its RTL, and the layout's netlist after the change against that netlist
equiv-clamp-synth: $(SYNTH_CLAMP_OUT)/$(TOP).v
	$(EQUIV_RUN) rtl $(CLAMP_DESIGN) $(SYNTH_CLAMP_OUT)/$(TOP).v $(EQUIV_OUT)/clamp_synth $(EQUIV_THREADS) $(SYNTH_CLAMP_OUT)/hints

# the spare flops take the names of the registers they stand for in a copy of the netlist, so that the search pairs them
equiv-eco:
	mkdir -p $(EQUIV_OUT)
	awk 'NR == FNR { if ($$1 !~ /^#/ && NF == 2) register[$$1] = $$2; next } ($$2 in register) { print $$1, register[$$2] }' \
	  eco/clamp_registers.txt $(LAYOUT_OUT)/spares_used.txt > $(EQUIV_OUT)/eco_names.txt
	test $$(wc -l < $(EQUIV_OUT)/eco_names.txt) -eq $$(grep -c '^[a-z]' eco/clamp_registers.txt)
	$(EQUIV_RUN) eco $(SYNTH_CLAMP_OUT)/$(TOP).v $(LAYOUT_OUT)/final.v $(EQUIV_OUT)/eco $(EQUIV_THREADS) $(EQUIV_OUT)/eco_names.txt

equiv-ci:
	$(MAKE) --no-print-directory -k equiv-synth equiv-place

# the landing checks, each run even where an earlier one failed
# a step that has neither prerequisites nor a recipe yet counts as failed, not as done
# place-ci ends with the floorplan check on the layout it placed
# the steps cover release 1.4 in both grades; those that only rebuild earlier releases (equiv-clamp-synth, the
# LOW_POWER=0 builds) stay make targets outside CI
CI_STEPS := tools-check cases slvt-cases signoff-ci lint reset-xcheck reset-xcheck-cases reset-random-start reset-random-start-cases bench-blend-gate-cases synth slvt-share place-ci scan-ci equiv-ci mutant-proof mutant-proof-cases early \
  sg2-synth sg2-place-ci sg2-equiv sg2-early

# speed grade 2 in CI: its netlist at 870 ps, its flow through global placement with the floorplan check, the two
# netlists' equivalence, and its early run
.PHONY: sg2-synth sg2-place-ci sg2-equiv sg2-early
sg2-synth:
	$(MAKE) --no-print-directory GRADE=2 synth
sg2-place-ci:
	$(MAKE) --no-print-directory GRADE=2 place-ci
sg2-equiv:
	$(MAKE) --no-print-directory GRADE=2 equiv-ci
sg2-early:
	$(MAKE) --no-print-directory GRADE=2 early

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  defined=$$($(MAKE) -pq $$step 2>/dev/null | awk -v name="$$step:" \
	    'index($$0, name) == 1 { found = 1; if (length($$0) > length(name)) rule = 1; next } \
	     found && /^# +recipe to execute/ { rule = 1 } \
	     found && /^$$/ { exit } \
	     END { print rule ? 1 : 0 }'); \
	  if [ "$$defined" != 1 ]; then \
	    echo "no rule for $$step yet"; result=FAILED; \
	  elif $(MAKE) --no-print-directory $$step; then \
	    result=passed; \
	  else \
	    result=FAILED; \
	  fi; \
	  if [ $$result = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  echo "== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
