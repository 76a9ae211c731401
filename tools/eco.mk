# the start of a layout change: release 1.0, rebuilt from its commit and compared with the release's
# digests. The change itself is held in eco/, one folder for each release made on this layout

START_COMMIT := fa099b2
START_RELEASE := 1.0
START_DIR := build/start
START_BUILD := $(START_DIR)/build
START_DB := $(START_BUILD)/pnr/5_final.odb
START_NETLIST := $(START_BUILD)/pnr/final.v

# patch logic: the cells of the slow corner that the patch mapping may use, with the spare kinds
PATCH_SPARE_KINDS := INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L \
  OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
PATCH_LIBS := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LSR]*VT_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# the patch that scripts/eco_patch finds in the folder $(1), mapped at the period $(2) onto the kinds $(3)
PATCH_MAP = $(SYNTH_RUN) tools/eco_map.tcl $(1)/patch.v $(1)/mapped.v $(2) $(3) > $(1)/map.log

.PHONY: start

start:
	scripts/stage start $(START_BUILD)/views/$(TOP).v -- releases/$(START_RELEASE)/manifest.sha256 scripts/build_release -- \
	  scripts/build_release $(START_COMMIT) $(START_DIR) $(THREADS)
	scripts/check_views $(TOP) releases/$(START_RELEASE)/manifest.sha256 $(START_BUILD)/views $(START_BUILD)/pnr
