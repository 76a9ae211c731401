# the change of release 1.1 on the release 1.0 layout: the start, rebuilt from its commit and compared
# with the release's digests, and the logic of the changed RTL that differs from the start's netlist,
# mapped at the slow corner onto the kinds of the spare cells or onto the flow's cells

START_COMMIT := fa099b2
START_RELEASE := 1.0
START_DIR := build/start
START_BUILD := $(START_DIR)/build
START_DB := $(START_BUILD)/pnr/5_final.odb
START_NETLIST := $(START_BUILD)/pnr/final.v

PATCH_DIR ?= build/patch
# new: new cells on free sites, since the patch on spare gates misses the clock (doc/integration.rst)
PATCH_CELLS ?= new
PATCH_PERIOD ?= 400
PATCH_SPARE_KINDS := INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L \
  OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
PATCH_KINDS = $(if $(filter spares,$(PATCH_CELLS)),$(PATCH_SPARE_KINDS),flow)
PATCH_LIBS := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LSR]*VT_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
PATCH_REGISTERS := flow/$(TOP)/eco_registers.txt

.PHONY: start patch_logic

start:
	scripts/stage start $(START_BUILD)/views/$(TOP).v -- releases/$(START_RELEASE)/manifest.sha256 scripts/build_release -- \
	  scripts/build_release $(START_COMMIT) $(START_DIR) $(THREADS)
	scripts/check_views $(TOP) releases/$(START_RELEASE)/manifest.sha256 $(START_BUILD)/views $(START_BUILD)/pnr

patch_logic: start synth
	@mkdir -p $(PATCH_DIR)
	scripts/stage patch_logic $(PATCH_DIR)/mapped.v -- $(START_NETLIST) $(SYNTH_NETLIST) $(PATCH_REGISTERS) scripts/eco_patch \
	  tools/eco_map.tcl -- bash -o pipefail -c 'scripts/eco_patch $(START_NETLIST) $(SYNTH_NETLIST) $(PATCH_REGISTERS) \
	  $(PATCH_DIR) --lib $(PATCH_LIBS) && $(SYNTH_RUN) tools/eco_map.tcl $(PATCH_DIR)/patch.v $(PATCH_DIR)/mapped.v \
	  $(PATCH_PERIOD) $(PATCH_KINDS) > $(PATCH_DIR)/map.log'
	@grep -h "^registers:\|^patch:" $(PATCH_DIR)/changes.txt
