# release 1.1: the change of finding N7 on the release 1.0 layout. Its RTL and testbench change is applied
# to a copy of the release 1.0 sources, and every stage runs in that copy, with its flow, constraints and
# synthesis script, and with the stage scripts of this folder

ECO11 := eco/1.1
ECO11_DIR := build/eco11
ECO11_BUILD := $(ECO11_DIR)/build
ECO11_SYNTH := $(ECO11_BUILD)/syn/$(TOP).v
ECO11_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO11)/design.json"))["files"]))')
ECO11_REGISTERS := $(ECO11)/eco_registers.txt
ECO11_MANIFEST := releases/1.1/manifest.sha256

# the patch as released: new cells on free sites, mapped at 400 ps. With spares and their own folders,
# such as ECO11_CELLS=spares ECO11_PERIOD=300 ECO11_PATCH=build/patch_spares ECO11_PNR=build/pnr_spares,
# the stages repeat the attempt on the spare gates
ECO11_CELLS ?= new
ECO11_PERIOD ?= 400
ECO11_KINDS = $(if $(filter spares,$(ECO11_CELLS)),$(PATCH_SPARE_KINDS),flow)

# folders of the copy's build, named from the copy
ECO11_PATCH ?= build/patch
ECO11_PNR ?= build/pnr
ECO11_VIEWS ?= build/views
ECO11_PATCH_DIR := $(ECO11_DIR)/$(ECO11_PATCH)
ECO11_PNR_DIR := $(ECO11_DIR)/$(ECO11_PNR)
ECO11_VIEWS_DIR := $(ECO11_DIR)/$(ECO11_VIEWS)
ECO11_KEY := eco11_$(notdir $(ECO11_PNR))

# layout stages run in the copy, which is their working folder
ECO11_FLOW := $(addprefix $(ECO11_DIR)/,flow/lib/flow.tcl flow/$(TOP)/setup.tcl constraints/$(TOP)_flow.sdc \
  constraints/$(TOP)_func.sdc)
ECO11_RUN := env -C $(ECO11_DIR) PNR_DIR=$(ECO11_PNR) PNR_SDC=constraints/$(TOP)_flow.sdc
ECO11_SCRIPT := $(CURDIR)/$(ECO11)

.PHONY: eco11 eco11_sources eco11_synth eco11_logic eco11_patch eco11_eco eco11_final eco11_gds eco11_views \
  eco11_check eco11_check_layout

eco11_sources:
	scripts/stage eco11_sources $(ECO11_DIR)/design.json -- $(ECO11)/change.patch scripts/eco_sources -- \
	  scripts/eco_sources $(START_COMMIT) $(ECO11)/change.patch $(ECO11_DIR)

# synthesis by the copy's own make files
eco11_synth: eco11_sources
	scripts/stage eco11_synth $(ECO11_SYNTH) -- $(ECO11_RTL) $(ECO11_DIR)/tools $(ECO11_DIR)/constraints/$(TOP)_func.sdc -- \
	  env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS -u PNR_DIR -u PNR_NETLIST -u PNR_SDC make -C $(ECO11_DIR) synth THREADS=$(THREADS)

eco11_logic: eco11_synth start
	@mkdir -p $(ECO11_PATCH_DIR)
	scripts/stage $(ECO11_KEY)_logic $(ECO11_PATCH_DIR)/mapped.v -- $(START_NETLIST) $(ECO11_SYNTH) $(ECO11_REGISTERS) \
	  scripts/eco_patch tools/eco_map.tcl -- bash -o pipefail -c 'scripts/eco_patch $(START_NETLIST) $(ECO11_SYNTH) \
	  $(ECO11_REGISTERS) $(ECO11_PATCH_DIR) --lib $(PATCH_LIBS) && $(call PATCH_MAP,$(ECO11_PATCH_DIR),$(ECO11_PERIOD),$(ECO11_KINDS))'
	@grep -h "^registers:\|^patch:" $(ECO11_PATCH_DIR)/changes.txt

eco11_patch: eco11_logic
	@mkdir -p $(ECO11_PNR_DIR)
	scripts/stage $(ECO11_KEY)_patch $(ECO11_PNR_DIR)/4_patch.odb -- $(START_DB) $(ECO11_PATCH_DIR)/mapped.v \
	  $(ECO11_PATCH_DIR)/ports.txt $(ECO11_FLOW) $(ECO11)/patch.tcl -- $(ECO11_RUN) START_DB=$(abspath $(START_DB)) \
	  PATCH_DIR=$(ECO11_PATCH) PATCH_CELLS=$(ECO11_CELLS) $(PNR_RUN) -log $(ECO11_PNR)/4_patch.log $(ECO11_SCRIPT)/patch.tcl
	@sed -n '1,/^$$/p' $(ECO11_PNR_DIR)/reports/4_patch_changes.rpt | cut -c1-200

# the ECO stage in metal-only mode on the patched database
eco11_eco: eco11_patch
	scripts/stage $(ECO11_KEY)_eco $(ECO11_PNR_DIR)/4_eco.odb -- $(ECO11_PNR_DIR)/4_patch.odb $(ECO11_FLOW) $(ECO11)/eco.tcl -- \
	  $(ECO11_RUN) ECO_INPUT=4_patch ECO_METAL_ONLY=1 $(PNR_RUN) -log $(ECO11_PNR)/4_eco.log $(ECO11_SCRIPT)/eco.tcl

eco11_final: eco11_eco
	scripts/stage $(ECO11_KEY)_final $(ECO11_PNR_DIR)/final.def -- $(ECO11_PNR_DIR)/4_eco.odb $(ECO11_FLOW) \
	  $(ECO11_DIR)/flow/$(TOP)/final.tcl -- $(ECO11_RUN) $(PNR_RUN) -log $(ECO11_PNR)/5_final.log flow/$(TOP)/final.tcl

eco11_gds: eco11_final
	scripts/stage $(ECO11_KEY)_gds $(ECO11_PNR_DIR)/final.gds -- $(ECO11_PNR_DIR)/final.def scripts/merge_gds -- \
	  $(GDS_RUN) $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO11_PNR_DIR)/final.gds $(ECO11_PNR_DIR)/final.def --lef $(GDS_LEF) \
	  --gds $(GDS_CELLS)

# hand-off views, the slow session with the abstract and constraints
ECO11_VIEWS_INPUTS := $(ECO11_PNR_DIR)/5_final.odb $(ECO11_FLOW) $(ECO11_DIR)/constraints/$(TOP)_views.sdc $(ECO11)/views.tcl
ECO11_VIEWS_RUN = scripts/stage $(ECO11_KEY)_views_$(1) $(ECO11_VIEWS_DIR)/$(2) -- $(ECO11_VIEWS_INPUTS) -- \
  env -C $(ECO11_DIR) PNR_DIR=$(ECO11_PNR) VIEWS_DIR=$(ECO11_VIEWS) VIEWS_CORNER=$(1) \
  $(VIEWS_RUN) -log $(ECO11_VIEWS)/$(TOP)_$(1).log $(ECO11_SCRIPT)/views.tcl

eco11_views: eco11_gds
	@mkdir -p $(ECO11_VIEWS_DIR)
	$(call ECO11_VIEWS_RUN,SS,$(TOP).lef) & slow=$$!; $(call ECO11_VIEWS_RUN,FF,$(TOP)_ff.lib) & fast=$$!; \
	  wait $$slow && wait $$fast
	scripts/stage $(ECO11_KEY)_views_netlist $(ECO11_VIEWS_DIR)/$(TOP).v -- $(ECO11_PNR_DIR)/final.v -- \
	  cp $(ECO11_PNR_DIR)/final.v $(ECO11_VIEWS_DIR)/$(TOP).v
	scripts/stage $(ECO11_KEY)_views_gds $(ECO11_VIEWS_DIR)/$(TOP).gds -- $(ECO11_PNR_DIR)/final.gds -- \
	  cp $(ECO11_PNR_DIR)/final.gds $(ECO11_VIEWS_DIR)/$(TOP).gds

eco11: eco11_views

# the rebuilt release against its digests, GDS dates aside
eco11_check: eco11
	scripts/check_views $(TOP) $(ECO11_MANIFEST) $(ECO11_VIEWS_DIR) $(ECO11_PNR_DIR)

# reserved tracks, clock report, and floorplan rules on the start's floorplan, with the copy's setup
eco11_check_layout: eco11_final
	scripts/check_m7_tracks $(ECO11_DIR)/flow/$(TOP)/setup.tcl $(ECO11_PNR_DIR)/final.def
	$(ECO11_RUN) CLOCK_STAGE=5_final $(PNR_RUN) -log $(ECO11_PNR)/5_final_clock.log flow/lib/clock_report.tcl
	scripts/check_floorplan $(ECO11_DIR)/flow/$(TOP)/setup.tcl $(START_BUILD)/pnr/1_floorplan.def $(ECO11_PNR_DIR)/final.def

# project scripts on the release 1.1 layout and views, with the copy's setup
ECO11_SETUP := $(ECO11_DIR)/flow/$(TOP)/setup.tcl

.PHONY: eco11_hold_cells eco11_check_abstract eco11_check_models eco11_scan_shift equiv11 equiv11_fails

eco11_hold_cells: eco11_final
	scripts/hold_cells $(ECO11_SETUP) $(ECO11_PNR_DIR)/final.v

eco11_check_abstract: eco11_views
	scripts/check_abstract $(ECO11_SETUP) $(ECO11_VIEWS_DIR)/$(TOP).lef $(TOP) $(ECO11_RTL)

eco11_check_models: eco11_views
	$(MAKE) --no-print-directory check_models VIEWS_DIR=$(ECO11_VIEWS_DIR) MODELS_DIR=$(ECO11_BUILD)/check_models \
	  MODELS_SETUP=$(ECO11_SETUP) MODELS_VIEWS=

eco11_scan_shift: eco11_final
	$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$(ECO11_PNR_DIR)/final.v SCAN_DIR=$(ECO11_BUILD)/scan

# Equivalence of the routed netlist with the copy's RTL. Three registers of release 1.0 hold RTL registers of
# other names, and the proofs take the patch finder's pairs for them. The routed netlist is first proved
# register by register against the copy's synthesis, which is proved against the RTL with its own stages as
# hints. The direct proof against the RTL takes no stages: those of the copy describe a netlist that the
# layout does not hold, and with them it ended undecided.
EQUIV11_DIR := $(ECO11_BUILD)/equiv
EQUIV11_SYNTH_DIR := $(ECO11_BUILD)/equiv_synth
EQUIV11_CASE := tests/cases/equiv11
EQUIV11 = $(EQUIV_PROOF) --netlist $(1) --work $(2) --registers $(3) $(ECO11_RTL)
EQUIV11_PAIRED = $(EQUIV_PAIRED) --golden $(ECO11_SYNTH) --netlist $(1) --work $(2) --registers $(3)

equiv11: eco11_final
	scripts/stage eco11_equiv_registers $(EQUIV11_DIR)_registers/pass -- $(ECO11_PNR_DIR)/final.v $(ECO11_SYNTH) \
	  $(ECO11_REGISTERS) tools/equiv.py -- $(call EQUIV11_PAIRED,$(ECO11_PNR_DIR)/final.v,$(EQUIV11_DIR)_registers,$(ECO11_REGISTERS))
	scripts/stage eco11_equiv_synth $(EQUIV11_SYNTH_DIR)/pass -- $(ECO11_SYNTH) $(ECO11_BUILD)/syn/stages $(ECO11_RTL) \
	  tools/equiv.py -- $(EQUIV_PROOF) --netlist $(ECO11_SYNTH) --stages $(ECO11_BUILD)/syn/stages --work $(EQUIV11_SYNTH_DIR) \
	  $(ECO11_RTL)
	scripts/stage eco11_equiv $(EQUIV11_DIR)/pass -- $(ECO11_PNR_DIR)/final.v $(ECO11_RTL) $(ECO11_REGISTERS) tools/equiv.py -- \
	  $(call EQUIV11,$(ECO11_PNR_DIR)/final.v,$(EQUIV11_DIR),$(ECO11_REGISTERS))

# $(1) is the case, $(2) the netlist and $(3) the pair list. The register by register proof must end with the
# exit status and the message of the case in expected_failures, so an undecided end fails the case
EQUIV11_FAILS = status=0; $(call EQUIV11_PAIRED,$(2),$(EQUIV11_DIR)_$(1),$(3)) > $(EQUIV11_DIR)_$(1).txt 2>&1 || status=$$?; \
  grep "^equiv: " $(EQUIV11_DIR)_$(1).txt | cut -c1-300; \
  read -r want expected <<< "$$(sed -n 's/^$(1) //p' $(EQUIV11_CASE)/expected_failures)"; \
  [ -n "$$expected" ] || { echo "equiv11: no expected failure for the bad case $(1)"; exit 1; }; \
  [ $$status -eq $$want ] || { echo "equiv11: exit $$status on the bad case $(1), $$want expected"; exit 1; }; \
  grep -qF -- "$$expected" $(EQUIV11_DIR)_$(1).txt \
    || { echo "equiv11 failed the bad case $(1) without '$$expected'"; exit 1; }; \
  echo "equiv11 fails the bad case $(1) (exit $$status) as expected"

# A pair list with a register that the netlist lacks stops at once, swapped pairs differ at the registers
# that they swap, and the netlist with one gate of the patch changed differs at the registers that the gate
# feeds. Each proof takes well under a minute
equiv11_fails: eco11_final
	@$(call EQUIV11_FAILS,missing,$(ECO11_PNR_DIR)/final.v,$(EQUIV11_CASE)/missing.txt)
	@$(call EQUIV11_FAILS,swapped,$(ECO11_PNR_DIR)/final.v,$(EQUIV11_CASE)/swapped.txt)
	@sed 's/^ OR3x1_ASAP7_75t_L eco_124 / AND3x1_ASAP7_75t_L eco_124 /' $(ECO11_PNR_DIR)/final.v > $(EQUIV11_DIR)_gate.v
	@if cmp -s $(ECO11_PNR_DIR)/final.v $(EQUIV11_DIR)_gate.v; then echo "equiv11: no patch gate eco_124 to change"; exit 1; fi
	@$(call EQUIV11_FAILS,gate,$(EQUIV11_DIR)_gate.v,$(ECO11_REGISTERS))

# the repair case of the ECO stage on the release 1.0 database, with this folder's ECO stage in the copy
ECO11_REPAIR = $(MAKE) --no-print-directory $(1) ECO_REPAIR_IN=$(ECO11_DIR) ECO_REPAIR_SCRIPT=$(ECO11_SCRIPT)/eco.tcl \
  ECO_REPAIR_DIR=$(ECO11_BUILD)/eco_repair ECO_REPAIR_SOURCE=$(START_BUILD)/pnr ECO_REPAIR_HOLD_MARGIN=9 \
  ECO_REPAIR_SETUP_MARGIN=90

.PHONY: eco11_repair eco11_repair_fails
eco11_repair: eco11_sources
	$(call ECO11_REPAIR,eco_repair)

eco11_repair_fails: eco11_sources
	$(call ECO11_REPAIR,eco_repair_fails)
