# Metal-only DSCP change of release 1.2 on release 1.1's base

# tools/flow_top.mk includes this file when TOP_FLOW is eco. The base is release 1.1's final top, rebuilt
# from its commit, and the ECO writes eco_patch.odb and eco.odb into TOP_BUILD, whose final stage is the
# flow's own.
ECO_BASE_COMMIT = c4bfcc3
ECO_BASE = build/base
ECO_BASE_DIGESTS = runs/base-1.1.sha256
ECO_BASE_ROOT ?= $(ECO_BASE)/src/build
ECO_BASE_TOP = $(ECO_BASE_ROOT)/ullapool_sst
ECO_BASE_LANE = $(ECO_BASE_ROOT)/sst_lane
ECO_PYTHON ?= python3
ECO_WORK = $(TOP_BUILD)/eco

.PHONY: eco_base eco_base_check eco_patch eco_equivalence eco_route eco-check eco-check-bad

# Rebuild the base
# The commit's files go into a folder of their own and are built by the commit's own make files with their
# default settings. Nothing of this make's variables or flags is passed on.
$(ECO_BASE)/built:
	rm -rf $(ECO_BASE)/src && mkdir -p $(ECO_BASE)/src
	git archive $(ECO_BASE_COMMIT) | tar -x -C $(ECO_BASE)/src
	@echo "eco: building release 1.1 from $(ECO_BASE_COMMIT) in $(ECO_BASE)/src, log in $(ECO_BASE)/build.log"
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u THREADS -u TOP_THREADS -u TOP_BUILD -u LANE_BUILD \
	  -u TOP_FLOW -u LANE_ODB $(MAKE) -C $(ECO_BASE)/src lane top > $(ECO_BASE)/build.log 2>&1; \
	  status=$$?; tail -n 3 $(ECO_BASE)/build.log; exit $$status
	touch $@

$(ECO_BASE_TOP)/final.odb $(ECO_BASE_TOP)/final.def $(ECO_BASE_LANE)/final.def: $(ECO_BASE)/built ;

eco_base: $(ECO_BASE)/built

# Check the base
# Every digest of the record must match before the patch touches anything.
eco_base_check: $(ECO_BASE)/built
	$(ECO_PYTHON) scripts/base_check.py --digests $(ECO_BASE_DIGESTS) --root $(ECO_BASE_ROOT)

# Patch
# The base's netlist takes the DSCP change on spare cells. The spare checks then take the used list.
$(TOP_STAMPS)/eco_patch.sha256: $(ECO_BASE_TOP)/final.odb flow/eco/patch.tcl flow/top/route_settings.tcl \
  $(ECO_BASE_DIGESTS) scripts/base_check.py scripts/gds_digest.py

$(TOP_BUILD)/eco_patch.odb $(TOP_BUILD)/eco_patch.v $(ECO_WORK)/used_spares.txt $(ECO_WORK)/touched_nets.txt &: \
  $(TOP_STAMPS)/eco_patch.sha256
	$(ECO_PYTHON) scripts/base_check.py --digests $(ECO_BASE_DIGESTS) --root $(ECO_BASE_ROOT)
	ECO_BASE_TOP=$(ECO_BASE_TOP) FLOW_RESULTS=$(TOP_BUILD) $(TOP_LAYOUT) -log $(TOP_BUILD)/eco_patch.log flow/eco/patch.tcl
	SPARES_ODB=$(TOP_BUILD)/eco_patch.odb SPARES_LEVEL=top SPARES_USED=$(ECO_WORK)/used_spares.txt \
	  $(TOP_LAYOUT) tests/check_spares.tcl > $(ECO_WORK)/spares.log 2>&1; status=$$?; \
	  grep -E '^spares: (PASS|FAIL|fault)' $(ECO_WORK)/spares.log; exit $$status

eco_patch: $(TOP_BUILD)/eco_patch.odb

# Prove the patch
# The patched netlist must equal the changed RTL before anything is routed.
$(ECO_WORK)/equivalence.ok: $(TOP_BUILD)/eco_patch.v $(TOP_BUILD)/synth/synth.v $(LANE_LIB_SLOW)
	rm -f $@
	$(MAKE) equivalence-top EQ_TOP_NETLIST=$(TOP_BUILD)/eco_patch.v EQ_TOP_LANE_LIB=$(LANE_LIB_SLOW) \
	  EQ_TOP_STAGES=$(TOP_BUILD)/synth/stages EQ_TOP_WORK=$(ECO_WORK)/equivalence
	touch $@

eco_equivalence: $(ECO_WORK)/equivalence.ok

# Route the touched nets
$(TOP_STAMPS)/eco.sha256: $(TOP_BUILD)/eco_patch.odb $(ECO_WORK)/equivalence.ok $(ECO_WORK)/touched_nets.txt \
  flow/eco/route.tcl flow/common/fill_rules.tcl $(TOP_ROUTE_COMMON)

$(TOP_BUILD)/eco.odb: $(TOP_STAMPS)/eco.sha256
	$(TOP_LAYOUT_ENV) $(TOP_LAYOUT) -log $(TOP_BUILD)/eco.log flow/eco/route.tcl

eco_route: $(TOP_BUILD)/eco.odb

# Masks and cells against the base
# The final DEF is compared with the base's, and any added, removed, resized or moved cell fails.
$(TOP_BUILD)/reports/eco_layers.txt: $(TOP_BUILD)/final.def $(ECO_BASE_TOP)/final.def scripts/layout_diff.py
	$(ECO_PYTHON) scripts/layout_diff.py $(ECO_BASE_TOP)/final.def $(TOP_BUILD)/final.def --no-cell-changes \
	  --nets $(ECO_WORK)/changed_nets.txt > $@.new; status=$$?; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

top: $(TOP_BUILD)/reports/eco_layers.txt

# Own checks of the ECO
# The base's digests, the lane as built against release 1.1's digests, the spare cells with their used list,
# and the cells against the base. The lane's check stands in for sign-off's frozen check, which refuses a
# start equal to the final layout.
eco-check: $(TOP_BUILD)/final.odb $(TOP_BUILD)/reports/eco_layers.txt $(LANE_BUILD)/final.def $(LANE_BUILD)/final.gds
	$(ECO_PYTHON) scripts/base_check.py --digests $(ECO_BASE_DIGESTS) --root $(ECO_BASE_ROOT)
	$(ECO_PYTHON) scripts/base_check.py --digests $(ECO_BASE_DIGESTS) --root $(dir $(LANE_BUILD)) --level sst_lane
	$(MAKE) check-spares SPARES_TOP_DB=$(TOP_BUILD)/final.odb SPARES_TOP_USED=$(ECO_WORK)/used_spares.txt
	@echo "eco-check: PASS, the base and the lane match release 1.1's digests, the used spares are whole and no cell moved"

# Damaged cases
# A copy of the base with one changed byte in the top's DEF, and another in its GDS, must stop the patch
# before it starts, while a GDS whose time stamps alone differ must pass. A copy of the ECO's DEF with one
# cell moved must fail the cell check.
ECO_BAD = build/eco_check_bad
eco-check-bad: $(ECO_BASE)/built $(TOP_BUILD)/final.def
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@failed=""; \
	for case in def gds stamps; do \
	  root=$(ECO_BAD)/$$case; mkdir -p $$root/ullapool_sst $$root/sst_lane; \
	  cp $(ECO_BASE_LANE)/final.def $(ECO_BASE_LANE)/final.gds $$root/sst_lane/; \
	  cp $(ECO_BASE_TOP)/final.def $(ECO_BASE_TOP)/final.gds $(ECO_BASE_TOP)/final.odb $$root/ullapool_sst/; \
	  $(ECO_PYTHON) scripts/damage_base.py $$case $$root/ullapool_sst || { failed="$$failed $$case(damage)"; continue; }; \
	  ECO_BASE_TOP=$$root/ullapool_sst FLOW_RESULTS=$$root/out \
	    $(MAKE) --no-print-directory eco-patch-from ECO_BASE_ROOT=$$root ECO_FROM=$$root/out > $$root/make.log 2>&1; \
	  status=$$?; grep -E '^base_check: (FAIL|PASS)|DIFFERS' $$root/make.log | sed 's/^/  /'; \
	  if [ $$case = stamps ]; then \
	    if [ $$status -ne 0 ] || [ ! -f $$root/out/eco_patch.odb ]; then failed="$$failed $$case"; fi; \
	  elif [ $$status -eq 0 ] || [ -f $$root/out/eco_patch.odb ] || ! grep -q '^base_check: FAIL' $$root/make.log; then \
	    failed="$$failed $$case"; fi; \
	done; \
	$(ECO_PYTHON) scripts/damage_base.py move $(TOP_BUILD)/final.def $(ECO_BAD)/moved.def || failed="$$failed move(damage)"; \
	$(ECO_PYTHON) scripts/layout_diff.py $(ECO_BASE_TOP)/final.def $(ECO_BAD)/moved.def --no-cell-changes \
	  > $(ECO_BAD)/moved.log 2>&1; status=$$?; grep -E 'cells|FAIL' $(ECO_BAD)/moved.log | head -n 3 | sed 's/^/  /'; \
	if [ $$status -ne 1 ]; then failed="$$failed move"; fi; \
	if [ -n "$$failed" ]; then echo "eco-check-bad: FAIL, these cases did not behave:$$failed"; exit 1; fi; \
	echo "eco-check-bad: a changed DEF or GDS stops the patch, stamps alone do not, and a moved cell fails, as they must"

# The patch's first steps on any base
# Used by eco-check-bad: the digest check and, if it passes, the patch into ECO_FROM.
eco-patch-from:
	mkdir -p $(ECO_FROM)
	$(ECO_PYTHON) scripts/base_check.py --digests $(ECO_BASE_DIGESTS) --root $(ECO_BASE_ROOT)
	ECO_BASE_TOP=$(ECO_BASE_ROOT)/ullapool_sst FLOW_RESULTS=$(ECO_FROM) $(TOP_LAYOUT) -log $(ECO_FROM)/eco_patch.log \
	  flow/eco/patch.tcl
