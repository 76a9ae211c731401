# layout stages from the synthesized netlist: floorplan, placement, clock tree, routing, ECO, final database
# and GDS

PNR_RUN ?= laypnr -exit -no_init -threads $(THREADS)
PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/syn/$(TOP).v
PNR_SDC ?= constraints/$(TOP)_flow.sdc
PNR_SDC_FILES := $(PNR_SDC) $(wildcard constraints/$(TOP)_func.sdc)
PNR_FLOW := flow/lib/flow.tcl flow/$(TOP)/setup.tcl $(PNR_SDC_FILES)
PNR_STAGE = $(PNR_FLOW) flow/$(TOP)/$(1)
PNR_KEY := $(notdir $(PNR_DIR))
PICTURE_RUN ?= env QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4
export PNR_DIR PNR_NETLIST PNR_SDC

EQUIV_NETLIST = $(PNR_DIR)/2_place.v

.PHONY: floorplan place cts groute route eco final gds layout pnr_picture final_picture clock_report check_m7_tracks \
  check_layout check_floorplan check_floorplan_fails check_m7_tracks_fails clock_report_fails

floorplan:
	@mkdir -p $(PNR_DIR)
	scripts/stage $(PNR_KEY)_floorplan $(PNR_DIR)/1_floorplan.odb -- $(PNR_NETLIST) $(call PNR_STAGE,floorplan.tcl) flow/$(TOP)/scan.tcl flow/$(TOP)/pdn.tcl -- \
	  $(PNR_RUN) -log $(PNR_DIR)/1_floorplan.log flow/$(TOP)/floorplan.tcl

place: floorplan
	scripts/stage $(PNR_KEY)_place $(PNR_DIR)/2_place.odb -- $(PNR_DIR)/1_floorplan.odb $(call PNR_STAGE,place.tcl) flow/$(TOP)/scan.tcl flow/$(TOP)/spares.tcl flow/$(TOP)/pins.tcl flow/$(TOP)/gates.tcl -- \
	  $(PNR_RUN) -log $(PNR_DIR)/2_place.log flow/$(TOP)/place.tcl
	$(MAKE) --no-print-directory pnr_picture

cts: place
	scripts/stage $(PNR_KEY)_cts $(PNR_DIR)/3_cts.odb -- $(PNR_DIR)/2_place.odb $(call PNR_STAGE,clock.tcl) -- \
	  $(PNR_RUN) -log $(PNR_DIR)/3_cts.log flow/$(TOP)/clock.tcl

groute: cts
	scripts/stage $(PNR_KEY)_groute $(PNR_DIR)/4_groute.odb -- $(PNR_DIR)/3_cts.odb $(call PNR_STAGE,global_route.tcl) -- \
	  $(PNR_RUN) -log $(PNR_DIR)/4_groute.log flow/$(TOP)/global_route.tcl

route: groute
	scripts/stage $(PNR_KEY)_route $(PNR_DIR)/4_route.odb -- $(PNR_DIR)/4_groute.odb $(call PNR_STAGE,route.tcl) -- \
	  $(PNR_RUN) -log $(PNR_DIR)/4_route.log flow/$(TOP)/route.tcl

eco: route
	scripts/stage $(PNR_KEY)_eco $(PNR_DIR)/4_eco.odb -- $(PNR_DIR)/4_route.odb $(call PNR_STAGE,eco.tcl) -- \
	  env ECO_INPUT=4_route $(PNR_RUN) -log $(PNR_DIR)/4_eco.log flow/$(TOP)/eco.tcl

final: eco
	scripts/stage $(PNR_KEY)_final $(PNR_DIR)/final.def -- $(PNR_DIR)/4_eco.odb $(call PNR_STAGE,final.tcl) -- \
	  $(PNR_RUN) -log $(PNR_DIR)/5_final.log flow/$(TOP)/final.tcl
	$(MAKE) --no-print-directory final_picture

# GDS of the routed DEF: KLayout with the kit's layer map and cell libraries
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
GDS_RUN ?= $(PYTHON_EXE) scripts/merge_gds
GDS_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_CELLS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: final
	scripts/stage $(PNR_KEY)_gds $(PNR_DIR)/final.gds -- $(PNR_DIR)/final.def scripts/merge_gds -- \
	  $(GDS_RUN) $(PLATFORM_DIR)/KLayout/asap7.lyt $(PNR_DIR)/final.gds $(PNR_DIR)/final.def --lef $(GDS_LEF) --gds $(GDS_CELLS)

layout: gds
	$(MAKE) --no-print-directory check_layout

pnr_picture:
	scripts/stage $(PNR_KEY)_picture $(PNR_DIR)/2_place.png -- $(PNR_DIR)/2_place.def flow/lib/picture.tcl -- \
	  env PICTURE_DEF=$(PNR_DIR)/2_place.def PICTURE_PNG=$(PNR_DIR)/2_place.png $(PICTURE_RUN) flow/lib/picture.tcl

final_picture:
	scripts/stage $(PNR_KEY)_final_picture $(PNR_DIR)/final.png -- $(PNR_DIR)/final.def flow/lib/picture.tcl -- \
	  env PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=$(PNR_DIR)/final.png $(PICTURE_RUN) flow/lib/picture.tcl

# checks of the routed layout: reserved tracks, clock tree, floorplan rules with scan and threshold voltages
check_layout: check_m7_tracks clock_report
	scripts/check_floorplan flow/$(TOP)/setup.tcl $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/final.def

check_m7_tracks: final
	scripts/check_m7_tracks flow/$(TOP)/setup.tcl $(PNR_DIR)/final.def

CLOCK_STAGE ?= 5_final

clock_report: final
	CLOCK_STAGE=$(CLOCK_STAGE) $(PNR_RUN) -log $(PNR_DIR)/$(CLOCK_STAGE)_clock.log flow/lib/clock_report.tcl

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

# the same for the reserved-track check and the clock report on their bad cases
M7_CASE := tests/cases/check_m7_tracks
CLOCK_CASE := tests/cases/clock_report

check_m7_tracks_fails:
	@mkdir -p $(PNR_DIR)
	@status=0; scripts/check_m7_tracks $(M7_CASE)/setup.tcl $(M7_CASE)/routed.def > $(PNR_DIR)/check_m7_tracks_case.txt || status=$$?; \
	cat $(PNR_DIR)/check_m7_tracks_case.txt; \
	[ $$status -eq 1 ] || { echo "check_m7_tracks: exit $$status on the bad case, 1 expected"; exit 1; }; \
	grep '^FAIL ' $(PNR_DIR)/check_m7_tracks_case.txt | sed 's/ at x.*//' | diff - $(M7_CASE)/expected_failures \
	  || { echo "check_m7_tracks: failures differ from $(M7_CASE)/expected_failures"; exit 1; }; \
	echo "check_m7_tracks failed the bad case on every listed shape"

clock_report_fails:
	@mkdir -p $(PNR_DIR)/case
	@status=0; PNR_DIR=$(PNR_DIR)/case PNR_SDC=$(CLOCK_CASE)/case.sdc CLOCK_NETLIST=$(CLOCK_CASE)/skewed.v \
	  $(PNR_RUN) -log $(PNR_DIR)/case/clock_report.log flow/lib/clock_report.tcl > /dev/null || status=$$?; \
	grep '^FAIL' $(PNR_DIR)/case/reports/skewed_clock.rpt; \
	[ $$status -eq 1 ] || { echo "clock_report: exit $$status on the bad case, 1 expected"; exit 1; }; \
	while read -r expected; do grep -q "^FAIL $$expected" $(PNR_DIR)/case/reports/skewed_clock.rpt \
	  || { echo "clock_report: no failure '$$expected'"; exit 1; }; done < $(CLOCK_CASE)/expected_failures; \
	echo "clock_report failed the bad case on every listed limit"
