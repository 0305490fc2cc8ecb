# Metal-only interval bound change of release 1.5 on release 1.4's top

# tools/flow_top.mk includes this file when TOP_FLOW is eco. The base is release 1.4's final top, rebuilt
# from its commit by tools/release.mk, and the ECO writes eco_patch.odb and eco.odb into TOP_BUILD, whose
# final stage is the flow's own.
ECO_BASE_RELEASE = 1.4
ECO_BASE_ROOT ?= build/release-$(ECO_BASE_RELEASE)/src/build
ECO_BASE_BUILT = build/release-$(ECO_BASE_RELEASE)/built
ECO_BASE_DIGESTS = runs/base-$(ECO_BASE_RELEASE).sha256
ECO_BASE_TOP = $(ECO_BASE_ROOT)/ullapool_sst
ECO_BASE_LANE = $(ECO_BASE_ROOT)/sst_lane
ECO_OLD_BOUND = 156250
ECO_PYTHON ?= python3
ECO_WORK = $(TOP_BUILD)/eco
ECO_LIB = $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_CONE_RTL = flow/eco/interval_cone.sv

# The placement of the top is the base's, so its floorplan check reads the base's placed DEF.
CHECK_TOP_DEF = $(ECO_BASE_TOP)/place_detail.def
SPARES_TOP_USED = $(ECO_WORK)/used_spares.txt

.PHONY: eco_base eco_base_check eco_cut eco_cone eco_patch eco_equivalence eco_route eco-check eco-check-bad

# Base
$(ECO_BASE_TOP)/final.odb $(ECO_BASE_TOP)/final.def $(ECO_BASE_TOP)/final.v $(ECO_BASE_TOP)/spares.txt \
  $(ECO_BASE_TOP)/place_detail.def $(ECO_BASE_LANE)/final.def: $(ECO_BASE_BUILT) ;

eco_base: $(ECO_BASE_BUILT)

# Check the base
# Every digest of the record must match before the patch touches anything.
eco_base_check: $(ECO_BASE_BUILT)
	$(ECO_PYTHON) scripts/base_check.py --digests $(ECO_BASE_DIGESTS) --root $(ECO_BASE_ROOT)

# Find the cut
# The base net that carries the old bound, found by evaluating the parser's nets over every interval value.
# Each bit of the interval is then tapped from the flop or from a copy of it whose wire stays below Metal5.
$(TOP_STAMPS)/eco_cut.sha256: $(ECO_BASE_TOP)/final.v $(ECO_BASE_TOP)/final.def flow/eco/find_cut.py scripts/netlist.py \
  $(ECO_BASE_DIGESTS)

$(ECO_WORK)/cut.json $(ECO_WORK)/cone_inverted.txt &: $(TOP_STAMPS)/eco_cut.sha256
	mkdir -p $(ECO_WORK)
	$(ECO_PYTHON) scripts/base_check.py --digests $(ECO_BASE_DIGESTS) --root $(ECO_BASE_ROOT)
	$(ECO_PYTHON) flow/eco/find_cut.py --netlist $(ECO_BASE_TOP)/final.v --liberty $(ECO_LIB) \
	  --def $(ECO_BASE_TOP)/final.def --old-bound $(ECO_OLD_BOUND) --out $(ECO_WORK)/cut.json \
	  --parameter-out $(ECO_WORK)/cone_inverted.txt

eco_cut: $(ECO_WORK)/cut.json

# Synthesize the cone
# Only the cells of the base's free logic spares may be used, so that every gate of the cone has a spare.
define ECO_CONE_SCRIPT
read_liberty $(ECO_LIB)
read_lef -tech $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
set handle [open $(ECO_WORK)/cone_dont_use.txt]
set_dont_use [split [string trim [read $$handle]]]
close $$handle
set handle [open $(ECO_WORK)/cone_inverted.txt]
read_rtl -top sst_interval_bound_cone -parameter INVERTED=[string trim [read $$handle]] $(ECO_CONE_RTL)
close $$handle
synthesize
report_cell_usage -flat > $(ECO_WORK)/cone_stat.txt
write_netlist -flat $(ECO_WORK)/cone.v
puts "cone: wrote $(ECO_WORK)/cone.v"
endef

$(ECO_WORK)/cone.tcl: top_force
	$(shell mkdir -p $(ECO_WORK))
	$(file >$@.new,$(ECO_CONE_SCRIPT))
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "cone: script changed"; fi

$(TOP_STAMPS)/eco_cone.sha256: $(ECO_CONE_RTL) $(ECO_WORK)/cone.tcl $(ECO_WORK)/cone_inverted.txt $(ECO_BASE_TOP)/spares.txt \
  $(ECO_BASE_DIGESTS)

$(ECO_WORK)/cone.v: $(TOP_STAMPS)/eco_cone.sha256
	awk '$$6 == "-" && $$7 == "free" { print $$2 }' $(ECO_BASE_TOP)/spares.txt | sort -u > $(ECO_WORK)/cone_cells.txt
	grep -o 'cell *( *"*sg13g2_[a-z0-9_]*' $(ECO_LIB) | sed 's/.*sg13g2_/sg13g2_/' | sort -u \
	  | grep -v -x -F -f $(ECO_WORK)/cone_cells.txt > $(ECO_WORK)/cone_dont_use.txt
	$(TOP_SYNTH) $(ECO_WORK)/cone.tcl > $(ECO_WORK)/cone.log 2>&1; \
	  status=$$?; grep -E '^(cone:|ERROR|Error)' $(ECO_WORK)/cone.log; exit $$status
	cat $(ECO_WORK)/cone_stat.txt

eco_cone: $(ECO_WORK)/cone.v

# Map the cone onto spares
$(TOP_STAMPS)/eco_map.sha256: $(ECO_WORK)/cone.v $(ECO_WORK)/cut.json $(ECO_BASE_TOP)/spares.txt $(ECO_BASE_TOP)/final.def \
  flow/eco/map_cone.py scripts/netlist.py

$(ECO_WORK)/edits.tcl: $(TOP_STAMPS)/eco_map.sha256
	$(ECO_PYTHON) flow/eco/map_cone.py --cone $(ECO_WORK)/cone.v --cut $(ECO_WORK)/cut.json \
	  --spares $(ECO_BASE_TOP)/spares.txt --def $(ECO_BASE_TOP)/final.def --liberty $(ECO_LIB) \
	  --edits $@ --report $(ECO_WORK)/cone_cells.tsv

# Patch
# The base's netlist takes the edits on spare cells. The spare checks then take the used list.
$(TOP_STAMPS)/eco_patch.sha256: $(ECO_BASE_TOP)/final.odb $(ECO_WORK)/edits.tcl flow/eco/patch.tcl \
  flow/top/route_settings.tcl $(ECO_BASE_DIGESTS) scripts/base_check.py scripts/gds_digest.py

$(TOP_BUILD)/eco_patch.odb $(TOP_BUILD)/eco_patch.v $(ECO_WORK)/used_spares.txt $(ECO_WORK)/touched_nets.txt &: \
  $(TOP_STAMPS)/eco_patch.sha256
	$(ECO_PYTHON) scripts/base_check.py --digests $(ECO_BASE_DIGESTS) --root $(ECO_BASE_ROOT)
	ECO_BASE_TOP=$(ECO_BASE_TOP) ECO_EDITS=$(ECO_WORK)/edits.tcl FLOW_RESULTS=$(TOP_BUILD) \
	  $(TOP_LAYOUT) -log $(TOP_BUILD)/eco_patch.log flow/eco/patch.tcl
	SPARES_ODB=$(TOP_BUILD)/eco_patch.odb SPARES_LEVEL=top SPARES_USED=$(ECO_WORK)/used_spares.txt \
	  $(TOP_LAYOUT) tests/check_spares.tcl > $(ECO_WORK)/spares.log 2>&1; status=$$?; \
	  grep -E '^spares: (PASS|FAIL|fault)' $(ECO_WORK)/spares.log; exit $$status

eco_patch: $(TOP_BUILD)/eco_patch.odb

# Prove the patch
# The patched netlist must equal the changed RTL before anything is routed.
$(ECO_WORK)/equivalence.ok: $(TOP_BUILD)/eco_patch.v $(TOP_SOURCES) $(LANE_LIB_SLOW)
	rm -f $@
	$(MAKE) equivalence-top EQ_TOP_NETLIST=$(TOP_BUILD)/eco_patch.v EQ_TOP_LANE_LIB=$(LANE_LIB_SLOW) \
	  EQ_TOP_WORK=$(ECO_WORK)/equivalence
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
# The base's digests, the lane as built against release 1.4's digests, the spare cells with their used list,
# and the cells against the base. The lane's check stands in for sign-off's frozen check, which refuses a
# start equal to the final layout.
eco-check: $(TOP_BUILD)/final.odb $(TOP_BUILD)/reports/eco_layers.txt $(LANE_BUILD)/final.def $(LANE_BUILD)/final.gds
	$(ECO_PYTHON) scripts/base_check.py --digests $(ECO_BASE_DIGESTS) --root $(ECO_BASE_ROOT)
	$(ECO_PYTHON) scripts/base_check.py --digests $(ECO_BASE_DIGESTS) --root $(dir $(LANE_BUILD)) --level sst_lane
	$(MAKE) check-spares SPARES_TOP_DB=$(TOP_BUILD)/final.odb SPARES_TOP_USED=$(ECO_WORK)/used_spares.txt
	@echo "eco-check: PASS, the base and the lane match release 1.4's digests, the used spares are whole and no cell moved"

# Damaged cases
# A copy of the base with one changed byte in the top's DEF, and another in its GDS, must stop the patch
# before it starts, while a GDS whose time stamps alone differ must pass. A copy of the ECO's DEF with one
# cell moved must fail the cell check, and a search for a bound that the base does not hold must find no cut.
ECO_BAD = build/eco_check_bad
eco-check-bad: $(ECO_BASE_BUILT) $(TOP_BUILD)/final.def $(ECO_WORK)/edits.tcl
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@failed=""; \
	for case in def gds stamps; do \
	  root=$(ECO_BAD)/$$case; mkdir -p $$root/ullapool_sst $$root/sst_lane; \
	  cp $(ECO_BASE_LANE)/final.def $(ECO_BASE_LANE)/final.gds $$root/sst_lane/; \
	  cp $(ECO_BASE_TOP)/final.def $(ECO_BASE_TOP)/final.gds $(ECO_BASE_TOP)/final.odb $$root/ullapool_sst/; \
	  $(ECO_PYTHON) scripts/damage_base.py $$case $$root/ullapool_sst || { failed="$$failed $$case(damage)"; continue; }; \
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
	$(ECO_PYTHON) flow/eco/find_cut.py --netlist $(ECO_BASE_TOP)/final.v --liberty $(ECO_LIB) --def $(ECO_BASE_TOP)/final.def \
	  --old-bound $$(($(ECO_OLD_BOUND) + 1)) --out $(ECO_BAD)/cut.json --parameter-out $(ECO_BAD)/cone_inverted.txt \
	  > $(ECO_BAD)/cut.log 2>&1; status=$$?; \
	grep -E '^find_cut: (FAIL|PASS)' $(ECO_BAD)/cut.log | sed 's/^/  /'; \
	if [ $$status -ne 1 ] || [ -f $(ECO_BAD)/cut.json ]; then failed="$$failed cut"; fi; \
	if [ -n "$$failed" ]; then echo "eco-check-bad: FAIL, these cases did not behave:$$failed"; exit 1; fi; \
	echo "eco-check-bad: a changed DEF or GDS stops the patch, stamps alone do not, a moved cell fails and a wrong bound finds no cut, as they must"

# The patch's first steps on any base
# Used by eco-check-bad: the digest check and, if it passes, the patch into ECO_FROM.
eco-patch-from:
	mkdir -p $(ECO_FROM)
	$(ECO_PYTHON) scripts/base_check.py --digests $(ECO_BASE_DIGESTS) --root $(ECO_BASE_ROOT)
	ECO_BASE_TOP=$(ECO_BASE_ROOT)/ullapool_sst ECO_EDITS=$(ECO_WORK)/edits.tcl FLOW_RESULTS=$(ECO_FROM) \
	  $(TOP_LAYOUT) -log $(ECO_FROM)/eco_patch.log flow/eco/patch.tcl

# Sign-off compares the final netlist with the changed RTL's synthesis.
top: $(TOP_BUILD)/synth/synth.v
