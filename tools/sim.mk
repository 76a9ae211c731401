# testbench runs, one for each plusargs entry of design.json

BENCH_DIR ?= build/tb
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
KIT_SEQ_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RUN ?=

# runs each entry (or BENCH_RUN alone) with the given command, one log a run, and fails on any run without BENCH PASS
# or with a non-zero exit. The simulator runs on past a failed assertion of the RTL to the testbench's verdict,
# and only its exit tells of the failure.
define bench_runs
	@\
	$(if $(BENCH_RUN),echo '$(BENCH_RUN)',$(BENCH_RUNS)) | while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  status=0; $(1) $$run +period_ns=$(BENCH_PERIOD) > $(2)/$$name.log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^(BENCH PASS|BENCH FAIL)' $(2)/$$name.log | tail -n 1); \
	  grep -h '^FIGURE' $(2)/$$name.log | sed "s/^/$$name: /"; \
	  echo "$$name: $${verdict:-no verdict}$$([ $$status -eq 0 ] || echo ", exit $$status")"; \
	  [ "$$verdict" = "BENCH PASS" ] && [ $$status -eq 0 ] || echo "$$name" >> $(2)/failed; \
	done
	@if [ -s $(2)/failed ]; then echo "failed runs (logs in $(2)):"; cat $(2)/failed; rm -f $(2)/failed; exit 1; fi
endef

# four-state runs on the simulator
.PHONY: sim
sim:
	@mkdir -p $(BENCH_DIR)/sim
	@rm -f $(BENCH_DIR)/sim/failed
	@printf '%s\n' $(RTL) $(BENCH_FILES) -v $(KIT_SEQ_CELLS) > $(BENCH_DIR)/sim/files.f
	$(call bench_runs,$(SIM_RUN) -f $(BENCH_DIR)/sim/files.f --top $(BENCH_TOP) --threads 4 --error-exit 1 --cache $(BENCH_DIR)/sim/cache,$(BENCH_DIR)/sim)

# two-state runs as sign-off builds them
.PHONY: sim-verilator bench-verilator
bench-verilator:
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator/obj $(RTL) $(BENCH_FILES) -v $(KIT_SEQ_CELLS) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || { grep %Error $(BENCH_DIR)/verilator/build.log; exit 1; }

sim-verilator: bench-verilator
	@rm -f $(BENCH_DIR)/verilator/failed
	$(call bench_runs,$(BENCH_DIR)/verilator/obj/V$(BENCH_TOP),$(BENCH_DIR)/verilator)

# The listed misses of tb/pending, each a case of +test=misses outside design.json's runs. Each must fail
# with exactly its latency failure and no other error, so a case that passes, or fails otherwise, fails the
# target and its row is due for removal or review.
BENCH_MISSES ?= tests/cases/bench_misses/expected_failures
BENCH_MISSES_SEED ?= 12

.PHONY: bench_misses
bench_misses: bench-verilator
	@mkdir -p $(BENCH_DIR)/misses
	@test -s $(BENCH_MISSES) || { echo "bench_misses: no cases in $(BENCH_MISSES)"; exit 1; }
	@failed=0; \
	while read -r case expected; do \
	  log=$(BENCH_DIR)/misses/$$case.log; \
	  status=0; $(BENCH_DIR)/verilator/obj/V$(BENCH_TOP) +test=misses +case=$$case +seed=$(BENCH_MISSES_SEED) \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=$$?; \
	  verdicts=$$(grep -cE '^BENCH (PASS|FAIL)' $$log); \
	  verdict=$$(grep -E '^BENCH FAIL' $$log | head -n 1); \
	  asserts=$$(grep -c 'Assertion failed' $$log); \
	  own=$$(grep -c 'Assertion failed in $(BENCH_TOP)\.fail:' $$log); \
	  if [ $$status -eq 0 ] || grep -q '^BENCH PASS' $$log; then \
	    echo "$$case: passed (exit $$status), so its row of tb/pending is due for removal"; failed=1; \
	  elif [ $$verdicts -ne 1 ] || [ $$asserts -ne 1 ] || [ $$own -ne 1 ] || [ "$${verdict#*: }" != "$$expected" ]; then \
	    echo "$$case: failed otherwise than listed (exit $$status, $$verdicts verdicts, $$asserts failed assertions): $${verdict:-no verdict}"; \
	    echo "$$case: expected: $$expected"; failed=1; \
	  else \
	    echo "$$case: fails as listed: $${verdict#*: }"; \
	  fi; \
	done < $(BENCH_MISSES); \
	[ $$failed -eq 0 ] || { echo "bench_misses: logs in $(BENCH_DIR)/misses"; exit 1; }
