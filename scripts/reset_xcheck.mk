RESET_XCHECK_OUT := build/reset_xcheck

.PHONY: reset-xcheck reset-xcheck-cases
reset-xcheck:
	SIM_RUN="$(SIM_RUN)" scripts/reset_xcheck.sh $(RESET_XCHECK_OUT)/design

# the check must find the output register left without a reset (exit 1), and must fail when it has no simulator (exit 2)
reset-xcheck-cases:
	SIM_RUN="$(SIM_RUN)" scripts/reset_xcheck.sh -r tests/cases/reset_xcheck_unreset/mce_egress.sv $(RESET_XCHECK_OUT)/unreset; test $$? -eq 1
	SIM_RUN= scripts/reset_xcheck.sh $(RESET_XCHECK_OUT)/no_simulator; test $$? -eq 2
