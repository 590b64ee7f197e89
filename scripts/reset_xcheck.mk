RESET_XCHECK_OUT := build/reset_xcheck

# release 1.4, the same RTL and defines in both grades
RESET_XCHECK_LOW_POWER_DESIGN := designs/mce_low_power.json

.PHONY: reset-xcheck reset-xcheck-low-power reset-xcheck-cases
reset-xcheck: reset-xcheck-low-power
	SIM_RUN="$(SIM_RUN)" scripts/reset_xcheck.sh $(RESET_XCHECK_OUT)/design
	SIM_RUN="$(SIM_RUN)" RESET_XCHECK_DESIGN=$(CLAMP_DESIGN) scripts/reset_xcheck.sh $(RESET_XCHECK_OUT)/clamp

reset-xcheck-low-power:
	SIM_RUN="$(SIM_RUN)" RESET_XCHECK_DESIGN=$(RESET_XCHECK_LOW_POWER_DESIGN) scripts/reset_xcheck.sh $(RESET_XCHECK_OUT)/low_power

# the check must find the egress valid left without a reset and the stream ports
# taken straight from their registers (exit 1), and must fail when it has no
# simulator (exit 2). each fault is patched into fresh copies of the RTL, and a
# patch that no longer applies fails the target.
reset-xcheck-cases:
	rm -rf $(RESET_XCHECK_OUT)/unreset
	mkdir -p $(RESET_XCHECK_OUT)/unreset/source/rtl
	cp rtl/mce_egress.sv $(RESET_XCHECK_OUT)/unreset/source/rtl/
	patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- -d $(RESET_XCHECK_OUT)/unreset/source -i $(CURDIR)/tests/cases/reset_xcheck_unreset.patch || { echo "reset check case: tests/cases/reset_xcheck_unreset.patch no longer applies to rtl/mce_egress.sv"; exit 1; }
	SIM_RUN="$(SIM_RUN)" scripts/reset_xcheck.sh -r $(RESET_XCHECK_OUT)/unreset/source/rtl/mce_egress.sv $(RESET_XCHECK_OUT)/unreset; test $$? -eq 1
	grep -q "^RESET_XCHECK unknown at cycle [0-9]*: s_axis_tready=[01] m_axis_tvalid=x m_axis_tlast=0 m_axis_tuser=00$$" $(RESET_XCHECK_OUT)/unreset/sim.log
	rm -rf $(RESET_XCHECK_OUT)/ungated
	mkdir -p $(RESET_XCHECK_OUT)/ungated/source/rtl
	cp rtl/mce_ingress.sv rtl/mce_egress.sv $(RESET_XCHECK_OUT)/ungated/source/rtl/
	patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- -d $(RESET_XCHECK_OUT)/ungated/source -i $(CURDIR)/tests/cases/reset_xcheck_ungated.patch || { echo "reset check case: tests/cases/reset_xcheck_ungated.patch no longer applies to rtl/mce_ingress.sv and rtl/mce_egress.sv"; exit 1; }
	SIM_RUN="$(SIM_RUN)" scripts/reset_xcheck.sh -r $(RESET_XCHECK_OUT)/ungated/source/rtl/mce_ingress.sv -r $(RESET_XCHECK_OUT)/ungated/source/rtl/mce_egress.sv $(RESET_XCHECK_OUT)/ungated; test $$? -eq 1
	grep -q "^RESET_XCHECK active in reset at cycle [0-9]*, rst cycle 1 of reset 2 (source offering beats): s_axis_tready=1 m_axis_tvalid=0$$" $(RESET_XCHECK_OUT)/ungated/sim.log
	grep -q "^RESET_XCHECK active in reset at cycle [0-9]*, rst cycle 1 of reset 3 (both streams moving): s_axis_tready=1 m_axis_tvalid=1$$" $(RESET_XCHECK_OUT)/ungated/sim.log
	SIM_RUN= scripts/reset_xcheck.sh $(RESET_XCHECK_OUT)/no_simulator; test $$? -eq 2
