BACKEND_THREADS ?= 8
LAYOUT_HOOK ?= tools/layout_hook.tcl
ROUTED_REPAIR ?= tools/routed_repair.tcl
ROUTE_TIME_LIMIT ?= 1200
BACKEND_STAGE = $(FLOW_ENV) LAYOUT_HOOK=$(LAYOUT_HOOK) ROUTED_REPAIR=$(ROUTED_REPAIR) ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) $(PNR) -no_init -exit -threads $(BACKEND_THREADS)
VIEWS_OUT ?= build/views
PYTHON_EXE ?= python3

FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram_256x128.lef $(FLOW_PLATFORM)/lef/fakeram7_256x256.lef
FLOW_CELL_GDS = $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts route finish gds views views-cases check-ports check-ports-cases signoff-full signoff-scripts routed-picture floorplan-picture clock-insertion

cts: $(FLOW_OUT)/5_cts.odb
route: $(FLOW_OUT)/6_route.odb
finish: $(FLOW_OUT)/final.def
gds: $(FLOW_OUT)/final.gds

$(FLOW_OUT)/5_cts.odb: $(FLOW_OUT)/4_place.odb $(call content,cts,flow/cts.tcl flow/port_trim.tcl flow/scan_reorder.tcl $(FLOW_SDC) $(LAYOUT_HOOK))
	$(BACKEND_STAGE) -log $(FLOW_OUT)/5_cts.log flow/cts.tcl

$(FLOW_OUT)/6_route.odb: $(FLOW_OUT)/5_cts.odb $(call content,route,flow/route.tcl flow/vt_recovery.tcl $(ROUTED_REPAIR))
	$(BACKEND_STAGE) -log $(FLOW_OUT)/6_route.log flow/route.tcl

$(FLOW_OUT)/final.def $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.v &: $(FLOW_OUT)/6_route.odb $(call content,finish,flow/finish.tcl)
	$(BACKEND_STAGE) -log $(FLOW_OUT)/final.log flow/finish.tcl

# cells come from the platform's GDS; the macros have no drawn view and stay black boxes
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def $(call content,gds,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py $(FLOW_PLATFORM)/KLayout/asap7.lyt $< mce_top $@ $(FLOW_LEFS) -- $(FLOW_CELL_GDS) > $(FLOW_OUT)/gds.log 2>&1 || (cat $(FLOW_OUT)/gds.log; exit 1)
	cat $(FLOW_OUT)/gds.log

# hand-off views
# every view comes from the released database, and the manifest ties them to the checkout and the layout
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_ENV = $(FLOW_ENV) FLOW_OUT=$(LAYOUT_OUT) VIEWS_OUT=$(VIEWS_OUT)
VIEW_FILES = mce_top.gds mce_top.lef mce_top.v mce_top.spef \
  $(foreach corner,$(VIEW_CORNERS),mce_top_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),mce_top_$(mode).sdc) \
  pin_order.txt slot_map.txt

# the spare list is a view of release 1.1's layout, which has a pool
ifneq ($(SPARE_POOL),none)
VIEW_FILES += spare_list.txt
endif

views: $(addprefix $(VIEWS_OUT)/,$(VIEW_FILES))
	$(TCLSH) scripts/check_liberty.tcl $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/mce_top_$(corner).lib)
	flow/views_manifest.sh $(VIEWS_OUT) $(LAYOUT_OUT)/final.def $(VIEW_FILES)
	cat $(VIEWS_OUT)/MANIFEST

$(VIEWS_OUT)/mce_top.gds: $(LAYOUT_OUT)/final.gds
	mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/mce_top.v: $(LAYOUT_OUT)/final.v
	mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/mce_top.spef: $(LAYOUT_OUT)/final.spef
	mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/pin_order.txt: flow/pin_order.txt
	mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/slot_map.txt: $(SLOT_MAP_FILE)
	mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/spare_list.txt: $(LAYOUT_OUT)/final.def scripts/spare_list.tcl
	mkdir -p $(VIEWS_OUT)
	SPARES_DEF=$< SPARES_LIST=$@ $(OPENROAD) -no_init -exit scripts/spare_list.tcl

$(VIEWS_OUT)/mce_top.lef: $(LAYOUT_OUT)/final.odb flow/views.tcl
	mkdir -p $(VIEWS_OUT)
	$(VIEW_ENV) $(PNR) -no_init -exit -threads $(BACKEND_THREADS) -log $(VIEWS_OUT)/views.log flow/views.tcl

$(VIEWS_OUT)/mce_top_%.sdc: constraints/%.sdc $(LAYOUT_OUT)/final.odb $(VIEWS_OUT)/mce_top.spef flow/views_sdc.tcl
	mkdir -p $(VIEWS_OUT)
	$(VIEW_ENV) VIEW_MODE=$* $(PNR) -no_init -exit -threads $(BACKEND_THREADS) -log $(VIEWS_OUT)/sdc_$*.log flow/views_sdc.tcl

$(VIEWS_OUT)/timing_model.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_OUT)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_OUT)/mce_top_%.lib: $(LAYOUT_OUT)/final.odb $(VIEWS_OUT)/mce_top.spef $(VIEWS_OUT)/timing_model.sdc flow/views_liberty.tcl
	$(VIEW_ENV) VIEW_CORNER=$* VIEW_SDC=$(VIEWS_OUT)/timing_model.sdc $(PNR) -no_init -exit -threads $(BACKEND_THREADS) -log $(VIEWS_OUT)/liberty_$*.log flow/views_liberty.tcl

# a view without hold arcs and a TT view that is a copy of SS must fail the check (exit 1), and a missing view must stop it (exit 2)
# the cases take the views as they stand, with no prerequisites, so that they never start the flow
views-cases:
	mkdir -p $(CHECK_CASES_OUT)
	sed -f tests/cases/liberty_no_hold.sed $(VIEWS_OUT)/mce_top_tt.lib > $(CHECK_CASES_OUT)/liberty_no_hold.lib
	! cmp -s $(VIEWS_OUT)/mce_top_tt.lib $(CHECK_CASES_OUT)/liberty_no_hold.lib
	$(TCLSH) scripts/check_liberty.tcl $(VIEWS_OUT)/mce_top_ss.lib $(CHECK_CASES_OUT)/liberty_no_hold.lib $(VIEWS_OUT)/mce_top_ff.lib; test $$? -eq 1
	$(TCLSH) scripts/check_liberty.tcl $(VIEWS_OUT)/mce_top_ss.lib $(VIEWS_OUT)/mce_top_ss.lib $(VIEWS_OUT)/mce_top_ff.lib; test $$? -eq 1
	$(TCLSH) scripts/check_liberty.tcl $(VIEWS_OUT)/mce_top_ss.lib $(CHECK_CASES_OUT)/no_such_view.lib $(VIEWS_OUT)/mce_top_ff.lib; test $$? -eq 2

# skew and insertion delay at the port registers
# the checks take the layout as it stands, with no prerequisites, so that a newer RTL file never starts the flow again under them
# grade 2 and release 1.4 also keep the port registers' mean arrival at SS within 10 ps of release 1.2's (273.3 ps on
# layout S8), so that the chip's tree balance carries over
ifneq ($(GRADE)$(LOW_POWER),10)
PORTS_MEAN_SS ?= 273.3
PORTS_MEAN_ALL_SS ?= 288.4
endif
PORTS_MEAN_BOUND ?= 10
check-ports:
	PORTS_DEF=$(LAYOUT_OUT)/final.def PORTS_SPEF=$(LAYOUT_OUT)/final.spef PORTS_MEAN_SS=$(PORTS_MEAN_SS) PORTS_MEAN_ALL_SS=$(PORTS_MEAN_ALL_SS) PORTS_MEAN_BOUND=$(PORTS_MEAN_BOUND) $(OPENROAD) -no_init -exit scripts/check_ports.tcl

# the same layout against a reference mean 25 ps later must fail (exit 1), as a tree 25 ps later would against the true one,
# by either count, and a reference that is not a number must stop the check (exit 2)
check-ports-cases:
	PORTS_DEF=$(LAYOUT_OUT)/final.def PORTS_SPEF=$(LAYOUT_OUT)/final.spef PORTS_MEAN_SS=298.3 PORTS_MEAN_BOUND=10 $(OPENROAD) -no_init -exit scripts/check_ports.tcl; test $$? -eq 1
	PORTS_DEF=$(LAYOUT_OUT)/final.def PORTS_SPEF=$(LAYOUT_OUT)/final.spef PORTS_MEAN_SS=late PORTS_MEAN_BOUND=10 $(OPENROAD) -no_init -exit scripts/check_ports.tcl; test $$? -eq 2
	PORTS_DEF=$(LAYOUT_OUT)/final.def PORTS_SPEF=$(LAYOUT_OUT)/final.spef PORTS_MEAN_ALL_SS=313.4 PORTS_MEAN_BOUND=10 $(OPENROAD) -no_init -exit scripts/check_ports.tcl; test $$? -eq 1

# clock arrival at the registers and at the macros, for the chip's tree, one corner a session
clock-insertion:
	for corner in ss ff; do \
	  INSERTION_CORNER=$$corner INSERTION_ODB=$(LAYOUT_OUT)/final.odb INSERTION_SPEF=$(LAYOUT_OUT)/final.spef $(PNR) -no_init -exit -threads $(BACKEND_THREADS) scripts/clock_insertion.tcl || exit 1; \
	done

# the project's own checks on the final layout and netlist, each run even where an earlier one failed
SIGNOFF_SCRIPTS = \
  "scan-check SCAN_DEF=$(LAYOUT_OUT)/final.def SCAN_CHAINS=$(LAYOUT_OUT)/chains.txt" \
  "scan-shift SCAN_NETLIST=$(LAYOUT_OUT)/final.v SCAN_CHAINS=$(LAYOUT_OUT)/chains.txt" \
  "reset-xcheck" \
  "reset-xcheck-cases" \
  "scan-en-timing" \
  "scan-en-timing-cases" \
  "slvt-share SLVT_NETLIST=$(LAYOUT_OUT)/final.v" \
  "check-floorplan CHECK_DEF=$(LAYOUT_OUT)/final.def" \
  "check-slots SLOTS_DEF=$(LAYOUT_OUT)/final.def" \
  "check-ports" \
  "check-ports-cases" \
  "check-spares SPARES_DEF=$(LAYOUT_OUT)/final.def SPARES_CHAINS=$(LAYOUT_OUT)/chains.txt" \
  "check-spares-cases"
ifeq ($(LOW_POWER),1)
SIGNOFF_SCRIPTS += "check-scan-hold" "check-scan-hold-cases"
endif
ifeq ($(ECO),clamp)
SIGNOFF_SCRIPTS += "eco-clamp-check" "eco-cases"
endif

signoff-scripts:
	@failed=""; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $${step%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# the test streams, the level from the synthesized netlist to GDS and views, then the whole sign-off run and the project's own checks
# SIGNOFF_FLAGS passes --record or --release to the run
SIGNOFF_FLAGS ?=
# the netlist that sign-off takes as the reference: the change's resynthesized RTL under ECO=clamp
ifeq ($(ECO),clamp)
SIGNOFF_SYNTH = $(SYNTH_CLAMP_OUT)/$(TOP).v
else
SIGNOFF_SYNTH = $(SYNTH_OUT)/$(TOP).v
endif

signoff-full:
	$(MAKE) --no-print-directory cases $(SIGNOFF_SYNTH) $(LAYOUT_OUT)/final.gds views
ifneq ($(GRADE)$(LOW_POWER),10)
	# the frozen table compares the layout with release 1.2's final DEF
	$(MAKE) --no-print-directory release-1-2-reference
endif
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(BACKEND_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(SIGNOFF_LEVEL) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

# picture of the routed layout for the run records
# each grade has a picture of its own
ifeq ($(GRADE)$(LOW_POWER),21)
ROUTED_PNG := runs/routed_s16.png
else ifeq ($(GRADE),2)
ROUTED_PNG := runs/routed_sg2.png
else ifeq ($(LOW_POWER),1)
ROUTED_PNG := runs/routed_s15.png
else
ROUTED_PNG := runs/routed.png
endif
routed-picture: $(ROUTED_PNG)

$(ROUTED_PNG): $(FLOW_OUT)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/final.def PICTURE_WIDTH=1400 PICTURE_PNG=$(abspath $(FLOW_OUT))/routed.png $(OPENROAD) -no_init -exit flow/picture.tcl
	$(IMAGE_CONVERT) $(FLOW_OUT)/routed.png -resize 800x -colors 64 $@

# floorplan picture for the README: units, slices, channels, macros and pin sides of the final DEF, without wires
ifeq ($(GRADE),2)
FLOORPLAN_PNG := runs/floorplan_sg2.png
else
FLOORPLAN_PNG := runs/floorplan.png
endif
floorplan-picture: $(FLOORPLAN_PNG)

$(FLOORPLAN_PNG): $(FLOW_OUT)/final.def $(FLOW_OUT)/slots.txt flow/floorplan_picture.py
	$(PYTHON_EXE) flow/floorplan_picture.py $(FLOW_OUT)/final.def $(FLOW_OUT)/slots.txt $@ $(FLOW_LEFS)
