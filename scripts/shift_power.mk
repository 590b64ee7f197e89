# power in mode shift at TT on the routed layout, a vectorless estimate for the integration notes (scripts/shift_power.tcl)
# the layout is taken as it stands, with no prerequisites; the report goes to the layout's folder
.PHONY: shift-power

shift-power:
	POWER_DEF=$(LAYOUT_OUT)/final.def POWER_SPEF=$(LAYOUT_OUT)/final.spef $(OPENROAD) -no_init -exit scripts/shift_power.tcl > $(LAYOUT_OUT)/shift_power.txt 2>&1 || { tail -5 $(LAYOUT_OUT)/shift_power.txt; exit 1; }
	grep -A12 "^shift power at TT" $(LAYOUT_OUT)/shift_power.txt
