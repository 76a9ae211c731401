# read data taken a cycle late, in a patched copy of rtl/, must fail the testbench on the read check of the
# case's bank and of no other. In the merge_late case the testbench itself passes, because a gated macro keeps
# its read data, so only the check fails the run.

READ_CHECK_CASE := tests/cases/read_check
READ_CHECK_DIR ?= build/read_check
# sim-verilator may be added to repeat each case in the two-state runs
READ_CHECK_TARGETS ?= sim
READ_CHECK_MESSAGE := read data taken in a cycle that follows no read

.PHONY: read_check_fails
read_check_fails:
	@test -s $(READ_CHECK_CASE)/expected_failures || { echo "read_check: no cases in $(READ_CHECK_CASE)/expected_failures"; exit 1; }
	@while read -r case bank run; do \
	  dir=$(READ_CHECK_DIR)/$$case; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  patch -p1 -s -f --no-backup-if-mismatch -d $$dir < $(READ_CHECK_CASE)/$$case.patch \
	    || { echo "read_check: the patch of the case $$case does not apply to rtl/"; exit 1; }; \
	  diff -rq rtl $$dir/rtl > /dev/null && { echo "read_check: the case $$case left the RTL unchanged"; exit 1; }; \
	  for target in $(READ_CHECK_TARGETS); do \
	    status=0; $(MAKE) --no-print-directory $$target RTL="$(addprefix $$dir/,$(RTL))" BENCH_DIR=$$dir BENCH_RUN="$$run" \
	      > $$dir/$$target.txt 2>&1 < /dev/null || status=$$?; \
	    log=$$dir/$${target#sim-}/$$(echo "$$run" | tr -d '+' | tr ' ' ',').log; \
	    test -f $$log || { cat $$dir/$$target.txt; echo "read_check: $$target left no log $$log for the case $$case"; exit 1; }; \
	    grep -E '^BENCH|$(READ_CHECK_MESSAGE)' $$log | head -n 3 | sed "s/^/$$case, $$target: /"; \
	    [ $$status -ne 0 ] || { echo "read_check: $$target passed the case $$case"; exit 1; }; \
	    grep -q "bank $$bank: $(READ_CHECK_MESSAGE)" $$log \
	      || { echo "read_check: $$target failed the case $$case without the read check of bank $$bank"; exit 1; }; \
	    if grep "$(READ_CHECK_MESSAGE)" $$log | grep -qv "bank $$bank: "; then \
	      echo "read_check: $$target failed the read check of another bank than $$bank in the case $$case"; exit 1; \
	    fi; \
	    echo "read_check: $$target fails the case $$case on bank $$bank as expected"; \
	  done; \
	done < $(READ_CHECK_CASE)/expected_failures
