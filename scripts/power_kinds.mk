# sign-off's power of a finished run by kind of instance, against the netlist of its layout
POWER_KINDS_RUN ?= build/signoff/$(COMPACT_NAME)
POWER_KINDS_NETLIST ?= $(PNR_DIR)/final.v
POWER_KINDS_CONFIG ?= $(SIGNOFF_CONFIG)
POWER_KINDS_OUT ?= build/power/kinds.txt
POWER_KINDS_CASE := tests/cases/power_kinds
POWER_KINDS_DIR := build/power/power_kinds_fails
# $(1) configuration, $(2) report, $(3) table of instances, $(4) netlist
POWER_KINDS = scripts/power_kinds flow/$(TOP)/setup.tcl $(1) $(2) $(3) $(4)

.PHONY: power_kinds power_kinds_fails
power_kinds:
	@mkdir -p $(dir $(POWER_KINDS_OUT))
	set -o pipefail; $(call POWER_KINDS,$(POWER_KINDS_CONFIG),$(POWER_KINDS_RUN)/report.json,$(POWER_KINDS_RUN)/power/instances.tsv,$(POWER_KINDS_NETLIST)) \
	  | tee $(POWER_KINDS_OUT)

# the small case must give its listed kinds, and each bad case must stop the grouping with its own message
power_kinds_fails:
	@mkdir -p $(POWER_KINDS_DIR)
	@$(call POWER_KINDS,$(POWER_KINDS_CASE)/small.toml,$(POWER_KINDS_CASE)/small.json,$(POWER_KINDS_CASE)/small.tsv,$(POWER_KINDS_CASE)/small.v) \
	  > $(POWER_KINDS_DIR)/small.txt || { cat $(POWER_KINDS_DIR)/small.txt; echo "power_kinds failed on the small case"; exit 1; }
	@diff $(POWER_KINDS_DIR)/small.txt $(POWER_KINDS_CASE)/small.expected \
	  || { echo "power_kinds: kinds of the small case differ from $(POWER_KINDS_CASE)/small.expected"; exit 1; }
	@while read -r case report table netlist expected; do \
	  log=$(POWER_KINDS_DIR)/$$case.txt; \
	  status=0; $(call POWER_KINDS,$(POWER_KINDS_CASE)/small.toml,$(POWER_KINDS_CASE)/$$report,$(POWER_KINDS_CASE)/$$table,$(POWER_KINDS_CASE)/$$netlist) \
	    > $$log 2>&1 || status=$$?; \
	  grep -E '^FAIL' $$log; \
	  [ $$status -eq 1 ] || { echo "power_kinds: exit $$status on the bad case $$case, 1 expected"; exit 1; }; \
	  grep -qF -- "$$expected" $$log || { echo "power_kinds failed the bad case $$case without '$$expected'"; exit 1; }; \
	done < $(POWER_KINDS_CASE)/expected_failures
	@echo "power_kinds groups the small case and fails every bad case as expected"

# Bank occupancy on the workload that sign-off's power runs, by a probe bound into every bank beside the
# testbench, on the RTL of OCCUPANCY_TREE (a release's clone, such as build/release_2.1). The saving is
# priced by the macro's Liberty view and the table of the sign-off run.
OCCUPANCY_TREE ?= .
OCCUPANCY_DIR ?= build/power/occupancy
OCCUPANCY_TEST := +test=workload +seed=11
OCCUPANCY_LOG := $(OCCUPANCY_DIR)/sim/test=workload,seed=11.log
OCCUPANCY_TABLE ?= $(POWER_KINDS_RUN)/power/instances.tsv
OCCUPANCY_OUT ?= build/power/bank_occupancy.txt
OCCUPANCY_CASE := tests/cases/bank_occupancy
MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

.PHONY: bank_occupancy bank_occupancy_fails
bank_occupancy:
	@mkdir -p $(OCCUPANCY_DIR) $(dir $(OCCUPANCY_OUT))
	$(MAKE) --no-print-directory -C $(OCCUPANCY_TREE) sim BENCH_RUN='$(OCCUPANCY_TEST)' BENCH_DIR=$(abspath $(OCCUPANCY_DIR)) \
	  BENCH_FILES='$(BENCH_FILES) $(abspath scripts/bank_occupancy.sv)'
	set -o pipefail; scripts/bank_occupancy '$(OCCUPANCY_LOG)' $(OCCUPANCY_TABLE) $(MACRO_LIB) $(BENCH_PERIOD) | tee $(OCCUPANCY_OUT)

# the small log must pass, and each bad log must stop the count with its own message
bank_occupancy_fails:
	@mkdir -p $(POWER_KINDS_DIR)
	@scripts/bank_occupancy $(OCCUPANCY_CASE)/small.log $(OCCUPANCY_CASE)/macros.tsv $(MACRO_LIB) 1.0 \
	  > $(POWER_KINDS_DIR)/occupancy_small.txt || { cat $(POWER_KINDS_DIR)/occupancy_small.txt; echo "bank_occupancy failed on the small log"; exit 1; }
	@while read -r case expected; do \
	  log=$(POWER_KINDS_DIR)/occupancy_$$case.txt; \
	  status=0; scripts/bank_occupancy $(OCCUPANCY_CASE)/$$case.log $(OCCUPANCY_CASE)/macros.tsv $(MACRO_LIB) 1.0 > $$log 2>&1 || status=$$?; \
	  cat $$log; \
	  [ $$status -eq 1 ] || { echo "bank_occupancy: exit $$status on the bad case $$case, 1 expected"; exit 1; }; \
	  grep -qF -- "$$expected" $$log || { echo "bank_occupancy failed the bad case $$case without '$$expected'"; exit 1; }; \
	done < $(OCCUPANCY_CASE)/expected_failures
	@echo "bank_occupancy reads the small log and fails every bad log as expected"

# Power with the macro model's read data held on every edge without a read, as a real or a gated macro
# holds it, on the layout of HELD_READ_PNR, against the sign-off run HELD_READ_BASE. This is a study
# outside sign-off, whose model is the testbench's.
HELD_READ_DIR ?= build/power/held_read
HELD_READ_PNR ?= $(PNR_DIR)
HELD_READ_SYNTH ?= $(SYNTH_NETLIST)
HELD_READ_BASE ?= $(POWER_KINDS_RUN)/report.json
HELD_READ_MODEL ?= tb/fakeram_256x128.sv
HELD_READ_CASE := tests/cases/held_read

.PHONY: held_read_power held_read_power_11 held_read_fails
held_read_power:
	scripts/held_read copies $(HELD_READ_MODEL) $(SIGNOFF_CONFIG) $(HELD_READ_PNR) $(HELD_READ_SYNTH) $(HELD_READ_DIR)
	signoff run $(HELD_READ_DIR)/$(notdir $(SIGNOFF_CONFIG)) --only power -j $(THREADS) --out $(HELD_READ_DIR)/signoff
	set -o pipefail; scripts/held_read compare model=$(HELD_READ_BASE) held=$(HELD_READ_DIR)/signoff/report.json \
	  | tee $(HELD_READ_DIR)/compare.txt

# the same on release 1.1's ECO build, against its own sign-off run
held_read_power_11: eco11
	$(MAKE) --no-print-directory held_read_power SIGNOFF_CONFIG=$(SIGNOFF_CONFIG_11) HELD_READ_PNR=$(ECO11_DIR)/build/pnr \
	  HELD_READ_SYNTH=$(ECO11_DIR)/build/syn/$(TOP).v HELD_READ_MODEL=$(ECO11_DIR)/tb/fakeram_256x128.sv \
	  HELD_READ_BASE=build/signoff/$(TOP)/report.json HELD_READ_DIR=build/power/held_read_11

# a model with one random branch and a configuration without a layout must each stop the copies
held_read_fails:
	@mkdir -p $(POWER_KINDS_DIR)
	@while read -r case model config expected; do \
	  log=$(POWER_KINDS_DIR)/held_read_$$case.txt; \
	  status=0; scripts/held_read copies $(HELD_READ_CASE)/$$model $(HELD_READ_CASE)/$$config $(HELD_READ_CASE) \
	    $(HELD_READ_CASE)/synth.v $(POWER_KINDS_DIR)/held_read_$$case > $$log 2>&1 || status=$$?; \
	  cat $$log; \
	  [ $$status -eq 1 ] || { echo "held_read: exit $$status on the bad case $$case, 1 expected"; exit 1; }; \
	  grep -qF -- "$$expected" $$log || { echo "held_read failed the bad case $$case without '$$expected'"; exit 1; }; \
	done < $(HELD_READ_CASE)/expected_failures
	@echo "held_read fails every bad case as expected"
