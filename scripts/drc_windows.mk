# DRC windows drawn by sign-off runs, each run with its own --seed and --out
DRC_WINDOWS_REPORTS ?= build/signoff/$(TOP)/report.json
DRC_WINDOWS_DEF ?=
DRC_WINDOWS_DIR ?= build/drc_windows
DRC_WINDOWS_JOBS ?= 4
DRC_WINDOWS_CASE := tests/cases/drc_windows
DRC_WINDOWS_LAYOUT = $(if $(DRC_WINDOWS_DEF),--def $(DRC_WINDOWS_DEF) --setup flow/$(TOP)/setup.tcl)

.PHONY: drc_windows drc_windows_fails
drc_windows:
	@mkdir -p $(DRC_WINDOWS_DIR)
	set -o pipefail; scripts/drc_windows --jobs $(DRC_WINDOWS_JOBS) $(DRC_WINDOWS_LAYOUT) $(DRC_WINDOWS_REPORTS) \
	  | tee $(DRC_WINDOWS_DIR)/windows.txt

# every bad case but no_clips follows a sound report, so that the die can be compared; no case has clips
# beside it. The case twice is a link to that report.
# The DEF cases stand beside that report of 450 windows, each with the macro master of its line
drc_windows_fails:
	@mkdir -p $(DRC_WINDOWS_DIR)
	@while read -r case expected; do \
	  log=$(DRC_WINDOWS_DIR)/fails_$$case.txt; \
	  sound=$(DRC_WINDOWS_CASE)/no_clips/report.json; [ $$case != no_clips ] || sound=; \
	  status=0; scripts/drc_windows $$sound $(DRC_WINDOWS_CASE)/$$case/report.json > $$log 2>&1 || status=$$?; \
	  cat $$log; \
	  [ $$status -eq 1 ] || { echo "drc_windows: exit $$status on the bad case $$case, 1 expected"; exit 1; }; \
	  grep -q -- "$$expected" $$log || { echo "drc_windows failed the bad case $$case without '$$expected'"; exit 1; }; \
	done < $(DRC_WINDOWS_CASE)/expected_failures
	@while read -r case macro expected; do \
	  log=$(DRC_WINDOWS_DIR)/fails_def_$$case.txt; \
	  status=0; scripts/drc_windows --def $(DRC_WINDOWS_CASE)/def/$$case.def --setup flow/$(TOP)/setup.tcl \
	    --macro $$macro $(DRC_WINDOWS_CASE)/no_clips/report.json > $$log 2>&1 || status=$$?; \
	  cat $$log; \
	  [ $$status -eq 1 ] || { echo "drc_windows: exit $$status on the bad DEF case $$case, 1 expected"; exit 1; }; \
	  grep -q -- "$$expected" $$log || { echo "drc_windows failed the bad DEF case $$case without '$$expected'"; exit 1; }; \
	done < $(DRC_WINDOWS_CASE)/def/expected_failures
	@echo "drc_windows fails every bad case as expected"
