# the ECO stage on a copy of a routed database, with a hold margin that a few endpoints miss
ECO_REPAIR_DIR ?= build/eco_repair
# the grade's routed layout; release 1.1 gives the release 1.0 layout, as the start of its change rebuilds it
ECO_REPAIR_SOURCE ?= $(PNR_DIR)
ECO_REPAIR_NEEDS = $(if $(filter $(PNR_DIR),$(ECO_REPAIR_SOURCE)),route,$(if $(filter $(START_BUILD)/pnr,$(ECO_REPAIR_SOURCE)),start))
ECO_REPAIR_CASE := tests/cases/eco_repair
# 10 ps at FF leaves a few endpoints of the grade's layout short (9 ps those of release 1.0)
ECO_REPAIR_HOLD_MARGIN ?= 10
# above the worst setup slack of the grade's routed layout, +40.6 ps (90 ps above release 1.0's 83.5 ps)
ECO_REPAIR_SETUP_MARGIN ?= 50
ECO_REPAIR_CHECK := python3 $(ECO_REPAIR_CASE)/check_record.py
# the stage runs in ECO_REPAIR_IN with its script, by default the working flow's. Release 1.1 gives its
# ECO copy and its own ECO stage
ECO_REPAIR_IN ?= .
ECO_REPAIR_SCRIPT ?= flow/$(TOP)/eco.tcl
ECO_REPAIR = mkdir -p $(ECO_REPAIR_DIR)/$(1) && cp $(ECO_REPAIR_SOURCE)/4_route.odb $(ECO_REPAIR_DIR)/$(1)/4_route.odb && \
  env -C $(ECO_REPAIR_IN) PNR_DIR=$(abspath $(ECO_REPAIR_DIR)/$(1)) ECO_METAL_ONLY=$(2) ECO_SETUP_MARGIN=$(3) \
  ECO_HOLD_MARGIN=$(4) $(PNR_RUN) -log $(abspath $(ECO_REPAIR_DIR)/$(1))/4_eco.log $(ECO_REPAIR_SCRIPT)

.PHONY: eco_repair eco_repair_normal eco_repair_fails
eco_repair: $(ECO_REPAIR_NEEDS)
	$(call ECO_REPAIR,metal,1,0,$(ECO_REPAIR_HOLD_MARGIN))
	$(ECO_REPAIR_CHECK) metal $(ECO_REPAIR_DIR)/metal/reports/4_eco_changes.rpt

eco_repair_normal: $(ECO_REPAIR_NEEDS)
	$(call ECO_REPAIR,normal,0,0,$(ECO_REPAIR_HOLD_MARGIN))
	$(ECO_REPAIR_CHECK) normal $(ECO_REPAIR_DIR)/normal/reports/4_eco_changes.rpt

# At no setup and no hold margin the routed layout has nothing to repair: the stage passes, and the record
# check must fail on its record. The routed compact of 06b0c75 holds +3.6 ps at FF, so the 5 ps used before
# found a miss there. The metal-only stage must stop on setup misses, which no rewiring mends, and name them.
eco_repair_fails: $(ECO_REPAIR_NEEDS)
	$(call ECO_REPAIR,unchanged,1,0,0)
	@status=0; $(ECO_REPAIR_CHECK) metal $(ECO_REPAIR_DIR)/unchanged/reports/4_eco_changes.rpt > $(ECO_REPAIR_DIR)/unchanged.txt \
	  || status=$$?; \
	cat $(ECO_REPAIR_DIR)/unchanged.txt; \
	[ $$status -eq 1 ] || { echo "eco_repair: exit $$status of the record check on an unchanged record, 1 expected"; exit 1; }; \
	grep -q '^FAIL changes: nothing to fix' $(ECO_REPAIR_DIR)/unchanged.txt \
	  || { echo "eco_repair: the record check did not name the missing change"; exit 1; }
	@status=0; $(call ECO_REPAIR,setup,1,$(ECO_REPAIR_SETUP_MARGIN),$(ECO_REPAIR_HOLD_MARGIN)) > $(ECO_REPAIR_DIR)/setup.txt 2>&1 || status=$$?; \
	grep 'which no rewiring mends' $(ECO_REPAIR_DIR)/setup/reports/4_eco_changes.rpt; \
	[ $$status -ne 0 ] || { echo "eco_repair: the metal-only stage passed setup misses"; exit 1; }; \
	grep -q 'setup, which no rewiring mends' $(ECO_REPAIR_DIR)/setup/reports/4_eco_changes.rpt \
	  || { echo "eco_repair: the metal-only stage failed without naming its setup misses"; exit 1; }; \
	echo "eco_repair: the record check and the metal-only stage failed their bad cases as expected"
