# Released builds

RELEASE_12_COMMIT = 0a938db
RELEASE_12 = build/release-1.2
RELEASE_12_SRC = $(RELEASE_12)/src
RELEASE_GIT_DIR := $(shell git rev-parse --absolute-git-dir 2>/dev/null)

# Settings not passed on
RELEASE_UNSET = -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u THREADS -u TOP_THREADS -u TOP_BUILD \
  -u LANE_BUILD -u TOP_FLOW -u LANE_ODB -u SIGNOFF_JOBS

.PHONY: release-1.2 release-1.2-signoff

# Build release 1.2
# The commit's files and a build folder of their own go under build/, and the commit's make builds them with
# its default settings. Its top rebuilds release 1.1 by git archive, which finds no repository under build/,
# so GIT_DIR points it at this one. The inner make is called by name and not as $(MAKE), because make -n
# would otherwise run it for real, without flags, on the tree of an earlier run.
$(RELEASE_12)/built:
	rm -rf $(RELEASE_12_SRC) && mkdir -p $(RELEASE_12_SRC)/build
	git archive $(RELEASE_12_COMMIT) | tar -x -C $(RELEASE_12_SRC)
	@echo "release-1.2: building $(RELEASE_12_COMMIT) in $(RELEASE_12_SRC), log in $(RELEASE_12)/build.log"
	env $(RELEASE_UNSET) GIT_DIR=$(RELEASE_GIT_DIR) make -C $(RELEASE_12_SRC) lane top > $(RELEASE_12)/build.log 2>&1; \
	  status=$$?; tail -n 3 $(RELEASE_12)/build.log; exit $$status
	touch $@

release-1.2: $(RELEASE_12)/built
	@echo "release-1.2: layouts in $(RELEASE_12_SRC)/build/sst_lane and $(RELEASE_12_SRC)/build/ullapool_sst"

# Sign off release 1.2
# The commit's make signoff runs in the same folder and keeps the layouts above. The sign-off command finds
# no locked files beside a folder under build/, so its lock check there has nothing to compare.
$(RELEASE_12)/signoff.done: $(RELEASE_12)/built
	@echo "release-1.2-signoff: make signoff of $(RELEASE_12_COMMIT) in $(RELEASE_12_SRC), log in $(RELEASE_12)/signoff.log"
	env $(RELEASE_UNSET) GIT_DIR=$(RELEASE_GIT_DIR) make -C $(RELEASE_12_SRC) signoff > $(RELEASE_12)/signoff.log 2>&1; \
	  status=$$?; grep -E '^(SIGNOFF|LOCK|signoff: (every|some))' $(RELEASE_12)/signoff.log; exit $$status
	touch $@

release-1.2-signoff: $(RELEASE_12)/signoff.done
