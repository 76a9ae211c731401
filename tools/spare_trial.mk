# trial of the 1 GHz grade's spares: release 1.0's function, synthesized at the grade's constraints, put
# onto the spare cells of the grade's routed layout, on a copy in its own folder. The trial writes its
# figures whether the patch fits or not.

TRIAL_DIR ?= build/spare_trial
TRIAL_RTL_DIR := $(TRIAL_DIR)/rtl
TRIAL_SYNTH_DIR := $(TRIAL_DIR)/syn
TRIAL_PATCH_DIR := $(TRIAL_DIR)/patch
TRIAL_PNR_DIR := $(TRIAL_DIR)/pnr
TRIAL_CHANGED := rtl/rf_issue.sv
TRIAL_RTL := $(foreach file,$(RTL),$(if $(filter $(TRIAL_CHANGED),$(file)),$(TRIAL_RTL_DIR)/$(notdir $(file)),$(file)))
TRIAL_PERIOD ?= 300
TRIAL_SPARE_KINDS = $(shell echo 'source flow/$(TOP)/spares.tcl; puts [dict keys $$spare_control_cells]' | tclsh)
TRIAL_START_DB := $(TRIAL_DIR)/start.odb
TRIAL_START_NETLIST := $(TRIAL_DIR)/start.v
# the N7 change's register pairs, release 1.0's register first
TRIAL_REGISTERS := flow/$(TOP)/eco_registers.txt

.PHONY: spare_trial spare_trial_logic

# release 1.0's RTL and the grade's routed layout, copied so that a new layout leaves the trial alone
spare_trial_logic:
	@test -f $(PNR_DIR)/5_final.odb -a -f $(PNR_DIR)/final.v \
	  || { echo "spare_trial: no routed layout in $(PNR_DIR), run make layout first"; exit 1; }
	@mkdir -p $(TRIAL_RTL_DIR) $(TRIAL_PATCH_DIR) $(TRIAL_PNR_DIR)
	git show $(START_COMMIT):$(TRIAL_CHANGED) > $(TRIAL_RTL_DIR)/$(notdir $(TRIAL_CHANGED))
	cp $(PNR_DIR)/5_final.odb $(TRIAL_START_DB)
	cp $(PNR_DIR)/final.v $(TRIAL_START_NETLIST)
	awk '!/^#/ && NF == 2 {print $$2, $$1}' $(TRIAL_REGISTERS) > $(TRIAL_DIR)/registers.txt
	THREADS=$(THREADS) scripts/stage trial_synth $(TRIAL_SYNTH_DIR)/$(TOP).v -- $(TRIAL_RTL) $(SYNTH_SDC) tools/synth.tcl -- \
	  bash -o pipefail -c '$(SYNTH_RUN) tools/synth.tcl $(TOP) $(TRIAL_SYNTH_DIR) $(SYNTH_SDC) "" $(TRIAL_RTL) > $(TRIAL_SYNTH_DIR).log 2>&1'
	@cat $(TRIAL_SYNTH_DIR)/summary.txt
	scripts/stage trial_patch_logic $(TRIAL_PATCH_DIR)/mapped.v -- $(TRIAL_START_NETLIST) $(TRIAL_SYNTH_DIR)/$(TOP).v \
	  $(TRIAL_DIR)/registers.txt scripts/eco_patch tools/eco_map.tcl flow/$(TOP)/spares.tcl -- \
	  bash -o pipefail -c 'scripts/eco_patch $(TRIAL_START_NETLIST) $(TRIAL_SYNTH_DIR)/$(TOP).v $(TRIAL_DIR)/registers.txt \
	  $(TRIAL_PATCH_DIR) --lib $(PATCH_LIBS) && $(SYNTH_RUN) tools/eco_map.tcl $(TRIAL_PATCH_DIR)/patch.v \
	  $(TRIAL_PATCH_DIR)/mapped.v $(TRIAL_PERIOD) $(TRIAL_SPARE_KINDS) > $(TRIAL_PATCH_DIR)/map.log'
	@grep -h "^registers:\|^patch:" $(TRIAL_PATCH_DIR)/changes.txt

# the patch stage may stop on a kind that has run out or on routing; the figures say which
spare_trial: spare_trial_logic
	status=0; env PNR_DIR=$(TRIAL_PNR_DIR) START_DB=$(TRIAL_START_DB) PATCH_DIR=$(TRIAL_PATCH_DIR) PATCH_CELLS=spares \
	  $(PNR_RUN) -log $(TRIAL_PNR_DIR)/4_patch.log flow/$(TOP)/patch.tcl > /dev/null 2>&1 || status=$$?; \
	  python3 scripts/spare_trial $(TRIAL_PATCH_DIR) $(TRIAL_PNR_DIR) $$status | tee $(TRIAL_DIR)/figures.txt
