# Released builds

RELEASE_COMMIT_1.2 = 0a938db
RELEASE_COMMIT_1.3 = a901d48
RELEASE_COMMIT_1.4 = d5023c0
RELEASE_COMMIT_1.5 = 6ab669e
RELEASE_GIT_DIR := $(shell git rev-parse --absolute-git-dir 2>/dev/null)

# Settings not passed on
RELEASE_UNSET = -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u THREADS -u TOP_THREADS -u TOP_BUILD \
  -u LANE_BUILD -u TOP_FLOW -u LANE_ODB -u SIGNOFF_JOBS

.PHONY: release-1.2 release-1.2-signoff release-1.3 release-1.3-signoff release-1.4 release-1.4-signoff release-1.5 \
  release-1.5-signoff release-1.5-check

# $(call release_rules,VERSION) builds and signs off one release from its commit
# The commit's files and a build folder of their own go under build/, and the commit's make builds them with
# its default settings. Release 1.2's top rebuilds release 1.1 by git archive, which finds no repository
# under build/, so GIT_DIR points it at this one. The inner make is called by name and not as $(MAKE),
# because make -n would otherwise run it for real, without flags, on the tree of an earlier run. Its make
# signoff runs in the same folder and keeps the layouts. The sign-off command finds no locked files beside
# a folder under build/, so its lock check there has nothing to compare.
define release_rules
build/release-$(1)/built:
	rm -rf build/release-$(1)/src && mkdir -p build/release-$(1)/src/build
	git archive $$(RELEASE_COMMIT_$(1)) | tar -x -C build/release-$(1)/src
	@echo "release-$(1): building $$(RELEASE_COMMIT_$(1)) in build/release-$(1)/src, log in build/release-$(1)/build.log"
	env $$(RELEASE_UNSET) GIT_DIR=$$(RELEASE_GIT_DIR) make -C build/release-$(1)/src lane top > build/release-$(1)/build.log 2>&1; \
	  status=$$$$?; tail -n 3 build/release-$(1)/build.log; exit $$$$status
	touch $$@

release-$(1): build/release-$(1)/built
	@echo "release-$(1): layouts in build/release-$(1)/src/build/sst_lane and build/release-$(1)/src/build/ullapool_sst"

build/release-$(1)/signoff.done: build/release-$(1)/built
	@echo "release-$(1)-signoff: make signoff of $$(RELEASE_COMMIT_$(1)) in build/release-$(1)/src, log in build/release-$(1)/signoff.log"
	env $$(RELEASE_UNSET) GIT_DIR=$$(RELEASE_GIT_DIR) make -C build/release-$(1)/src signoff > build/release-$(1)/signoff.log 2>&1; \
	  status=$$$$?; grep -E '^(SIGNOFF|LOCK|signoff: (every|some))' build/release-$(1)/signoff.log; exit $$$$status
	touch $$@

release-$(1)-signoff: build/release-$(1)/signoff.done
endef

$(foreach version,1.2 1.3 1.4 1.5,$(eval $(call release_rules,$(version))))

# Release 1.5's digests
# The rebuilt layouts of release 1.5 must equal its recorded final DEFs and cleared GDS streams.
release-1.5-check: build/release-1.5/built
	$(or $(PYTHON_EXE),python3) scripts/base_check.py --digests runs/base-1.5.sha256 --root build/release-1.5/src/build
