# DRC windows drawn by sign-off runs, each run with its own --seed and --out
DRC_WINDOWS_REPORTS ?= build/signoff/$(TOP)/report.json
DRC_WINDOWS_DIR ?= build/drc_windows
DRC_WINDOWS_JOBS ?= 4
DRC_WINDOWS_CASE := tests/cases/drc_windows

.PHONY: drc_windows drc_windows_fails
drc_windows:
	@mkdir -p $(DRC_WINDOWS_DIR)
	set -o pipefail; scripts/drc_windows --jobs $(DRC_WINDOWS_JOBS) $(DRC_WINDOWS_REPORTS) | tee $(DRC_WINDOWS_DIR)/windows.txt

# every bad case follows a sound report, so that the die can be compared; no case has clips beside it
drc_windows_fails:
	@mkdir -p $(DRC_WINDOWS_DIR)
	@while read -r case expected; do \
	  log=$(DRC_WINDOWS_DIR)/fails_$$case.txt; \
	  status=0; scripts/drc_windows $(DRC_WINDOWS_CASE)/no_clips/report.json $(DRC_WINDOWS_CASE)/$$case/report.json \
	    > $$log 2>&1 || status=$$?; \
	  cat $$log; \
	  [ $$status -eq 1 ] || { echo "drc_windows: exit $$status on the bad case $$case, 1 expected"; exit 1; }; \
	  grep -q -- "$$expected" $$log || { echo "drc_windows failed the bad case $$case without '$$expected'"; exit 1; }; \
	done < $(DRC_WINDOWS_CASE)/expected_failures
	@echo "drc_windows fails every bad case as expected"
