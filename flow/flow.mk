FLOW_OUT ?= build/flow
FLOW_NETLIST ?= build/synth/mce_top.v
FLOW_SDC ?= constraints/flow.sdc
FLOW_ENV = FLOW_OUT=$(FLOW_OUT) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC)
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_STAGE = $(FLOW_ENV) $(PNR) -no_init -exit -threads $(PNR_THREADS)

.PHONY: floorplan power-grid global-place place route-estimate route-heat place-ci picture slot-map check-floorplan check-floorplan-cases check-slots check-slots-cases

floorplan: $(FLOW_OUT)/1_floorplan.odb
power-grid: $(FLOW_OUT)/2_power_grid.odb
global-place: $(FLOW_OUT)/3_global.odb
place: $(FLOW_OUT)/4_place.odb

$(FLOW_OUT)/1_floorplan.odb: $(call content,floorplan,flow/floorplan.tcl flow/scan_swap.tcl flow/settings.tcl flow/libraries.tcl flow/pin_order.txt) $(FLOW_NETLIST)
	mkdir -p $(FLOW_OUT)
	$(FLOW_STAGE) -log $(FLOW_OUT)/1_floorplan.log flow/floorplan.tcl

$(FLOW_OUT)/2_power_grid.odb: $(FLOW_OUT)/1_floorplan.odb $(call content,power_grid,flow/power_grid.tcl)
	$(FLOW_STAGE) -log $(FLOW_OUT)/2_power_grid.log flow/power_grid.tcl

$(FLOW_OUT)/3_global.odb: $(FLOW_OUT)/2_power_grid.odb $(call content,global_place,flow/global_place.tcl flow/line_slices.tcl flow/lane_slices.tcl flow/scan_stitch.tcl $(SLOT_MAP_FILE) $(FLOW_SDC))
	$(FLOW_STAGE) -log $(FLOW_OUT)/3_global.log flow/global_place.tcl

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/3_global.odb $(call content,detail_place,flow/detail_place.tcl flow/slot_residuals.tcl flow/spares.tcl)
	$(FLOW_STAGE) -log $(FLOW_OUT)/4_place.log flow/detail_place.tcl

# global routes of the placement, to judge a floorplan or placement change before the tree
route-estimate: $(FLOW_OUT)/4_place.odb flow/route_estimate.tcl
	$(FLOW_STAGE) -log $(FLOW_OUT)/route_estimate.log flow/route_estimate.tcl

# load of those routes against the tracks, drawn from their guides
route-heat: route-estimate
	$(PYTHON) flow/route_heat.py $(FLOW_OUT)/route_estimate.guide $(FLOW_OUT)/route_heat.png

# the flow through global placement, with the checks that stop a landing
# both checks run, and either fails the target
place-ci: $(FLOW_OUT)/3_global.odb
	status=0; \
	$(FLOW_STAGE) -log $(FLOW_OUT)/place_ci.log flow/ci_checks.tcl || status=1; \
	$(MAKE) check-floorplan CHECK_DEF=$(FLOW_OUT)/ci_place.def || status=1; \
	exit $$status

# slot map, generated from the macro pins and the macro plan
slot-map: $(SLOT_MAP_FILE)

$(SLOT_MAP_FILE): $(call content,slot_map,flow/slot_map.tcl flow/settings.tcl)
	$(TCLSH) flow/slot_map.tcl $(FLOW_PLATFORM) > $@.new
	mv $@.new $@

picture: runs/placement.png

# cells are drawn only from about 0.25 um a pixel, so the picture is drawn large and scaled down
IMAGE_CONVERT ?= convert
runs/placement.png: $(FLOW_OUT)/4_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/4_place.def PICTURE_WIDTH=1400 PICTURE_PNG=$(abspath $(FLOW_OUT))/placement.png $(OPENROAD) -no_init -exit flow/picture.tcl
	$(IMAGE_CONVERT) $(FLOW_OUT)/placement.png -resize 800x -colors 64 $@

# floorplan targets on a placed or routed layout
CHECK_DEF ?= $(FLOW_OUT)/4_place.def
CHECK_SETTINGS ?= flow/settings.tcl
check-floorplan:
	CHECK_DEF=$(CHECK_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# each damaged input must make the check fail on a miss, exit status 1, and not for want of an input
# the cases take the layouts as they stand, with no prerequisites, and write their copies outside the flow's folder
CHECK_CASES_OUT ?= build/check_cases
CHECK_ROUTED_DEF ?= $(FLOW_OUT)/final.def
# the macro cases follow the plan of the layout, since the row plan has no stacks
CHECK_MOVED_LOG = $(CHECK_CASES_OUT)/floorplan_stacks_moved.log
CHECK_SIDES_LOG = $(CHECK_CASES_OUT)/floorplan_sides_settings.log
check-floorplan-cases:
	mkdir -p $(CHECK_CASES_OUT)
ifeq ($(MACRO_PLAN),sides)
	CHECK_DEF=$(FLOW_OUT)/4_place.def CHECK_MOVED=$(CHECK_CASES_OUT)/floorplan_stacks_moved.def $(OPENROAD) -no_init -exit tests/cases/floorplan_stacks_moved.tcl
	CHECK_DEF=$(CHECK_CASES_OUT)/floorplan_stacks_moved.def CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_MOVED_LOG); \
	status=$$?; cat $(CHECK_MOVED_LOG); test $$status -eq 1
	grep -qF "FAIL macros: the row is off centre" $(CHECK_MOVED_LOG)
	grep -qF "FAIL macros: u_line3 is not flush with the west edge" $(CHECK_MOVED_LOG)
	grep -qF "FAIL macros: u_line0 is not fixed" $(CHECK_MOVED_LOG)
	grep -qF "FAIL macros: u_line1 is not flush with the north edge" $(CHECK_MOVED_LOG)
	grep -qF "FAIL macros: u_line2 is R0, not MX" $(CHECK_MOVED_LOG)
	grep -qF "FAIL macros: u_line2 overlaps u_line1" $(CHECK_MOVED_LOG)
	CHECK_DEF=$(FLOW_OUT)/4_place.def CHECK_SETTINGS=tests/cases/floorplan_sides_settings.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_SIDES_LOG); \
	status=$$?; cat $(CHECK_SIDES_LOG); test $$status -eq 1
	grep -qF "FAIL macros: 10 in the layout, 11 planned" $(CHECK_SIDES_LOG)
	grep -qF "wide, not the macro frame's" $(CHECK_SIDES_LOG)
	grep -qF "FAIL aprons: the apron of u_line3 runs into the halo" $(CHECK_SIDES_LOG)
	grep -qF "FAIL aprons: 0 for u_line0" $(CHECK_SIDES_LOG)
	grep -qF "FAIL aprons: 2 for u_line2" $(CHECK_SIDES_LOG)
	grep -qF "FAIL aprons: the slot map puts the face of u_line1" $(CHECK_SIDES_LOG)
	grep -qF "FAIL aprons: the apron of u_line1 leaves the core" $(CHECK_SIDES_LOG)
	grep -qF "FAIL pins: scan_out[7] reaches" $(CHECK_SIDES_LOG)
else
	sed -f tests/cases/floorplan_turned_macro.sed $(FLOW_OUT)/4_place.def > $(CHECK_CASES_OUT)/floorplan_turned_macro.def
	CHECK_DEF=$(CHECK_CASES_OUT)/floorplan_turned_macro.def CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl; test $$? -eq 1
endif
	CHECK_DEF=$(FLOW_OUT)/4_place.def CHECK_SETTINGS=tests/cases/floorplan_signals_m9.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl; test $$? -eq 1
	sed -f tests/cases/floorplan_signal_on_m8.sed $(CHECK_ROUTED_DEF) > $(CHECK_CASES_OUT)/floorplan_signal_on_m8.def
	! cmp -s $(CHECK_ROUTED_DEF) $(CHECK_CASES_OUT)/floorplan_signal_on_m8.def
	CHECK_DEF=$(CHECK_CASES_OUT)/floorplan_signal_on_m8.def CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_CASES_OUT)/floorplan_signal_on_m8.log; \
	status=$$?; cat $(CHECK_CASES_OUT)/floorplan_signal_on_m8.log; test $$status -eq 1
	grep -q "^FAIL routing: 1 signal nets above M7" $(CHECK_CASES_OUT)/floorplan_signal_on_m8.log

# sliced registers against their slots on the final layout
SLOTS_DEF ?= $(FLOW_OUT)/final.def
SLOTS_FILE ?= $(FLOW_OUT)/slots.txt
check-slots:
	SLOTS_DEF=$(SLOTS_DEF) SLOTS_FILE=$(SLOTS_FILE) $(OPENROAD) -no_init -exit scripts/check_slots.tcl

# every slot moved 5 um north, or every lane column 5 um east, must fail on the share (exit 1)
# a broken, empty or missing slot list, or a missing layout, must stop the check (exit 2)
check-slots-cases:
	mkdir -p $(CHECK_CASES_OUT)
	awk -f tests/cases/slots_shifted.awk $(SLOTS_FILE) > $(CHECK_CASES_OUT)/slots_shifted.txt
	SLOTS_DEF=$(SLOTS_DEF) SLOTS_FILE=$(CHECK_CASES_OUT)/slots_shifted.txt $(OPENROAD) -no_init -exit scripts/check_slots.tcl; test $$? -eq 1
	awk -f tests/cases/slots_lanes_shifted.awk $(SLOTS_FILE) > $(CHECK_CASES_OUT)/slots_lanes_shifted.txt
	grep -q " lane" $(CHECK_CASES_OUT)/slots_lanes_shifted.txt
	SLOTS_DEF=$(SLOTS_DEF) SLOTS_FILE=$(CHECK_CASES_OUT)/slots_lanes_shifted.txt $(OPENROAD) -no_init -exit scripts/check_slots.tcl; test $$? -eq 1
	SLOTS_DEF=$(SLOTS_DEF) SLOTS_FILE=tests/cases/slots_unparsed.txt $(OPENROAD) -no_init -exit scripts/check_slots.tcl; test $$? -eq 2
	SLOTS_DEF=$(SLOTS_DEF) SLOTS_FILE=/dev/null $(OPENROAD) -no_init -exit scripts/check_slots.tcl; test $$? -eq 2
	SLOTS_DEF=$(SLOTS_DEF) SLOTS_FILE=tests/cases/no_such_slots.txt $(OPENROAD) -no_init -exit scripts/check_slots.tcl; test $$? -eq 2
	SLOTS_DEF=$(CHECK_CASES_OUT)/no_such_layout.def SLOTS_FILE=$(SLOTS_FILE) $(OPENROAD) -no_init -exit scripts/check_slots.tcl; test $$? -eq 2
