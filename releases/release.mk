# hand-off views of a release: copies of the abstract, models and constraints, and the digests of every
# view and of the final DEF and GDS, in releases/RELEASE

RELEASE ?=
RELEASE_DIR = releases/$(RELEASE)
RELEASE_SOURCE ?=

# checked while the makefile is read, because the views they need may take a whole layout run to build
ifneq ($(filter release_views check_views rebuild_release,$(MAKECMDGOALS)),)
ifeq ($(RELEASE),)
$(error give the release, such as RELEASE=1.1)
endif
endif

.PHONY: release_views check_views check_views_fails
release_views: views_files
	scripts/release_views $(if $(RELEASE_SOURCE),--source '$(RELEASE_SOURCE)') $(TOP) $(RELEASE_DIR) $(VIEWS_DIR) \
	  $(VIEWS_PNR_DIR)

check_views: views_files
	scripts/check_views $(TOP) $(RELEASE_DIR)/manifest.sha256 $(VIEWS_DIR) $(VIEWS_PNR_DIR)

# A small release is written from stand-in views. The same views with other GDS dates must pass, and a
# damaged build checked against a damaged manifest must fail on exactly the files listed.
CHECK_VIEWS_DIR ?= build/check_views
CHECK_VIEWS_CASE := tests/cases/check_views
CHECK_VIEWS_MAKE := python3 $(CHECK_VIEWS_CASE)/make_views.py

check_views_fails:
	@rm -rf $(CHECK_VIEWS_DIR)
	$(CHECK_VIEWS_MAKE) views $(CHECK_VIEWS_DIR)/released small_block 10
	scripts/release_views --source 'the check_views case' small_block $(CHECK_VIEWS_DIR)/releases/0.1 \
	  $(CHECK_VIEWS_DIR)/released/views $(CHECK_VIEWS_DIR)/released/pnr
	$(CHECK_VIEWS_MAKE) views $(CHECK_VIEWS_DIR)/rebuilt small_block 20
	scripts/check_views small_block $(CHECK_VIEWS_DIR)/releases/0.1/manifest.sha256 $(CHECK_VIEWS_DIR)/rebuilt/views \
	  $(CHECK_VIEWS_DIR)/rebuilt/pnr > $(CHECK_VIEWS_DIR)/rebuilt.txt \
	  || { cat $(CHECK_VIEWS_DIR)/rebuilt.txt; echo "check_views failed the same views with other GDS dates"; exit 1; }
	@grep -q "^PASS pnr/final.gds: equal but for its dates" $(CHECK_VIEWS_DIR)/rebuilt.txt \
	  || { echo "check_views did not compare the GDS with its dates zeroed"; exit 1; }
	$(CHECK_VIEWS_MAKE) views $(CHECK_VIEWS_DIR)/damaged small_block 20 damaged
	$(CHECK_VIEWS_MAKE) manifest $(CHECK_VIEWS_DIR)/releases/0.1/manifest.sha256 $(CHECK_VIEWS_DIR)/damaged.sha256 small_block
	@status=0; scripts/check_views small_block $(CHECK_VIEWS_DIR)/damaged.sha256 $(CHECK_VIEWS_DIR)/damaged/views \
	  $(CHECK_VIEWS_DIR)/damaged/pnr > $(CHECK_VIEWS_DIR)/damaged.txt || status=$$?; \
	cat $(CHECK_VIEWS_DIR)/damaged.txt; \
	[ $$status -eq 1 ] || { echo "check_views: exit $$status on the damaged build, 1 expected"; exit 1; }; \
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(CHECK_VIEWS_DIR)/damaged.txt | diff - $(CHECK_VIEWS_CASE)/expected_failures \
	  || { echo "check_views: failed files differ from $(CHECK_VIEWS_CASE)/expected_failures"; exit 1; }; \
	echo "check_views failed the damaged build on every listed file"

# a release laid out again from its own commit, in build/release_RELEASE, against its digests; release 1.1
# is rebuilt by its ECO (make eco11_check)
RELEASE_COMMITS := 1.0:fa099b2 2.0:222e6b9 2.1:da8242d 2.2:92da288
RELEASE_COMMIT = $(patsubst $(1):%,%,$(filter $(1):%,$(RELEASE_COMMITS)))
REBUILD_COMMIT = $(call RELEASE_COMMIT,$(RELEASE))

.PHONY: rebuild_release
rebuild_release:
	@[ -n "$(REBUILD_COMMIT)" ] || { echo "rebuild_release: no commit for release '$(RELEASE)'"; exit 1; }
	scripts/build_release $(REBUILD_COMMIT) build/release_$(RELEASE) $(THREADS)
	scripts/check_views $(TOP) $(RELEASE_DIR)/manifest.sha256 build/release_$(RELEASE)/build/views \
	  build/release_$(RELEASE)/build/pnr
