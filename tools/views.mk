# hand-off views of the routed block: abstract, timing model and parasitics of each corner, netlist,
# constraints and GDS

VIEWS_PNR_DIR ?= $(PNR_DIR)
VIEWS_DIR ?= build/views
VIEWS_KEY := $(notdir $(VIEWS_DIR))_$(notdir $(VIEWS_PNR_DIR))
VIEWS_THREADS ?= 4
VIEWS_RUN = laypnr -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_INPUTS := $(VIEWS_PNR_DIR)/5_final.odb flow/lib/flow.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/views.tcl \
  constraints/$(TOP)_views.sdc $(VIEWS_DIR)/$(TOP)_ss.spef
# The open router extracts the handed-off parasitics as sign-off does. laypnr's own extraction read up to
# 7.4 ps more slack at the ports than sign-off's parasitics (make check_port_slack on release 2.0).
VIEWS_EXTRACT_RUN ?= openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.lef _ss.lib _ff.lib _ss.spef _ff.spef .v .sdc _ff.sdc .gds)
# the handed-off constraints hold plain numbers: nothing sourced and no path into the sign-off
# command's folder, which the top doesn't have
VIEWS_SDC := $(VIEWS_DIR)/$(TOP).sdc $(VIEWS_DIR)/$(TOP)_ff.sdc
SIGNOFF_HOME := $(or $(patsubst %/bin/signoff,%,$(realpath $(shell command -v signoff))),/opt/signoff)
SDC_READS = grep -n -H -e source -e /opt/signoff -e '$(SIGNOFF_HOME)'
LOAD_LEF_RUN ?= openroad -no_init -exit -threads 4
LOAD_LIB_RUN ?= sta -no_init -exit

# views of the flow's own run build it first; views of another run take it as it stands
VIEWS_LAYOUT := $(if $(filter $(abspath $(PNR_DIR)),$(abspath $(VIEWS_PNR_DIR))),gds)

.PHONY: views views_spef views_ss views_ff views_files views_load views_sdc_fails check_abstract check_abstract_fails

# one extraction of the routed DEF serves both corners
views_spef: $(VIEWS_LAYOUT)
	@mkdir -p $(VIEWS_DIR)
	scripts/stage $(VIEWS_KEY)_spef $(VIEWS_DIR)/$(TOP)_ss.spef -- $(VIEWS_PNR_DIR)/final.def flow/lib/extract.tcl \
	  flow/$(TOP)/setup.tcl -- \
	  env EXTRACT_DEF=$(VIEWS_PNR_DIR)/final.def EXTRACT_SPEF=$(VIEWS_DIR)/$(TOP)_ss.spef \
	  $(VIEWS_EXTRACT_RUN) -log $(VIEWS_DIR)/$(TOP)_spef.log flow/lib/extract.tcl
	scripts/stage $(VIEWS_KEY)_spef_ff $(VIEWS_DIR)/$(TOP)_ff.spef -- $(VIEWS_DIR)/$(TOP)_ss.spef -- \
	  cp $(VIEWS_DIR)/$(TOP)_ss.spef $(VIEWS_DIR)/$(TOP)_ff.spef

# the slow session also writes the abstract and the constraints, and the abstract comes last
views_ss: views_spef
	@mkdir -p $(VIEWS_DIR)
	scripts/stage $(VIEWS_KEY)_ss $(VIEWS_DIR)/$(TOP).lef -- $(VIEWS_INPUTS) -- \
	  env PNR_DIR=$(VIEWS_PNR_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=SS \
	  $(VIEWS_RUN) -log $(VIEWS_DIR)/$(TOP)_ss.log flow/$(TOP)/views.tcl

views_ff: views_spef
	@mkdir -p $(VIEWS_DIR)
	scripts/stage $(VIEWS_KEY)_ff $(VIEWS_DIR)/$(TOP)_ff.lib -- $(VIEWS_INPUTS) -- \
	  env PNR_DIR=$(VIEWS_PNR_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=FF \
	  $(VIEWS_RUN) -log $(VIEWS_DIR)/$(TOP)_ff.log flow/$(TOP)/views.tcl

views_files: views_ss views_ff
	scripts/stage $(VIEWS_KEY)_netlist $(VIEWS_DIR)/$(TOP).v -- $(VIEWS_PNR_DIR)/final.v -- \
	  cp $(VIEWS_PNR_DIR)/final.v $(VIEWS_DIR)/$(TOP).v
	scripts/stage $(VIEWS_KEY)_gds $(VIEWS_DIR)/$(TOP).gds -- $(VIEWS_PNR_DIR)/final.gds -- \
	  cp $(VIEWS_PNR_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	@for file in $(VIEWS_FILES); do [ -s $$file ] || { echo "views: $$file missing"; exit 1; }; done
	@if $(SDC_READS) $(VIEWS_SDC); then echo "views: the handed-off constraints read the sign-off command's files"; exit 1; fi

views: check_abstract views_load

views_sdc_fails:
	@if ! $(SDC_READS) tests/cases/views_sdc/sourced.sdc; then echo "views: a sourcing SDC passed"; exit 1; fi
	@echo "views: the sourcing SDC is refused as expected"

# the abstract in the open router's database and each model in the open timer
views_load: views_files
	printf '%s\n' 'read_lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef' 'read_lef $(VIEWS_DIR)/$(TOP).lef' \
	  'set master [[ord::get_db] findMaster $(TOP)]' 'if {$$master eq "NULL"} { error "no $(TOP) in the abstract" }' \
	  'puts "$(TOP).lef: [$$master getType], [llength [$$master getMTerms]] pins, [llength [$$master getObstructions]] obstructions"' \
	  | $(LOAD_LEF_RUN) /dev/stdin
	set -o pipefail; for corner in ss ff; do \
	  printf '%s\n' "read_liberty $(VIEWS_DIR)/$(TOP)_$$corner.lib" \
	    "set cell [get_lib_cells $(TOP)_$$corner/$(TOP)]" \
	    "puts \"$(TOP)_$$corner.lib: [llength [get_lib_pins -of_objects \$$cell]] pins\"" \
	    | $(LOAD_LIB_RUN) /dev/stdin | grep -v '^OpenSTA\|^License\|^This \|^under \|^$$' || exit 1; \
	done

check_abstract: views_files
	scripts/check_abstract flow/$(TOP)/setup.tcl $(VIEWS_DIR)/$(TOP).lef $(TOP) $(RTL)

# the check must fail on a bad abstract, with exactly the rules listed
ABSTRACT_CASE := tests/cases/check_abstract

check_abstract_fails:
	@mkdir -p $(VIEWS_DIR)
	@status=0; scripts/check_abstract $(ABSTRACT_CASE)/setup.tcl $(ABSTRACT_CASE)/bad.lef small_block \
	  $(ABSTRACT_CASE)/small_block.sv > $(VIEWS_DIR)/check_abstract_case.txt || status=$$?; \
	cat $(VIEWS_DIR)/check_abstract_case.txt; \
	[ $$status -eq 1 ] || { echo "check_abstract: exit $$status on the bad case, 1 expected"; exit 1; }; \
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(VIEWS_DIR)/check_abstract_case.txt | diff - $(ABSTRACT_CASE)/expected_failures \
	  || { echo "check_abstract: failed rules differ from $(ABSTRACT_CASE)/expected_failures"; exit 1; }; \
	echo "check_abstract failed the bad case on every listed rule"
