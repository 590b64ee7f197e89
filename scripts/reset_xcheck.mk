RESET_XCHECK_OUT := build/reset_xcheck

# release 1.4, the same RTL and defines in both grades
RESET_XCHECK_LOW_POWER_DESIGN := designs/mce_low_power.json

.PHONY: reset-xcheck reset-xcheck-low-power reset-xcheck-cases
reset-xcheck: reset-xcheck-low-power
	SIM_RUN="$(SIM_RUN)" scripts/reset_xcheck.sh $(RESET_XCHECK_OUT)/design
	SIM_RUN="$(SIM_RUN)" RESET_XCHECK_DESIGN=$(CLAMP_DESIGN) scripts/reset_xcheck.sh $(RESET_XCHECK_OUT)/clamp

reset-xcheck-low-power:
	SIM_RUN="$(SIM_RUN)" RESET_XCHECK_DESIGN=$(RESET_XCHECK_LOW_POWER_DESIGN) scripts/reset_xcheck.sh $(RESET_XCHECK_OUT)/low_power

# the check must find the egress valid left without a reset (exit 1), and must fail when it has no simulator (exit 2)
# the fault is patched into a fresh copy of the egress, and a patch that no longer applies fails the target
reset-xcheck-cases:
	rm -rf $(RESET_XCHECK_OUT)/unreset
	mkdir -p $(RESET_XCHECK_OUT)/unreset/source/rtl
	cp rtl/mce_egress.sv $(RESET_XCHECK_OUT)/unreset/source/rtl/
	patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- -d $(RESET_XCHECK_OUT)/unreset/source -i $(CURDIR)/tests/cases/reset_xcheck_unreset.patch || { echo "reset check case: tests/cases/reset_xcheck_unreset.patch no longer applies to rtl/mce_egress.sv"; exit 1; }
	SIM_RUN="$(SIM_RUN)" scripts/reset_xcheck.sh -r $(RESET_XCHECK_OUT)/unreset/source/rtl/mce_egress.sv $(RESET_XCHECK_OUT)/unreset; test $$? -eq 1
	grep -q "^RESET_XCHECK active in reset at cycle [0-9]*: s_axis_tready=0 m_axis_tvalid=x$$" $(RESET_XCHECK_OUT)/unreset/sim.log
	SIM_RUN= scripts/reset_xcheck.sh $(RESET_XCHECK_OUT)/no_simulator; test $$? -eq 2
