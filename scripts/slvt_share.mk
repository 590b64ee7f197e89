SLVT_NETLIST ?= $(SYNTH_OUT)/mce_top.v

.PHONY: slvt-share slvt-cases
slvt-share:
	$(TCLSH) scripts/slvt_share.tcl $(SLVT_NETLIST)

# the check must refuse a netlist over the limit (exit 1), and a missing or unreadable netlist (exit 2)
slvt-cases:
	$(TCLSH) scripts/slvt_share.tcl tests/cases/slvt_over.v; test $$? -eq 1
	$(TCLSH) scripts/slvt_share.tcl tests/cases/slvt_unparsed.v; test $$? -eq 2
	$(TCLSH) scripts/slvt_share.tcl tests/cases/no_such_netlist.v; test $$? -eq 2
