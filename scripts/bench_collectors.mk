# The testbench at the other collector counts that the architecture supports (NUM_COLLECTORS 4 and 5; the
# runs of design.json take the default of 6). Each count builds a copy of tb/ whose dut instance sets
# NUM_COLLECTORS and whose COLLECTORS follows it, on the working RTL, and runs BENCH_COLLECTORS_RUNS. A copy
# in which either line is not found once, a build that fails, or a run without BENCH PASS fails the target.
#
# bench_collectors_fails runs the same at four collectors on an RTL copy patched by
# tests/cases/bench_collectors/no_third_edge.patch, whose room count leaves out the collectors granted in the
# cycle of the decision, and must fail the peak run on its rate.

BENCH_COLLECTORS ?= 4 5
BENCH_COLLECTORS_RUNS ?= +test=peak +seed=10|+test=workload +seed=11
BENCH_COLLECTORS_DIR ?= build/bench_collectors
BENCH_COLLECTORS_RTL ?= rtl
BENCH_COLLECTORS_CASE := tests/cases/bench_collectors

.PHONY: bench_collectors bench_collectors_fails
bench_collectors:
	@for count in $(BENCH_COLLECTORS); do \
	  dir=$(BENCH_COLLECTORS_DIR)/$$count; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(BENCH_COLLECTORS_RTL) $$dir/rtl; cp -r tb $$dir/tb; \
	  bench=$$dir/tb/$(BENCH_TOP).sv; \
	  for line in '^  embrasure_rf dut ($$' '^  localparam int COLLECTORS = 6;$$'; do \
	    [ $$(grep -c "$$line" $$bench) -eq 1 ] || { echo "bench_collectors: '$$line' is not in $$bench once"; exit 1; }; \
	  done; \
	  sed -i -e "s/^  embrasure_rf dut ($$/  embrasure_rf #(.NUM_COLLECTORS($$count)) dut (/" \
	    -e "s/^  localparam int COLLECTORS = 6;$$/  localparam int COLLECTORS = $$count;/" $$bench; \
	  $(MAKE) --no-print-directory bench-verilator RTL="$(addprefix $$dir/,$(RTL))" \
	    BENCH_FILES="$(addprefix $$dir/,$(BENCH_FILES))" BENCH_DIR=$$dir > $$dir/build.txt 2>&1 < /dev/null \
	    || { tail -n 5 $$dir/build.txt; echo "bench_collectors: the testbench at $$count collectors does not build"; exit 1; }; \
	  echo '$(BENCH_COLLECTORS_RUNS)' | tr '|' '\n' | while read -r run; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); log=$$dir/$$name.log; \
	    status=0; $$dir/verilator/obj/V$(BENCH_TOP) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=$$?; \
	    grep -h '^FIGURE' $$log | sed "s/^/$$count collectors, $$name: /"; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	    echo "$$count collectors, $$name: $${verdict:-no verdict}$$([ $$status -eq 0 ] || echo ", exit $$status")"; \
	    [ "$$verdict" = "BENCH PASS" ] && [ $$status -eq 0 ] || { echo "bench_collectors: log in $$log"; exit 1; }; \
	  done || exit 1; \
	done

bench_collectors_fails:
	@dir=$(BENCH_COLLECTORS_DIR)_fails; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	patch -p1 -s -f --no-backup-if-mismatch -d $$dir < $(BENCH_COLLECTORS_CASE)/no_third_edge.patch \
	  || { echo "bench_collectors_fails: the patch does not apply to rtl/"; exit 1; }; \
	diff -rq rtl $$dir/rtl > /dev/null && { echo "bench_collectors_fails: the patch left the RTL unchanged"; exit 1; }; \
	status=0; $(MAKE) --no-print-directory bench_collectors BENCH_COLLECTORS=4 BENCH_COLLECTORS_RUNS='+test=peak +seed=10' \
	  BENCH_COLLECTORS_RTL=$$dir/rtl BENCH_COLLECTORS_DIR=$$dir/bench > $$dir/run.txt 2>&1 || status=$$?; \
	cat $$dir/run.txt; \
	[ $$status -ne 0 ] || { echo "bench_collectors_fails: the peak run passed on the patched RTL"; exit 1; }; \
	grep -q 'peak run below one component operation per cycle' $$dir/bench/4/test=peak,seed=10.log \
	  || { echo "bench_collectors_fails: the peak run failed otherwise than on its rate"; exit 1; }; \
	echo "bench_collectors_fails: the peak run at four collectors fails on its rate as expected"
