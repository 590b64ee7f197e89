# switching of scan_en in mode shift on the routed layout, setup at SS and hold at FF (scripts/scan_en_timing.tcl)
# the layout is taken as it stands, with no prerequisites; the reports go to the layout's folder
.PHONY: scan-en-timing scan-en-timing-cases

scan-en-timing:
	@status=0; for corner in ss ff; do \
	  SCAN_EN_CORNER=$$corner SCAN_EN_DEF=$(LAYOUT_OUT)/final.def SCAN_EN_SPEF=$(LAYOUT_OUT)/final.spef \
	    $(OPENROAD) -no_init -exit scripts/scan_en_timing.tcl > $(LAYOUT_OUT)/scan_en_$$corner.txt 2>&1 || status=1; \
	  grep -E "^scan_en timing|^  [A-Za-z]|^setup:|^hold:" $(LAYOUT_OUT)/scan_en_$$corner.txt; \
	done; exit $$status

# scan_en arriving 4.2 ns after the edge leaves less than the tree's delay in the 5 ns cycle, so setup must fail (exit 1),
# and a corner that is not named must stop the check (exit 2)
scan-en-timing-cases:
	SCAN_EN_CORNER=ss SCAN_EN_INPUT_DELAY=4200 SCAN_EN_DEF=$(LAYOUT_OUT)/final.def SCAN_EN_SPEF=$(LAYOUT_OUT)/final.spef \
	  $(OPENROAD) -no_init -exit scripts/scan_en_timing.tcl > $(LAYOUT_OUT)/scan_en_late.txt 2>&1; test $$? -eq 1
	grep "endpoints fail at SS" $(LAYOUT_OUT)/scan_en_late.txt
	SCAN_EN_CORNER=tt SCAN_EN_DEF=$(LAYOUT_OUT)/final.def SCAN_EN_SPEF=$(LAYOUT_OUT)/final.spef \
	  $(OPENROAD) -no_init -exit scripts/scan_en_timing.tcl > $(LAYOUT_OUT)/scan_en_corner.txt 2>&1; test $$? -eq 2
