# cell area by floorplan region of a layout, and with REGION_DIE ("W H") of the same regions in that die
REGION_DEF ?= build/pnr/final.def
REGION_DIE ?=
REGION_DIR ?= build/region_budget
REGION_OUT ?= $(REGION_DIR)/$(basename $(notdir $(REGION_DEF)))$(if $(REGION_DIE),_die).txt
REGION_CASE := tests/cases/region_budget
REGION_BUDGET := scripts/region_budget flow/$(TOP)/setup.tcl
REGION_CASE_BUDGET := scripts/region_budget $(REGION_CASE)/setup.tcl
# the small case in a die about 10 um narrower and 5 um lower
REGION_SMALL_DIE := 90 95

.PHONY: region_budget region_budget_fails
region_budget:
	@mkdir -p $(dir $(REGION_OUT))
	set -o pipefail; $(REGION_BUDGET) $(REGION_DEF) $(if $(REGION_DIE),--die $(REGION_DIE)) | tee $(REGION_OUT)

# the small case must give its listed budget, and each bad case must stop the budget with its own message
region_budget_fails:
	@mkdir -p $(REGION_DIR)/fails
	@$(REGION_CASE_BUDGET) $(REGION_CASE)/small.def --die $(REGION_SMALL_DIE) > $(REGION_DIR)/fails/small.txt \
	  || { cat $(REGION_DIR)/fails/small.txt; echo "region_budget failed on the small case"; exit 1; }
	@diff $(REGION_DIR)/fails/small.txt $(REGION_CASE)/small.expected \
	  || { echo "region_budget: the budget of the small case differs from $(REGION_CASE)/small.expected"; exit 1; }
	@while read -r case layout width height expected; do \
	  log=$(REGION_DIR)/fails/$$case.txt; \
	  die=; [ "$$width" = - ] || die="--die $$width $$height"; \
	  status=0; $(REGION_CASE_BUDGET) $(REGION_CASE)/$$layout.def $$die > $$log 2>&1 || status=$$?; \
	  grep '^FAIL' $$log; \
	  [ $$status -eq 1 ] || { echo "region_budget: exit $$status on the bad case $$case, 1 expected"; exit 1; }; \
	  grep -qF -- "$$expected" $$log || { echo "region_budget failed the bad case $$case without '$$expected'"; exit 1; }; \
	done < $(REGION_CASE)/expected_failures
	@echo "region_budget reads the small case and fails every bad case as expected"
