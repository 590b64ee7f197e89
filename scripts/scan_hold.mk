# buffers on the shift paths of the final layout, at most a quarter of the release's before the chains were ordered
# again after the tree (layout S8 979 and S9 2,786 by this count, 890 and 2,686 of them named as hold repair's)
ifeq ($(GRADE),2)
SCAN_HOLD_LIMIT ?= 671
else
SCAN_HOLD_LIMIT ?= 222
endif
SCAN_HOLD_CHECK = $(OPENROAD) -no_init -exit scripts/check_scan_hold.tcl

.PHONY: check-scan-hold check-scan-hold-cases

check-scan-hold:
	SCAN_DEF=$(LAYOUT_OUT)/final.def SCAN_CHAINS=$(LAYOUT_OUT)/chains.txt SCAN_HOLD_LIMIT=$(SCAN_HOLD_LIMIT) $(SCAN_HOLD_CHECK)

# release 1.2's layout S8, whose chains were ordered before the tree, must fail at the limit (exit 1), and a chain list
# with a line that is not a flop name or a missing layout must stop the check (exit 2)
# the cases take the layouts as they stand, with no prerequisites, so that they never start the flow
SCAN_HOLD_CASES_OUT = $(CHECK_CASES_OUT)/scan_hold
check-scan-hold-cases:
	mkdir -p $(SCAN_HOLD_CASES_OUT)
	SCAN_DEF=$(RELEASE_1_2_LAYOUT)/final.def SCAN_CHAINS=$(RELEASE_1_2_LAYOUT)/chains.txt SCAN_HOLD_LIMIT=$(SCAN_HOLD_LIMIT) $(SCAN_HOLD_CHECK) > $(SCAN_HOLD_CASES_OUT)/s8.log; \
	  status=$$?; grep "scan hold" $(SCAN_HOLD_CASES_OUT)/s8.log; test $$status -eq 1
	sed '2s/^/chain 9 x\n/' $(LAYOUT_OUT)/chains.txt > $(SCAN_HOLD_CASES_OUT)/unparsed.txt
	SCAN_DEF=$(LAYOUT_OUT)/final.def SCAN_CHAINS=$(SCAN_HOLD_CASES_OUT)/unparsed.txt SCAN_HOLD_LIMIT=$(SCAN_HOLD_LIMIT) $(SCAN_HOLD_CHECK); test $$? -eq 2
	SCAN_DEF=$(SCAN_HOLD_CASES_OUT)/no_such_layout.def SCAN_CHAINS=$(LAYOUT_OUT)/chains.txt SCAN_HOLD_LIMIT=$(SCAN_HOLD_LIMIT) $(SCAN_HOLD_CHECK); test $$? -eq 2
