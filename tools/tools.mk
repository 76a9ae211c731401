# command lines of synthesis, the router, the simulator and the equivalence checker

SYNTH_RUN := gatesyn
PNR_RUN := laypnr -exit -no_init -threads $(THREADS)
SIM_RUN := poppy sim
EQUIV_RUN := python3 tools/equiv.py --ref-tool gatesyn --tool eqcheck

# synthesis
SYNTH_DIR ?= build/syn
SYNTH_PARAMS ?=
SYNTH_SDC := constraints/$(TOP)_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_KEY := $(subst /,-,$(patsubst /%,%,$(SYNTH_DIR)))

.PHONY: synth
synth:
	@mkdir -p $(SYNTH_DIR)
	THREADS=$(THREADS) scripts/stage $(SYNTH_KEY) $(SYNTH_NETLIST) -- $(RTL) $(SYNTH_SDC) tools/synth.tcl -- \
	  bash -o pipefail -c '$(SYNTH_RUN) tools/synth.tcl $(TOP) $(SYNTH_DIR) $(SYNTH_SDC) "$(SYNTH_PARAMS)" $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log'
	@cat $(SYNTH_DIR)/summary.txt

# equivalence of a netlist with the RTL, scan outputs aside and scan_en low
EQUIV_NETLIST ?= build/pnr/2_place.v
EQUIV_DIR ?= build/equiv
EQUIV_WALL ?= 3600
EQUIV_KEY := $(subst /,-,$(patsubst /%,%,$(EQUIV_DIR)))

# the proof's options, to which the caller adds the netlist, the synthesis stages, the folder and the RTL
EQUIV_PROOF = $(EQUIV_RUN) --top $(TOP) --remove-port scan_out --const scan_en=0 --clock clk --threads 4 \
  --wall $(EQUIV_WALL) $(addprefix --param ,$(SYNTH_PARAMS))

# a netlist against another netlist of the same RTL, register by register, to which the caller adds both
# netlists and the folder
EQUIV_PAIRED_WALL ?= 300
EQUIV_PAIRED = $(EQUIV_RUN) --top $(TOP) --remove-port scan_out --const scan_en=0 --clock clk --threads 4 \
  --wall $(EQUIV_PAIRED_WALL)

.PHONY: equiv
equiv:
	scripts/stage $(EQUIV_KEY) $(EQUIV_DIR)/pass -- $(EQUIV_NETLIST) $(RTL) $(SYNTH_DIR)/stages tools/equiv.py -- \
	  $(EQUIV_PROOF) --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages --work $(EQUIV_DIR) $(RTL)
