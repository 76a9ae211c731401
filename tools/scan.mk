# scan shift through every chain of the routed netlist, and the four-state reset run of the testbench

SCAN_NETLIST ?= $(PNR_DIR)/final.v
SCAN_DIR ?= build/scan
SCAN_CASE := tests/cases/scan
SCAN_CASES := skip cross functional
SCAN_MACROS := tb/rf_sram_log_pkg.sv tb/fakeram_256x128.sv
SCAN_LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM

# traces and shifts the netlist $(1) in the folder $(2) with the cell models $(3); the log ends in a verdict
define scan_shift_run
	rm -f $(2)/trace.log $(2)/chains.txt $(2)/shift.log && \
	python3 tests/scan/scan_chains.py $(1) --models $(3) tb/fakeram_256x128.sv \
	  --sim-netlist $(2)/netlist.v --table $(2)/chains.txt > $(2)/trace.log && \
	$(SIM_RUN) -v $(3) $(SCAN_MACROS) $(2)/netlist.v tests/scan/scan_shift_tb.sv --top scan_shift_tb \
	  --threads 4 --cache $(2)/cache +chains=$(2)/chains.txt > $(2)/shift.log 2>&1
endef

.PHONY: scan_shift scan_shift_fails xcheck xcheck_fails

scan_shift:
	@test -f $(SCAN_NETLIST) || { echo "scan_shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	cp $(SCAN_NETLIST) $(SCAN_DIR)/final.v
	python3 tests/scan/cell_models.py $(SCAN_DIR)/final.v $(SCAN_DIR)/cells.v --macro fakeram_256x128 --lib-dir $(SCAN_LIB_DIR)
	@status=0; { $(call scan_shift_run,$(SCAN_DIR)/final.v,$(SCAN_DIR),$(SCAN_DIR)/cells.v); } || status=$$?; \
	cat $(SCAN_DIR)/trace.log; grep -E '^(chain |scan |problem|SCAN SHIFT)' $(SCAN_DIR)/shift.log; \
	grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/shift.log && [ $$status -eq 0 ] \
	  || { echo "scan_shift: failed with exit $$status (logs in $(SCAN_DIR))"; exit 1; }

# each broken copy must fail with its own problem
scan_shift_fails:
	@test -f $(SCAN_NETLIST) || { echo "scan_shift_fails: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)/fails
	cp $(SCAN_NETLIST) $(SCAN_DIR)/fails/final.v
	python3 tests/scan/cell_models.py $(SCAN_DIR)/fails/final.v $(SCAN_DIR)/fails/cells.v --macro fakeram_256x128 --lib-dir $(SCAN_LIB_DIR)
	@for case in $(SCAN_CASES); do \
	  dir=$(SCAN_DIR)/fails/$$case; mkdir -p $$dir; \
	  python3 $(SCAN_CASE)/break_chain.py $(SCAN_DIR)/fails/final.v $$dir/final.v $$case \
	    --models $(SCAN_DIR)/fails/cells.v tb/fakeram_256x128.sv || exit 1; \
	  status=0; { $(call scan_shift_run,$$dir/final.v,$$dir,$(SCAN_DIR)/fails/cells.v); } || status=$$?; \
	  expected=$$(sed -n "s/^$$case //p" $(SCAN_CASE)/expected_failures); \
	  grep -E '^(problem|SCAN SHIFT)' $$dir/shift.log | sed "s/^/$$case: /"; \
	  [ $$status -ne 0 ] || { echo "scan_shift passed the bad case $$case"; exit 1; }; \
	  grep -qx 'SCAN SHIFT FAIL' $$dir/shift.log || { echo "scan_shift gave no verdict on the bad case $$case"; exit 1; }; \
	  [ -n "$$expected" ] && grep -q -- "$$expected" $$dir/shift.log \
	    || { echo "scan_shift failed the bad case $$case without '$$expected'"; exit 1; }; \
	  echo "scan_shift fails the bad case $$case as expected"; \
	done

# reset run from an all-unknown start, four-state only
XCHECK_DIR ?= build/xcheck
XCHECK_RUN ?= +test=reset +seed=8
XCHECK_CASE := tests/cases/xcheck
XCHECK_CASES := opr_valid issue_entry

# runs the testbench on the files listed in $(1) into the log $(2); the log ends in a verdict
define xcheck_run
	$(SIM_RUN) -f $(1) --top $(BENCH_TOP) --threads 4 $(XCHECK_RUN) +period_ns=$(BENCH_PERIOD) > $(2) 2>&1
endef

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(RTL) $(BENCH_FILES) -v $(KIT_SEQ_CELLS) > $(XCHECK_DIR)/files.f
	@status=0; $(call xcheck_run,$(XCHECK_DIR)/files.f,$(XCHECK_DIR)/reset.log) || status=$$?; \
	grep -E '^(summary|BENCH)' $(XCHECK_DIR)/reset.log; \
	grep -q '^BENCH PASS' $(XCHECK_DIR)/reset.log && [ $$status -eq 0 ] \
	  || { echo "xcheck: failed with exit $$status (log in $(XCHECK_DIR)/reset.log)"; exit 1; }

# each case must fail on an unknown control output
xcheck_fails:
	@for case in $(XCHECK_CASES); do \
	  dir=$(XCHECK_DIR)/bad/$$case; mkdir -p $$dir; \
	  python3 $(XCHECK_CASE)/unreset.py $$case $$dir/rtl $(RTL) > $$dir/files.f || exit 1; \
	  printf '%s\n' $(BENCH_FILES) -v $(KIT_SEQ_CELLS) >> $$dir/files.f; \
	  status=0; $(call xcheck_run,$$dir/files.f,$$dir/reset.log) || status=$$?; \
	  grep -E '^BENCH' $$dir/reset.log | sed "s/^/$$case: /"; \
	  [ $$status -ne 0 ] || { echo "xcheck passed the bad case $$case"; exit 1; }; \
	  grep -q 'unknown control output' $$dir/reset.log \
	    || { echo "xcheck failed the bad case $$case without 'unknown control output'"; exit 1; }; \
	  echo "xcheck fails the bad case $$case as expected"; \
	done
