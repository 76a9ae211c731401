TOP := embrasure_rf
THREADS ?= 8
SHELL := /bin/bash

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# sign-off of release 1.1, built by its ECO in eco/1.1, and of the compact 1 GHz part, which the working
# RTL and flow build
SIGNOFF_CONFIG_11 := signoff/$(TOP).toml
COMPACT_NAME := $(TOP)-compact
SIGNOFF_CONFIG ?= signoff/$(COMPACT_NAME).toml

.PHONY: all ci model sim synth floorplan place signoff
all: place

include tools/tools.mk
-include tools/sim.mk
-include tools/scan.mk
-include tools/pnr.mk
-include tools/eco.mk
-include tools/spare_trial.mk
-include flow/eco_repair.mk
-include tools/views.mk
-include eco/1.1/eco.mk
-include model/model.mk
-include scripts/drc_windows.mk
-include scripts/power_kinds.mk
-include scripts/region_budget.mk
-include scripts/read_check.mk
-include scripts/workload_copies.mk
-include scripts/bench_collectors.mk
-include releases/release.mk

# the layout starts from the synthesized netlist
floorplan: synth

# placed design checks: complete and matching constraints, legal macros, connected supplies
.PHONY: check_place check_place_fails
check_place: place
	PNR_DIR=$(PNR_DIR) PNR_SDC=$(PNR_SDC) $(PNR_RUN) -log $(PNR_DIR)/check_place.log flow/$(TOP)/check_place.tcl

# each bad case must stop the check with its own message
CHECK_PLACE_CASES := unmatched:match.nothing unconstrained:unconstrained.or.unclocked

check_place_fails: place
	@for entry in $(CHECK_PLACE_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  log=$(PNR_DIR)/check_place_$$case.log; \
	  if PNR_DIR=$(PNR_DIR) PNR_SDC=tests/cases/check_place/$$case.sdc $(PNR_RUN) flow/$(TOP)/check_place.tcl > $$log 2>&1; then \
	    echo "check_place passed the bad case $$case"; exit 1; \
	  fi; \
	  grep -q "$$expected" $$log || { echo "check_place failed the bad case $$case without '$$expected'"; exit 1; }; \
	  echo "check_place fails the bad case $$case as expected"; \
	done

# hold cells of the routed netlist by the path they pad
HOLD_NETLIST ?= $(PNR_DIR)/final.v
HOLD_CASE := tests/cases/hold_cells

.PHONY: hold_cells hold_cells_fails
hold_cells:
	scripts/hold_cells flow/$(TOP)/setup.tcl $(HOLD_NETLIST)

# the small case must give its listed counts, and each bad case must stop the count with its own message
hold_cells_fails:
	@mkdir -p $(PNR_DIR)
	@scripts/hold_cells flow/$(TOP)/setup.tcl $(HOLD_CASE)/small.v > $(PNR_DIR)/hold_cells_small.txt \
	  || { cat $(PNR_DIR)/hold_cells_small.txt; echo "hold_cells failed on the small case"; exit 1; }
	@diff $(PNR_DIR)/hold_cells_small.txt $(HOLD_CASE)/small.expected \
	  || { echo "hold_cells: counts of the small case differ from $(HOLD_CASE)/small.expected"; exit 1; }
	@while read -r case expected; do \
	  log=$(PNR_DIR)/hold_cells_$$case.txt; \
	  status=0; scripts/hold_cells flow/$(TOP)/setup.tcl $(HOLD_CASE)/$$case.v > $$log 2>&1 || status=$$?; \
	  cat $$log; \
	  [ $$status -eq 1 ] || { echo "hold_cells: exit $$status on the bad case $$case, 1 expected"; exit 1; }; \
	  grep -q -- "$$expected" $$log || { echo "hold_cells failed the bad case $$case without '$$expected'"; exit 1; }; \
	done < $(HOLD_CASE)/expected_failures
	@echo "hold_cells counts the small case and fails every bad case as expected"

# hand-off models against the block's netlist and parasitics, port group by port group: setup at
# SS, hold at FF, with the tolerances derived in doc/integration.rst
MODELS_DIR ?= build/check_models
# the views and setup of another build, such as release 1.1's
MODELS_VIEWS ?= views_files
MODELS_SETUP ?= flow/$(TOP)/setup.tcl
MODELS_SETUP_TOLERANCE := 18
MODELS_HOLD_TOLERANCE := 13
MODELS_TIME := scripts/check_models time
MODELS_COMPARE := scripts/check_models compare $(MODELS_SETUP_TOLERANCE) $(MODELS_HOLD_TOLERANCE)
MODELS_CASE := tests/cases/check_models
MODELS_NETLIST = scripts/stage $(subst /,-,$(MODELS_DIR))_netlist_$(1) $(MODELS_DIR)/netlist_$(1).txt -- \
  $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_$(1).spef $(VIEWS_DIR)/$(TOP)$(if $(filter ff,$(1)),_ff).sdc $(MODELS_SETUP) scripts/check_models -- \
  $(MODELS_TIME) netlist $(1) $(MODELS_SETUP) $(VIEWS_DIR) $(MODELS_DIR)/netlist_$(1).txt

.PHONY: check_models_netlist check_models check_models_fails
check_models_netlist: $(MODELS_VIEWS)
	@mkdir -p $(MODELS_DIR)
	$(call MODELS_NETLIST,ss) & slow=$$!; $(call MODELS_NETLIST,ff) & fast=$$!; wait $$slow && wait $$fast

check_models: check_models_netlist
	$(MODELS_TIME) model ss $(MODELS_SETUP) $(VIEWS_DIR) $(MODELS_DIR)/model_ss.txt
	$(MODELS_TIME) model ff $(MODELS_SETUP) $(VIEWS_DIR) $(MODELS_DIR)/model_ff.txt
	set -o pipefail; $(MODELS_COMPARE) $(MODELS_DIR)/model_ss.txt $(MODELS_DIR)/netlist_ss.txt $(MODELS_DIR)/model_ff.txt \
	  $(MODELS_DIR)/netlist_ff.txt | tee $(MODELS_DIR)/compare.txt

# a copy of the SS model with the late clock-to-output arc of iss_ready 30 ps slower must fail the
# ready outputs' setup, and nothing else
check_models_fails: check_models_netlist
	python3 $(MODELS_CASE)/slow_arc.py $(VIEWS_DIR)/$(TOP)_ss.lib $(MODELS_DIR)/slow_arc_ss.lib iss_ready 30
	$(MODELS_TIME) model ss flow/$(TOP)/setup.tcl $(VIEWS_DIR) $(MODELS_DIR)/slow_arc_ss.txt $(MODELS_DIR)/slow_arc_ss.lib
	$(MODELS_TIME) model ff flow/$(TOP)/setup.tcl $(VIEWS_DIR) $(MODELS_DIR)/model_ff.txt
	@status=0; $(MODELS_COMPARE) $(MODELS_DIR)/slow_arc_ss.txt $(MODELS_DIR)/netlist_ss.txt $(MODELS_DIR)/model_ff.txt \
	  $(MODELS_DIR)/netlist_ff.txt > $(MODELS_DIR)/slow_arc.txt || status=$$?; \
	cat $(MODELS_DIR)/slow_arc.txt; \
	[ $$status -eq 1 ] || { echo "check_models: exit $$status on the slow arc, 1 expected"; exit 1; }; \
	sed -n 's/^FAIL \([^ ]* [^:]*\):.*/\1/p' $(MODELS_DIR)/slow_arc.txt | diff - $(MODELS_CASE)/expected_failures \
	  || { echo "check_models: failed groups differ from $(MODELS_CASE)/expected_failures"; exit 1; }; \
	echo "check_models failed the slow arc in the listed group"

# flat timing of the handed-off netlist, parasitics and constraints against sign-off's port slack, setup
# at SS and hold at FF, with sign-off's port driver and load on both sides. Sign-off's side is the same
# timing on its own parasitics and effective constraints, held to the port slacks of its slack table. A
# port fails when the views read more than PORT_SLACK_LIMIT ps more slack than sign-off
PORT_SLACK_DIR ?= build/check_port_slack
PORT_SLACK_VIEWS ?= views_files
PORT_SLACK_RUN ?= build/signoff/$(COMPACT_NAME)
PORT_SLACK_LIMIT := 3
PORT_SLACK_CASE := tests/cases/check_port_slack
PORT_SLACK_PORT := alu_wb_data[17]
PORT_SLACK_CORNER = $(if $(filter ss,$(1)),SS,FF)
PORT_SLACK_EFFECTIVE = $(PORT_SLACK_RUN)/timing/func/$(call PORT_SLACK_CORNER,$(1))/effective.sdc
# $(1) result, $(2) corner, $(3) netlist, $(4) parasitics, $(5) constraints and $(6) their time unit
PORT_SLACK_TIME = scripts/stage $(subst /,-,$(PORT_SLACK_DIR))_$(1) $(PORT_SLACK_DIR)/$(1).txt -- \
  $(3) $(4) $(5) $(call PORT_SLACK_EFFECTIVE,$(2)) flow/$(TOP)/setup.tcl scripts/check_port_slack -- \
  scripts/check_port_slack time $(2) flow/$(TOP)/setup.tcl $(3) $(4) $(5) $(6) $(call PORT_SLACK_EFFECTIVE,$(2)) \
  $(PORT_SLACK_DIR)/$(1).txt
PORT_SLACK_VIEWS_TIME = $(call PORT_SLACK_TIME,views_$(1),$(1),$(VIEWS_DIR)/$(TOP).v,$(VIEWS_DIR)/$(TOP)_$(1).spef,$(VIEWS_DIR)/$(TOP)$(if $(filter ff,$(1)),_ff).sdc,ps)
PORT_SLACK_SIGNOFF_TIME = $(call PORT_SLACK_TIME,signoff_$(1),$(1),$(PORT_SLACK_RUN)/layout/final.v,$(PORT_SLACK_RUN)/parasitics/$(call PORT_SLACK_CORNER,$(1)).spef,$(call PORT_SLACK_EFFECTIVE,$(1)),ns)
PORT_SLACK_COMPARE = scripts/check_port_slack compare $(PORT_SLACK_LIMIT) $(PORT_SLACK_RUN)

.PHONY: check_port_slack_timing check_port_slack check_port_slack_fails
# four timer runs of one thread each, side by side
check_port_slack_timing: $(PORT_SLACK_VIEWS)
	@mkdir -p $(PORT_SLACK_DIR)
	$(call PORT_SLACK_VIEWS_TIME,ss) & views_ss=$$!; $(call PORT_SLACK_VIEWS_TIME,ff) & views_ff=$$!; \
	$(call PORT_SLACK_SIGNOFF_TIME,ss) & signoff_ss=$$!; $(call PORT_SLACK_SIGNOFF_TIME,ff) & signoff_ff=$$!; \
	status=0; for job in $$views_ss $$views_ff $$signoff_ss $$signoff_ff; do wait $$job || status=1; done; exit $$status

check_port_slack: check_port_slack_timing
	set -o pipefail; $(PORT_SLACK_COMPARE) $(PORT_SLACK_DIR)/views_ss.txt $(PORT_SLACK_DIR)/signoff_ss.txt \
	  $(PORT_SLACK_DIR)/views_ff.txt $(PORT_SLACK_DIR)/signoff_ff.txt | tee $(PORT_SLACK_DIR)/compare.txt

# a copy of the SS constraints with the maximum input delay of one port 10 ps smaller must fail that port's
# setup, and no port that passes with the views as built
check_port_slack_fails: check_port_slack_timing
	python3 $(PORT_SLACK_CASE)/early_input.py $(VIEWS_DIR)/$(TOP).sdc $(PORT_SLACK_DIR)/early_input.sdc '$(PORT_SLACK_PORT)' 10
	$(call PORT_SLACK_TIME,early_input_ss,ss,$(VIEWS_DIR)/$(TOP).v,$(VIEWS_DIR)/$(TOP)_ss.spef,$(PORT_SLACK_DIR)/early_input.sdc,ps)
	@$(PORT_SLACK_COMPARE) $(PORT_SLACK_DIR)/views_ss.txt $(PORT_SLACK_DIR)/signoff_ss.txt $(PORT_SLACK_DIR)/views_ff.txt \
	  $(PORT_SLACK_DIR)/signoff_ff.txt > $(PORT_SLACK_DIR)/as_built.txt || true; \
	status=0; $(PORT_SLACK_COMPARE) $(PORT_SLACK_DIR)/early_input_ss.txt $(PORT_SLACK_DIR)/signoff_ss.txt \
	  $(PORT_SLACK_DIR)/views_ff.txt $(PORT_SLACK_DIR)/signoff_ff.txt > $(PORT_SLACK_DIR)/early_input.txt || status=$$?; \
	cat $(PORT_SLACK_DIR)/early_input.txt; \
	[ $$status -eq 1 ] || { echo "check_port_slack: exit $$status on the early input, 1 expected"; exit 1; }; \
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(PORT_SLACK_DIR)/as_built.txt | sort > $(PORT_SLACK_DIR)/as_built_failures.txt; \
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(PORT_SLACK_DIR)/early_input.txt | sort | comm -23 - $(PORT_SLACK_DIR)/as_built_failures.txt \
	  | diff - $(PORT_SLACK_CASE)/expected_failures \
	  || { echo "check_port_slack: the early input's new failures differ from $(PORT_SLACK_CASE)/expected_failures"; exit 1; }; \
	echo "check_port_slack failed the early input at the listed port"

# setup endpoints of a routed layout at SS by path class, on the SS parasitics of its views or of a sign-off run
CLASS_RUN ?= openroad -no_init -exit -threads $(THREADS)
CLASS_LIST := flow/$(TOP)/path_classes.txt
CLASS_CASE := tests/cases/path_classes
CLASS_DEF ?= $(PNR_DIR)/final.def
CLASS_SPEF ?= $(VIEWS_DIR)/$(TOP)_ss.spef
CLASS_SDC ?= constraints/$(TOP)_func.sdc
CLASS_OUT ?= build/path_classes
PATH_CLASSES = env CLASS_DEF=$(CLASS_DEF) CLASS_SPEF=$(CLASS_SPEF) CLASS_SDC=$(2) CLASS_LIST=$(1) CLASS_OUT=$(3) \
  $(CLASS_RUN) -log $(3).log flow/lib/path_classes.tcl

.PHONY: path_classes path_classes_fails
path_classes:
	@mkdir -p $(CLASS_OUT)
	$(call PATH_CLASSES,$(CLASS_LIST),$(CLASS_SDC),$(CLASS_OUT))

# with 100 ps more uncertainty, a list of one class must leave failing endpoints in no class, and a class
# that matches nothing must stop the run
path_classes_fails:
	@mkdir -p $(CLASS_OUT)
	@while read -r case expected; do \
	  status=0; $(call PATH_CLASSES,$(CLASS_CASE)/$$case.txt,$(CLASS_CASE)/tight.sdc,$(CLASS_OUT)/$$case) \
	    > $(CLASS_OUT)/$$case.out 2>&1 || status=$$?; \
	  [ $$status -ne 0 ] || { echo "path_classes passed the bad case $$case"; exit 1; }; \
	  grep -q "$$expected" $(CLASS_OUT)/$$case.out || { echo "path_classes failed $$case without '$$expected'"; exit 1; }; \
	  echo "path_classes fails the bad case $$case as expected"; \
	done < $(CLASS_CASE)/expected_failures

# a top routed over the abstract, one straight wire on each reserved track; each routing takes
# about ten minutes on four threads
ROUTE_OVER_DIR := build/route_over
ROUTE_OVER_CASE := tests/cases/route_over
ROUTE_OVER_RUN := openroad -no_init -exit -threads 4
ROUTE_OVER_TRACK := 700
ROUTE_OVER = scripts/stage route_over_$(1) $(ROUTE_OVER_DIR)/$(1)/routed.def -- $(2) $(ROUTE_OVER_CASE)/top.tcl \
  flow/$(TOP)/setup.tcl -- env ROUTE_OVER_LEF=$(2) ROUTE_OVER_DIR=$(ROUTE_OVER_DIR)/$(1) \
  $(ROUTE_OVER_RUN) -log $(ROUTE_OVER_DIR)/$(1).log $(ROUTE_OVER_CASE)/top.tcl
ROUTE_OVER_CHECK = scripts/check_route_over flow/$(TOP)/setup.tcl $(2) $(ROUTE_OVER_DIR)/$(1)/routed.def \
  $(ROUTE_OVER_DIR)/$(1)/drc.rpt

.PHONY: check_route_over check_route_over_fails
check_route_over: views_files
	@mkdir -p $(ROUTE_OVER_DIR)
	$(call ROUTE_OVER,abstract,$(VIEWS_DIR)/$(TOP).lef)
	$(call ROUTE_OVER_CHECK,abstract,$(VIEWS_DIR)/$(TOP).lef)

# the check must fail on a copy of the abstract with one reserved track obstructed, on the rules
# listed, and name that track
check_route_over_fails: views_files
	@mkdir -p $(ROUTE_OVER_DIR)
	python3 $(ROUTE_OVER_CASE)/block_track.py flow/$(TOP)/setup.tcl $(VIEWS_DIR)/$(TOP).lef $(ROUTE_OVER_DIR)/blocked.lef \
	  $(ROUTE_OVER_TRACK)
	$(call ROUTE_OVER,blocked,$(ROUTE_OVER_DIR)/blocked.lef)
	@status=0; $(call ROUTE_OVER_CHECK,blocked,$(ROUTE_OVER_DIR)/blocked.lef) > $(ROUTE_OVER_DIR)/blocked.txt || status=$$?; \
	cat $(ROUTE_OVER_DIR)/blocked.txt; \
	[ $$status -eq 1 ] || { echo "check_route_over: exit $$status on the blocked track, 1 expected"; exit 1; }; \
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(ROUTE_OVER_DIR)/blocked.txt | sort -u | diff - $(ROUTE_OVER_CASE)/expected_failures \
	  || { echo "check_route_over: failed rules differ from $(ROUTE_OVER_CASE)/expected_failures"; exit 1; }; \
	grep -q "track $(ROUTE_OVER_TRACK) " $(ROUTE_OVER_DIR)/blocked.txt \
	  || { echo "check_route_over: no failure names track $(ROUTE_OVER_TRACK)"; exit 1; }; \
	echo "check_route_over failed the blocked track on every listed rule"

# the patch finder on a small routed netlist: one register changed, and a changed netlist with a register
# that the routed one lacks must stop it
ECO_PATCH_CASE := tests/cases/eco_patch
ECO_PATCH_DIR := build/eco_patch_case
ECO_PATCH_RUN = scripts/eco_patch $(ECO_PATCH_CASE)/routed.v $(ECO_PATCH_CASE)/$(1).v $(ECO_PATCH_CASE)/registers.txt \
  $(ECO_PATCH_DIR) --lib $(filter-out %fakeram_256x128.lib,$(PATCH_LIBS))

.PHONY: eco_patch_fails
eco_patch_fails:
	@mkdir -p $(ECO_PATCH_DIR)
	$(call ECO_PATCH_RUN,changed)
	@grep '^changed ' $(ECO_PATCH_DIR)/changes.txt | diff - $(ECO_PATCH_CASE)/small.expected \
	  || { echo "eco_patch: changes of the small case differ from $(ECO_PATCH_CASE)/small.expected"; exit 1; }
	@while read -r case expected; do \
	  log=$(ECO_PATCH_DIR)/$$case.txt; \
	  status=0; $(call ECO_PATCH_RUN,$$case) > $$log 2>&1 || status=$$?; \
	  cat $$log; \
	  [ $$status -eq 1 ] || { echo "eco_patch: exit $$status on the bad case $$case, 1 expected"; exit 1; }; \
	  grep -q -- "$$expected" $$log || { echo "eco_patch failed the bad case $$case without '$$expected'"; exit 1; }; \
	done < $(ECO_PATCH_CASE)/expected_failures
	@echo "eco_patch finds the small case's change and fails the bad case as expected"

# sign-off groups that continuous integration runs. Release 1.1's configuration reads the sources of its
# ECO copy, which are laid out in seconds, with nothing built
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_SOURCES := $(if $(filter $(SIGNOFF_CONFIG_11),$(SIGNOFF_CONFIG)),eco11_sources)

.PHONY: ci-function ci-early
ci-function: $(CI_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/ci/function
	@tail -1 build/ci/function/report.txt 2>/dev/null | grep -v FAIL || true

ci-early: place $(CI_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/2_place.def --out build/ci/early

CI_STEPS := ci-function check_place check_place_fails equiv ci-early check_floorplan check_floorplan_fails \
  check_abstract_fails hold_cells_fails views_sdc_fails eco_patch_fails check_views_fails drc_windows_fails \
  power_kinds_fails bank_occupancy_fails held_read_fails region_budget_fails release22_fails clock_report_fails \
  bench_misses workload_copies_fails bench_collectors bench_collectors_fails

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "ci: $$passed passed, 1 failed (at $$step)"; exit 1; }; \
	  passed=$$((passed + 1)); \
	done; \
	echo "ci: $$passed passed, 0 failed"

# Sign-off: each design is rebuilt, then the whole sign-off run and the project's scripts on it run side by
# side. The two designs run one after the other, since a whole run takes up to 30 GB
SIGNOFF_ARGS ?=

# the scripts run beside the sign-off command, and their log is shown when both have ended. $(1) is the
# configuration, $(2) the make target of the scripts and $(3) their log
define signoff_run
	@status=0; $(MAKE) --no-print-directory $(2) > $(3) 2>&1 & scripts=$$!; \
	signoff run $(1) $(SIGNOFF_ARGS) || status=1; \
	wait $$scripts || status=1; \
	cat $(3); \
	exit $$status
endef

# runs each target of $(1) and counts the failures
define signoff_scripts
	@passed=0; failed=0; \
	for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "scripts: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# release 1.1: its ECO rebuilt to GDS and views, against the release's digests
SIGNOFF_SCRIPTS_11 := eco11_check eco11_check_layout eco11_hold_cells eco11_check_abstract eco11_check_models \
  eco11_scan_shift equiv11 equiv11_fails check_views_fails eco_patch_fails eco11_repair eco11_repair_fails

.PHONY: signoff signoff-11 signoff-11-scripts signoff-compact signoff-compact-config signoff-scripts
signoff-11-scripts: eco11
	$(call signoff_scripts,$(SIGNOFF_SCRIPTS_11))

signoff-11: eco11
	$(call signoff_run,$(SIGNOFF_CONFIG_11),signoff-11-scripts,build/signoff_scripts_11.log)

# the working design, the compact part: the full flow from its netlist, with the scripts on build/pnr. The
# views are built first, since sign-off compares them with the committed ones. The spare trial stays out: its
# patch is release 1.0's rf_issue, whose ports the mended RTL no longer has, and it runs at commit 175928e.
SIGNOFF_SCRIPTS := scan_shift scan_shift_fails xcheck xcheck_fails check_layout check_floorplan check_floorplan_fails \
  check_place check_place_fails views check_abstract check_abstract_fails views_sdc_fails check_models \
  check_models_fails check_route_over check_route_over_fails hold_cells hold_cells_fails check_views_fails eco_repair \
  eco_repair_fails drc_windows_fails check_views_compact path_classes path_classes_fails \
  read_check_fails power_kinds_fails bank_occupancy_fails held_read_fails region_budget region_budget_fails \
  clock_report_fails bench_misses bench_collectors bench_collectors_fails

# the compact's views and layout against the digests of its release
COMPACT_RELEASE := 3.0

.PHONY: check_views_compact
check_views_compact:
	$(MAKE) --no-print-directory check_views RELEASE=$(COMPACT_RELEASE)

signoff-scripts: layout
	$(call signoff_scripts,$(SIGNOFF_SCRIPTS))

signoff-compact-config:
	@if [ "$(SIGNOFF_CONFIG)" = "$(SIGNOFF_CONFIG_11)" ]; then \
	  echo "signoff-compact: SIGNOFF_CONFIG names release 1.1's configuration, and the working design has none"; exit 1; fi

signoff-compact: signoff-compact-config layout views_files
	$(call signoff_run,$(SIGNOFF_CONFIG),signoff-scripts,build/signoff_scripts.log)

# scripts that read the compact's finished sign-off run, which empties its folder when it starts
SIGNOFF_AFTER_SCRIPTS := check_port_slack check_port_slack_fails power_kinds bank_occupancy held_read_power held_read_power_11

.PHONY: signoff-compact-after
signoff-compact-after:
	$(call signoff_scripts,$(SIGNOFF_AFTER_SCRIPTS))

# Release 2.2, the part for today's top, laid out again from its commit against its manifest, with the
# drop-in and pin map scripts of that commit on its build. Continuous integration runs the scripts' bad cases
# on its sources alone.
RELEASE22_DIR := build/release_2.2
RELEASE22_SCRIPTS := check_dropin check_dropin_fails pin_map_fails
RELEASE22_CI_DIR := build/release_2.2_sources
RELEASE22_MAKE = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS -u PNR_DIR -u PNR_NETLIST -u PNR_SDC make -C $(1) THREADS=$(THREADS)

.PHONY: signoff-22 release22_fails
signoff-22:
	$(MAKE) --no-print-directory rebuild_release RELEASE=2.2
	$(call signoff_scripts,$(addprefix release22-,$(RELEASE22_SCRIPTS)))

release22-%:
	$(call RELEASE22_MAKE,$(RELEASE22_DIR)) $*

release22_fails:
	@rm -rf $(RELEASE22_CI_DIR) && mkdir -p $(RELEASE22_CI_DIR)
	git archive $(call RELEASE_COMMIT,2.2) | tar -x -C $(RELEASE22_CI_DIR)
	$(call RELEASE22_MAKE,$(RELEASE22_CI_DIR)) check_dropin_fails pin_map_fails

# release 1.1, the compact and release 2.2 in turn; each runs even when one before it fails
signoff:
	@status=0; $(MAKE) --no-print-directory signoff-11 || status=1; \
	$(MAKE) --no-print-directory signoff-compact || status=1; \
	$(MAKE) --no-print-directory signoff-compact-after || status=1; \
	$(MAKE) --no-print-directory signoff-22 || status=1; \
	exit $$status
