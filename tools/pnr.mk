# layout stages: floorplan, placement, clock tree, routing, final database and GDS

PNR_RUN ?= laypnr -exit -no_init -threads $(THREADS)
PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/syn/$(TOP).v
PNR_SDC ?= constraints/$(TOP)_flow.sdc
PNR_SDC_FILES := $(PNR_SDC) $(wildcard constraints/$(TOP)_func.sdc)
PNR_FLOW := flow/lib flow/$(TOP)/setup.tcl $(PNR_SDC_FILES)
PNR_STAGE = $(PNR_FLOW) flow/$(TOP)/$(1)
PNR_KEY := $(notdir $(PNR_DIR))
PICTURE_RUN ?= env QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4
export PNR_DIR PNR_NETLIST PNR_SDC

EQUIV_NETLIST = $(PNR_DIR)/2_place.v

.PHONY: floorplan place cts route pnr_picture check_floorplan check_floorplan_fails

floorplan:
	@mkdir -p $(PNR_DIR)
	scripts/stage $(PNR_KEY)_floorplan $(PNR_DIR)/1_floorplan.odb -- $(PNR_NETLIST) $(call PNR_STAGE,floorplan.tcl) flow/$(TOP)/scan.tcl flow/$(TOP)/pdn.tcl flow/$(TOP)/pins.tcl -- \
	  $(PNR_RUN) -log $(PNR_DIR)/1_floorplan.log flow/$(TOP)/floorplan.tcl

place: floorplan
	scripts/stage $(PNR_KEY)_place $(PNR_DIR)/2_place.odb -- $(PNR_DIR)/1_floorplan.odb $(call PNR_STAGE,place.tcl) flow/$(TOP)/scan.tcl flow/$(TOP)/pins.tcl -- \
	  $(PNR_RUN) -log $(PNR_DIR)/2_place.log flow/$(TOP)/place.tcl
	$(MAKE) --no-print-directory pnr_picture

cts: place
	scripts/stage $(PNR_KEY)_cts $(PNR_DIR)/3_cts.odb -- $(PNR_DIR)/2_place.odb $(call PNR_STAGE,clock.tcl) -- \
	  $(PNR_RUN) -log $(PNR_DIR)/3_cts.log flow/$(TOP)/clock.tcl

route: cts
	scripts/stage $(PNR_KEY)_route $(PNR_DIR)/4_route.odb -- $(PNR_DIR)/3_cts.odb $(call PNR_STAGE,route.tcl) -- \
	  $(PNR_RUN) -log $(PNR_DIR)/4_route.log flow/$(TOP)/route.tcl

pnr_picture:
	scripts/stage $(PNR_KEY)_picture $(PNR_DIR)/2_place.png -- $(PNR_DIR)/2_place.def flow/lib/picture.tcl -- \
	  env PICTURE_DEF=$(PNR_DIR)/2_place.def PICTURE_PNG=$(PNR_DIR)/2_place.png $(PICTURE_RUN) flow/lib/picture.tcl

check_floorplan: place
	scripts/check_floorplan flow/$(TOP)/setup.tcl $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/2_place.def

# the check must fail on a floorplan that breaks its rules, with exactly the rules listed
CHECK_CASE := tests/cases/check_floorplan

check_floorplan_fails:
	@mkdir -p $(PNR_DIR)
	@status=0; scripts/check_floorplan $(CHECK_CASE)/setup.tcl $(CHECK_CASE)/placed.def $(CHECK_CASE)/placed.def \
	  > $(PNR_DIR)/check_floorplan_case.txt || status=$$?; \
	cat $(PNR_DIR)/check_floorplan_case.txt; \
	[ $$status -eq 1 ] || { echo "check_floorplan: exit $$status on the bad case, 1 expected"; exit 1; }; \
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(PNR_DIR)/check_floorplan_case.txt | diff - $(CHECK_CASE)/expected_failures \
	  || { echo "check_floorplan: failed rules differ from $(CHECK_CASE)/expected_failures"; exit 1; }; \
	echo "check_floorplan failed the bad case on every listed rule"
