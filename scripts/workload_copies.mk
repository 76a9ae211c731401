# Workload figures of RTL copies (doc/plan.rst, Known limitations, Room at the issue port). Each patch of
# WORKLOAD_COPIES_CASE changes a copy of rtl/ and tb/; every one also makes the testbench count the operations
# that come onto the operand port past the six-cycle bound (LATE) instead of failing on the first. A patch
# that does not apply, a build that fails, or a run without its figure, count or BENCH PASS fails the target.
# Outside sign-off; continuous integration runs the bad case alone.

WORKLOAD_COPIES_CASE ?= tests/cases/workload_copies
WORKLOAD_COPIES ?= base none prompt prompt_hold room_oldest lead lead_7 lead_8
WORKLOAD_COPIES_DIR ?= build/workload_copies
WORKLOAD_COPIES_SEEDS ?= 11 21 22 23

.PHONY: workload_copies workload_copies_fails
workload_copies:
	@for copy in $(WORKLOAD_COPIES); do \
	  dir=$(WORKLOAD_COPIES_DIR)/$$copy; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl tb $$dir/; \
	  test -f $(WORKLOAD_COPIES_CASE)/$$copy.patch || { echo "workload_copies: no patch $(WORKLOAD_COPIES_CASE)/$$copy.patch"; exit 1; }; \
	  patch -p1 -s -f --no-backup-if-mismatch -d $$dir < $(WORKLOAD_COPIES_CASE)/$$copy.patch > $$dir/patch.txt 2>&1 \
	    || { cat $$dir/patch.txt; echo "workload_copies: the patch of $$copy does not apply to rtl/ and tb/"; exit 1; }; \
	  $(MAKE) --no-print-directory bench-verilator RTL="$(addprefix $$dir/,$(RTL))" \
	    BENCH_FILES="$(addprefix $$dir/,$(BENCH_FILES))" BENCH_DIR=$$dir > $$dir/build.txt 2>&1 < /dev/null \
	    || { tail -n 5 $$dir/build.txt; echo "workload_copies: the copy $$copy does not build"; exit 1; }; \
	  for seed in $(WORKLOAD_COPIES_SEEDS); do \
	    log=$$dir/workload_seed$$seed.log; \
	    $$dir/verilator/obj/V$(BENCH_TOP) +test=workload +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    figure=$$(sed -n 's/^FIGURE ops_per_cycle //p' $$log); \
	    late=$$(sed -n 's/^LATE //p' $$log); \
	    if ! grep -q '^BENCH PASS' $$log || [ -z "$$figure" ] || [ -z "$$late" ]; then \
	      grep -m 1 '^BENCH' $$log; echo "workload_copies: $$copy seed $$seed left no figure, late count or pass ($$log)"; exit 1; \
	    fi; \
	    echo "$$copy seed $$seed: $$figure component operations a cycle, $$late operations past the bound"; \
	  done; \
	done

# a patch that no longer applies must stop the target before any build
workload_copies_fails:
	@status=0; $(MAKE) --no-print-directory workload_copies WORKLOAD_COPIES_CASE=tests/cases/workload_copies_stale \
	  WORKLOAD_COPIES=stale WORKLOAD_COPIES_DIR=build/workload_copies_stale > build/workload_copies_stale.txt 2>&1 || status=$$?; \
	cat build/workload_copies_stale.txt; \
	[ $$status -ne 0 ] || { echo "workload_copies_fails: the stale patch passed"; exit 1; }; \
	grep -q 'the patch of stale does not apply' build/workload_copies_stale.txt \
	  || { echo "workload_copies_fails: failed otherwise than on the stale patch"; exit 1; }; \
	echo "workload_copies_fails: the stale patch fails as expected"
