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

# release 1.2: the clamp flag wired on the spares of the routed layout (layout S8)
ECO_CLAMP_OUT := build/eco/clamp
ECO_CLAMP_PATCH ?= eco/clamp_flag.txt

.PHONY: eco-clamp eco-clamp-check eco-picture

eco-clamp: $(ECO_CLAMP_OUT)/final.gds

$(ECO_CLAMP_OUT)/final.def $(ECO_CLAMP_OUT)/final.odb $(ECO_CLAMP_OUT)/final.v $(ECO_CLAMP_OUT)/final.spef $(ECO_CLAMP_OUT)/chains.txt &: \
  $(FLOW_OUT)/final.def $(FLOW_OUT)/final.odb $(call content,eco_clamp,eco/clamp_flag.tcl $(ECO_CLAMP_PATCH) flow/settings.tcl)
	rm -rf $(ECO_CLAMP_OUT)
	mkdir -p $(ECO_CLAMP_OUT)
	ECO_OUT=$(ECO_CLAMP_OUT) ECO_START=$(FLOW_OUT)/final.odb ECO_SPEF=$(FLOW_OUT)/final.spef ECO_CHAINS=$(FLOW_OUT)/chains.txt \
	  ECO_PATCH=$(ECO_CLAMP_PATCH) ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) \
	  $(PNR) -no_init -exit -threads $(BACKEND_THREADS) -log $(ECO_CLAMP_OUT)/eco.log eco/clamp_flag.tcl
	grep "^eco:" $(ECO_CLAMP_OUT)/eco.log
	$(MAKE) --no-print-directory eco-clamp-check

# picture of the change for its run record: the spares in use, the nets of the change and the nets it taps
eco-picture: runs/eco_clamp.png

runs/eco_clamp.png: $(ECO_CLAMP_OUT)/final.def $(ECO_CLAMP_PATCH) eco/picture.py
	$(PYTHON_EXE) eco/picture.py $< $(ECO_CLAMP_PATCH) $(ECO_CLAMP_OUT)/spares_used.txt $(ECO_CLAMP_OUT)/eco.png $(FLOW_LEFS)
	$(IMAGE_CONVERT) $(ECO_CLAMP_OUT)/eco.png -resize 900x -colors 64 $@

# the change holds no created, removed, moved or resized cell and routed clean
eco-clamp-check:
	$(PYTHON) eco/check_eco.py $(FLOW_OUT)/final.def $(ECO_CLAMP_OUT)/final.def $(ECO_CLAMP_OUT)/route_drc.rpt

$(ECO_CLAMP_OUT)/final.gds: $(ECO_CLAMP_OUT)/final.def $(call content,gds,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py $(FLOW_PLATFORM)/KLayout/asap7.lyt $< mce_top $@ $(FLOW_LEFS) -- $(FLOW_CELL_GDS) > $(ECO_CLAMP_OUT)/gds.log 2>&1 || (cat $(ECO_CLAMP_OUT)/gds.log; exit 1)
	cat $(ECO_CLAMP_OUT)/gds.log

# the stage's own failures, each seen once on a damaged input
# the target takes the layouts as they stand, with no prerequisites, and runs the stage only on a damaged patch, which
# stops it before any edit
ECO_CASES_OUT = $(CHECK_CASES_OUT)/eco
eco_case = $(PYTHON) eco/check_eco.py $(FLOW_OUT)/final.def $(1) $(2) > $(ECO_CASES_OUT)/$(3).log; \
  status=$$?; cat $(ECO_CASES_OUT)/$(3).log; test $$status -eq $(4) && grep -q '^eco check: $(5)' $(ECO_CASES_OUT)/$(3).log

.PHONY: eco-cases

eco-cases:
	rm -rf $(ECO_CASES_OUT)/absent
	mkdir -p $(ECO_CASES_OUT)/absent
	awk -f tests/cases/eco_created.awk $(ECO_CLAMP_OUT)/final.def > $(ECO_CASES_OUT)/created.def
	grep -q "^    - eco_clamp_buffer_0 " $(ECO_CASES_OUT)/created.def
	$(call eco_case,$(ECO_CASES_OUT)/created.def,$(ECO_CLAMP_OUT)/route_drc.rpt,created,1,FAIL.* 1 created)
	awk -f tests/cases/eco_moved.awk $(ECO_CLAMP_OUT)/final.def > $(ECO_CASES_OUT)/moved.def
	! cmp -s $(ECO_CLAMP_OUT)/final.def $(ECO_CASES_OUT)/moved.def
	$(call eco_case,$(ECO_CASES_OUT)/moved.def,$(ECO_CLAMP_OUT)/route_drc.rpt,moved,1,FAIL.* 1 moved)
	sed -f tests/cases/eco_resized.sed $(ECO_CLAMP_OUT)/final.def > $(ECO_CASES_OUT)/resized.def
	! cmp -s $(ECO_CLAMP_OUT)/final.def $(ECO_CASES_OUT)/resized.def
	$(call eco_case,$(ECO_CASES_OUT)/resized.def,$(ECO_CLAMP_OUT)/route_drc.rpt,resized,1,FAIL.* 1 resized)
	awk -f tests/cases/eco_route_violation.awk $(ECO_CLAMP_OUT)/route_drc.rpt > $(ECO_CASES_OUT)/route_drc.rpt
	$(call eco_case,$(ECO_CLAMP_OUT)/final.def,$(ECO_CASES_OUT)/route_drc.rpt,violation,1,FAIL.* 1 router violations)
	$(call eco_case,$(ECO_CLAMP_OUT)/final.def,$(ECO_CASES_OUT)/no_such_route_drc.rpt,no_report,2,the detailed router wrote no report)
	sed -f tests/cases/eco_absent_net.sed $(ECO_CLAMP_PATCH) > $(ECO_CASES_OUT)/absent_net.txt
	! cmp -s $(ECO_CLAMP_PATCH) $(ECO_CASES_OUT)/absent_net.txt
	ECO_OUT=$(ECO_CASES_OUT)/absent ECO_START=$(FLOW_OUT)/final.odb ECO_SPEF=$(FLOW_OUT)/final.spef ECO_CHAINS=$(FLOW_OUT)/chains.txt \
	  ECO_PATCH=$(ECO_CASES_OUT)/absent_net.txt ROUTE_TIME_LIMIT=60 \
	  $(PNR) -no_init -exit -threads $(PNR_THREADS) eco/clamp_flag.tcl > $(ECO_CASES_OUT)/absent/eco.log 2>&1; \
	  status=$$?; grep "^eco:" $(ECO_CASES_OUT)/absent/eco.log; \
	  test $$status -eq 1 && grep -q "^eco: FAIL, absent from the layout: net u_recon.frame_set" $(ECO_CASES_OUT)/absent/eco.log
	test ! -e $(ECO_CASES_OUT)/absent/final.odb
