SCAN_OUT := build/scan
SCAN_DEF ?= $(FLOW_OUT)/4_place.def
SCAN_NETLIST ?= $(FLOW_OUT)/4_place.v
SCAN_CHAINS ?= $(FLOW_OUT)/chains.txt
SCAN_THREADS ?= 4

.PHONY: scan-check scan-ci scan-shift scan-cases scan-macro-gate-cases scan-macro-cases

scan-check:
	SCAN_DEF=$(SCAN_DEF) SCAN_CHAINS=$(SCAN_CHAINS) $(OPENROAD) -no_init -exit scripts/check_chains.tcl

# the chains as the CI's global placement leaves them
scan-ci:
	$(MAKE) --no-print-directory scan-check SCAN_DEF=$(FLOW_OUT)/ci_place.def

scan-shift:
	$(PYTHON) scripts/scan_shift.py --threads $(SCAN_THREADS) $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_OUT)/shift

# one SI moved a flop back must fail both checks (exit 1), and a missing chain list must stop them (exit 2)
scan-cases:
	mkdir -p $(SCAN_OUT)
	SCAN_DEF=$(SCAN_DEF) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BROKEN=$(SCAN_OUT)/moved_si $(OPENROAD) -no_init -exit tests/cases/scan_moved_si.tcl
	SCAN_DEF=$(SCAN_OUT)/moved_si.def SCAN_CHAINS=$(SCAN_CHAINS) $(OPENROAD) -no_init -exit scripts/check_chains.tcl; test $$? -eq 1
	$(PYTHON) scripts/scan_shift.py --threads $(SCAN_THREADS) $(SCAN_OUT)/moved_si.v $(SCAN_CHAINS) $(SCAN_OUT)/shift_moved_si; test $$? -eq 1
	SCAN_DEF=$(SCAN_DEF) SCAN_CHAINS=$(SCAN_OUT)/no_such_chains.txt $(OPENROAD) -no_init -exit scripts/check_chains.tcl; test $$? -eq 2
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_OUT)/no_such_chains.txt $(SCAN_OUT)/shift_no_chains; test $$? -eq 2

# a macro gate that takes scan_en on its test pin, with its macro's ce_in and we_in tied high, must fail the shift
# simulation on the macro writes alone (exit 1)
ifeq ($(LOW_POWER),1)
scan-cases: scan-macro-cases
endif

scan-macro-cases:
	mkdir -p $(SCAN_OUT)
	awk -f tests/cases/scan_macro_write.awk $(SCAN_NETLIST) $(SCAN_NETLIST) > $(SCAN_OUT)/macro_write.v
	$(PYTHON) scripts/scan_shift.py --threads $(SCAN_THREADS) $(SCAN_OUT)/macro_write.v $(SCAN_CHAINS) $(SCAN_OUT)/shift_macro_write > $(SCAN_OUT)/shift_macro_write.log 2>&1; \
	  status=$$?; grep "^macro\|^scan shift" $(SCAN_OUT)/shift_macro_write.log; test $$status -eq 1
	grep -q "^scan shift failed: macros were written [1-9][0-9]* times" $(SCAN_OUT)/shift_macro_write.log
	! grep -q "^scan shift failed on" $(SCAN_OUT)/shift_macro_write.log

# a macro clock gate whose test enable is moved to scan_en must fail the chain check (exit 1) on that rule
scan-macro-gate-cases:
	mkdir -p $(SCAN_OUT)
	SCAN_DEF=$(SCAN_DEF) SCAN_BROKEN=$(SCAN_OUT)/macro_gate_enable $(OPENROAD) -no_init -exit tests/cases/scan_macro_gate_enable.tcl
	SCAN_DEF=$(SCAN_OUT)/macro_gate_enable.def SCAN_CHAINS=$(SCAN_CHAINS) $(OPENROAD) -no_init -exit scripts/check_chains.tcl > $(SCAN_OUT)/macro_gate_enable.log; \
	  status=$$?; grep "^FAIL\|^chain check" $(SCAN_OUT)/macro_gate_enable.log; test $$status -eq 1
	grep -q "^FAIL 1 macro clock gates have their test enable off a tie-low cell" $(SCAN_OUT)/macro_gate_enable.log

ifeq ($(LOW_POWER),1)
scan-cases: scan-macro-gate-cases
endif
