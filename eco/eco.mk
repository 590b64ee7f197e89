ECO_BASE ?= $(FLOW_OUT)
ECO_OUT ?= build/eco/rehearsal

.PHONY: eco-rehearsal

# metal-only change on a copy of the routed layout with its spare pool
# the target takes the layout as it stands, with no prerequisites, so that it never starts the flow
eco-rehearsal:
	rm -rf $(ECO_OUT)
	mkdir -p $(ECO_OUT)
	cp $(ECO_BASE)/final.odb $(ECO_OUT)/start.odb
	cp $(ECO_BASE)/final.spef $(ECO_OUT)/start.spef
	ECO_OUT=$(ECO_OUT) ECO_START=$(ECO_OUT)/start.odb ECO_SPEF=$(ECO_OUT)/start.spef ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) \
	  $(PNR) -no_init -exit -threads $(PNR_THREADS) -log $(ECO_OUT)/rehearsal.log eco/rehearsal.tcl
	$(PYTHON_EXE) flow/gds.py $(FLOW_PLATFORM)/KLayout/asap7.lyt $(ECO_OUT)/final.def mce_top $(ECO_OUT)/final.gds $(FLOW_LEFS) -- $(FLOW_CELL_GDS) > $(ECO_OUT)/gds.log 2>&1 || (cat $(ECO_OUT)/gds.log; exit 1)
	cat $(ECO_OUT)/gds.log
	grep "^eco:" $(ECO_OUT)/rehearsal.log
