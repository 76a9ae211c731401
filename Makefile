TOP := embrasure_rf
THREADS ?= 8
SHELL := /bin/bash

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all ci model sim synth floorplan place signoff
all: place

include tools/tools.mk
-include tools/sim.mk
-include tools/scan.mk
-include tools/pnr.mk
-include tools/views.mk
-include model/model.mk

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

# sign-off groups that continuous integration runs
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci-function ci-early
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/ci/function
	@tail -1 build/ci/function/report.txt 2>/dev/null | grep -v FAIL || true

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/2_place.def --out build/ci/early

CI_STEPS := ci-function check_place check_place_fails equiv ci-early check_floorplan check_floorplan_fails \
  check_abstract_fails hold_cells_fails

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "ci: $$passed passed, 1 failed (at $$step)"; exit 1; }; \
	  passed=$$((passed + 1)); \
	done; \
	echo "ci: $$passed passed, 0 failed"

# full rebuild to GDS, the whole sign-off run and the project's own checks
SIGNOFF_SCRIPTS := scan_shift scan_shift_fails xcheck xcheck_fails check_layout check_floorplan check_floorplan_fails \
  check_place check_place_fails views check_abstract check_abstract_fails

.PHONY: signoff signoff-scripts
signoff-scripts: layout
	@passed=0; failed=0; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "scripts: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

SIGNOFF_ARGS ?=

# the scripts run beside the sign-off command, and their log is shown when both have ended
signoff: layout
	@status=0; $(MAKE) --no-print-directory signoff-scripts > build/signoff_scripts.log 2>&1 & scripts=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	wait $$scripts || status=1; \
	cat build/signoff_scripts.log; \
	exit $$status
