# Synthesis and layout commands of both levels

# The including Makefile sets LEVEL (sst_lane or ullapool_sst) and may set BUILD and THREADS.
LEVEL ?= sst_lane
BUILD ?= build/$(LEVEL)
THREADS ?= 8

SYNTH = gatesyn
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
EQUIV = eqcheck

KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB = $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
SRAM_LEF = $(KIT_LIB)/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef

# Macro views of each level
# The top's entries name the lane's own views once the lane is hardened.
MACRO_LIBS_sst_lane = $(SRAM_SLOW_LIB)
MACRO_LEFS_sst_lane = $(SRAM_LEF)
MACRO_LIBS_ullapool_sst ?=
MACRO_LEFS_ullapool_sst ?=

# Modules that synthesis builds apart: the lane's Im cross products, which its layout places in band 2
KEEP_MODULES_sst_lane = sst_multiplier
KEEP_MODULES_ullapool_sst =

FLOW_DIR_sst_lane = flow/lane
FLOW_DIR_ullapool_sst = flow/top
FLOW_DIR = $(FLOW_DIR_$(LEVEL))
FILE_LIST = rtl/$(LEVEL).f
SDC_FUNC = sdc/$(LEVEL).func.sdc

LAYOUT_ENV = FLOW_TOP=$(LEVEL) FLOW_RESULTS=$(BUILD) FLOW_NETLIST=$(BUILD)/synth/synth.v FLOW_SDC=$(SDC_FUNC) \
  FLOW_HOOKS=tools/layout_hooks.tcl

LAYOUT_STAGES = floorplan scan_swap pdn place_global scan_stitch place_detail
ROUTE_STAGES = cts route_global fill route_detail metal_fill eco final

.PHONY: synth layout lane lane-picture check-lane-clock gate gate-lane-bad equivalence equivalence-lane-bad ci-flow ci-lane-flow \
  $(LAYOUT_STAGES) $(ROUTE_STAGES) FORCE

# Content stamps
# A stage runs again when the content of its inputs changes, not their dates. Each stage has a stamp that
# holds the checksums of its inputs. The stamp is checked on every call and rewritten only when they
# differ, and the stage depends on the stamp alone.
STAMPS = $(BUILD)/stamps

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: inputs of $* changed"; fi

FORCE:

# Synthesis
SOURCES = $(shell sed -e '/^#/d' -e '/^$$/d' $(FILE_LIST) 2>/dev/null)
$(STAMPS)/synth.sha256: $(FILE_LIST) $(SOURCES) $(SDC_FUNC) $(wildcard sdc/$(LEVEL).synth.sdc) tools/synth.tcl

$(BUILD)/synth/synth.v: $(STAMPS)/synth.sha256
	mkdir -p $(BUILD)/synth
	SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(LEVEL))" SYNTH_MACRO_LEFS="$(MACRO_LEFS_$(LEVEL))" SYNTH_KEEP_MODULES="$(KEEP_MODULES_$(LEVEL))" \
	  $(SYNTH) tools/synth.tcl $(LEVEL) $(FILE_LIST) $(SDC_FUNC) $(BUILD)/synth $(THREADS) > $(BUILD)/synth/synth.log 2>&1; \
	  status=$$?; grep -E '^(synth:|ERROR|Note: \[FLOW-04)' $(BUILD)/synth/synth.log; exit $$status

synth: $(BUILD)/synth/synth.v

# Layout stages
# Each stage opens the database of the one before and writes its own, so a stage can run again alone.
FLOW_COMMON = flow/common/libraries.tcl flow/common/timing_setup.tcl $(FLOW_DIR)/floorplan_settings.tcl $(SDC_FUNC) \
  flow/common/spares.tcl
ROUTE_COMMON = $(FLOW_COMMON) $(FLOW_DIR)/place_settings.tcl $(FLOW_DIR)/cts_settings.tcl \
  $(FLOW_DIR)/route_settings.tcl $(FLOW_DIR)/route_procs.tcl tools/layout_hooks.tcl flow/common/rc_corners.tcl \
  scripts/spef_corner.py
$(STAMPS)/floorplan.sha256: $(BUILD)/synth/synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pin_order.tcl $(FLOW_COMMON)
$(STAMPS)/scan_swap.sha256: $(BUILD)/floorplan.odb $(FLOW_DIR)/scan_swap.tcl flow/common/scan.tcl $(FLOW_COMMON)
$(STAMPS)/pdn.sha256: $(BUILD)/scan_swap.odb $(FLOW_DIR)/pdn.tcl $(FLOW_COMMON)
$(STAMPS)/place_global.sha256: $(BUILD)/pdn.odb $(FLOW_DIR)/place_global.tcl $(FLOW_DIR)/place_settings.tcl $(FLOW_COMMON)
$(STAMPS)/scan_stitch.sha256: $(BUILD)/place_global.odb $(FLOW_DIR)/scan_stitch.tcl flow/common/scan.tcl \
  $(FLOW_DIR)/place_settings.tcl $(FLOW_COMMON)
$(STAMPS)/place_detail.sha256: $(BUILD)/scan_stitch.odb $(FLOW_DIR)/place_detail.tcl $(FLOW_DIR)/place_settings.tcl \
  $(FLOW_COMMON)
$(STAMPS)/cts.sha256: $(BUILD)/place_detail.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_latency.tcl $(ROUTE_COMMON)
$(STAMPS)/route_global.sha256: $(BUILD)/cts.odb $(FLOW_DIR)/route_global.tcl $(ROUTE_COMMON)
$(STAMPS)/fill.sha256: $(BUILD)/route_global.odb $(FLOW_DIR)/fill.tcl $(ROUTE_COMMON)
$(STAMPS)/route_detail.sha256: $(BUILD)/fill.odb $(FLOW_DIR)/route_detail.tcl $(ROUTE_COMMON)
$(STAMPS)/metal_fill.sha256: $(BUILD)/route_detail.odb $(FLOW_DIR)/metal_fill.tcl flow/common/fill_rules.tcl $(ROUTE_COMMON)
$(STAMPS)/eco.sha256: $(BUILD)/metal_fill.odb $(FLOW_DIR)/eco.tcl flow/common/fill_parasitics.tcl $(ROUTE_COMMON)
$(STAMPS)/final.sha256: $(BUILD)/eco.odb $(FLOW_DIR)/final.tcl $(FLOW_DIR)/clock_latency.tcl \
  flow/common/fill_parasitics.tcl $(ROUTE_COMMON)

$(foreach stage,$(LAYOUT_STAGES) $(ROUTE_STAGES),$(eval $(BUILD)/$(stage).odb: $(STAMPS)/$(stage).sha256))

$(BUILD)/%.odb:
	$(LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/$*.log $(FLOW_DIR)/$*.tcl

$(LAYOUT_STAGES) $(ROUTE_STAGES): %: $(BUILD)/%.odb

layout: $(BUILD)/place_detail.odb

# Final views
# The final stage writes its DEF, netlist, constraints and parasitics beside its database.
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.sdc $(BUILD)/final.spef $(BUILD)/spares.txt: $(BUILD)/final.odb ;

# GDS
# KLayout streams the DEF with the LEFs that the layout was made with, and puts in the layouts of the kit's
# cells and macros, read from the kit at run time.
PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
STDCELL_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
GDS_LEFS = $(STDCELL_LEF_DIR)/sg13g2_tech.lef $(STDCELL_LEF_DIR)/sg13g2_stdcell.lef $(MACRO_LEFS_$(LEVEL))
GDS_CELLS = $(KIT_LIB)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(patsubst $(KIT_LIB)/sg13g2_sram/lef/%.lef,$(KIT_LIB)/sg13g2_sram/gds/%.gds,$(MACRO_LEFS_$(LEVEL)))
$(STAMPS)/gds.sha256: $(BUILD)/final.def flow/common/gds_merge.py

$(BUILD)/final.gds: $(STAMPS)/gds.sha256
	$(PYTHON) flow/common/gds_merge.py --def $(BUILD)/final.def $(addprefix --lef ,$(GDS_LEFS)) --map $(KIT_MAP) \
	  $(addprefix --gds ,$(GDS_CELLS)) --out $@ 2> $(BUILD)/gds_merge.log

# Whole lane
lane:
	$(MAKE) -f tools/flow.mk LEVEL=sst_lane BUILD=$(BUILD) THREADS=$(THREADS) \
	  $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/final.v
	@echo "lane: $(BUILD)/final.def, final.gds and final.v are up to date"

# Clock targets of the lane
# Each line of the final stage's report holds a key, a corner, a verdict, the figure and its limit. A miss
# whose key stands in signoff/pending is reported as open.
CLOCK_TARGETS ?= $(BUILD)/reports/clock_targets.txt
check-lane-clock:
	@test -s $(CLOCK_TARGETS) || { echo "check-lane-clock: no report $(CLOCK_TARGETS)"; exit 1; }
	@status=0; while read key corner verdict value limit; do \
	  if [ "$$verdict" = PASS ]; then echo "check-lane-clock: $$key at the $$corner corner $$value ns, limit $$limit ns"; \
	  elif grep -qs "^$$key " signoff/pending; then \
	    echo "check-lane-clock: open $$key at the $$corner corner $$value ns, limit $$limit ns"; \
	  else echo "check-lane-clock: FAIL $$key at the $$corner corner $$value ns, limit $$limit ns"; status=1; fi; \
	done < $(CLOCK_TARGETS); exit $$status

# Layout picture
# OpenROAD draws the final DEF, at a width that keeps the file small for the repository.
LANE_PICTURE ?= doc/images/sst_lane.png
lane-picture: $(BUILD)/final.def
	mkdir -p $(dir $(LANE_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(LANE_PICTURE) PICTURE_WIDTH=340 \
	  openroad -no_splash -exit flow/common/picture.tcl > $(BUILD)/picture.log 2>&1
	@echo "lane-picture: wrote $(LANE_PICTURE) ($$(stat -c %s $(LANE_PICTURE)) bytes)"

# Flow gate
# The placed design is held to its constraints in each mode, and to legal placement and joined supplies.
GATE_STAGE ?= place_detail
SDC_MODES = $(filter-out %.synth.sdc,$(wildcard sdc/$(LEVEL).*.sdc))

gate: $(BUILD)/$(GATE_STAGE).odb
	for sdc in $(SDC_MODES); do \
	  $(LAYOUT_ENV) FLOW_SDC=$$sdc FLOW_DIR=$(FLOW_DIR) FLOW_GATE_STAGE=$(GATE_STAGE) \
	    $(LAYOUT) -log $(BUILD)/gate_$$(basename $$sdc .sdc).log flow/common/gate_checks.tcl || exit 1; \
	done

# Gate on a damaged lane
# The case must fail the gate with faults of its own, not with a crash.
gate-lane-bad:
	FLOW_TOP=sst_lane FLOW_RESULTS=build/sst_lane/ci FLOW_SDC=sdc/sst_lane.func.sdc FLOW_DIR=flow/lane \
	  FLOW_GATE_STAGE=$(GATE_STAGE) FLOW_GATE_CASE=tests/cases/lane_gate_bad.tcl \
	  $(LAYOUT) flow/common/gate_checks.tcl > build/sst_lane/gate_bad.log 2>&1; status=$$?; \
	  grep -E '^gate:' build/sst_lane/gate_bad.log; \
	  if [ $$status -ne 0 ] && grep -q '^gate: FAIL' build/sst_lane/gate_bad.log; then \
	    echo "gate-lane-bad: the damaged lane fails the gate, as it must"; \
	  else \
	    echo "gate-lane-bad: the damaged lane passed the gate"; exit 1; \
	  fi

# Equivalence of the last netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down.
EQ_CLOCKS_sst_lane = 'clk'
EQ_CLOCKS_ullapool_sst = 'core_clk', 'net_clk', 'scan_clk'
EQ_EXTRA_sst_lane =
EQ_EXTRA_ullapool_sst = control_rule: off
EQ_LIBS = $(STDCELL_SLOW_LIB) $(MACRO_LIBS_$(LEVEL))
EQ_INPUTS = $(BUILD)/eqcheck_inputs
space := $(subst ,, )
comma := ,

equivalence: $(BUILD)/$(GATE_STAGE).odb
	rm -rf $(BUILD)/eqcheck $(EQ_INPUTS) && mkdir -p $(BUILD)/eqcheck $(EQ_INPUTS)
	$(LAYOUT_ENV) FLOW_DIR=$(FLOW_DIR) FLOW_GATE_STAGE=$(GATE_STAGE) FLOW_EQUIVALENCE_NETLIST=$(EQ_INPUTS)/net.v \
	  $(LAYOUT) -log $(BUILD)/equivalence_netlist.log flow/common/equivalence_netlist.tcl
	$(SYNTH) ref --top $(LEVEL) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_INPUTS)/ref.findings -o $(EQ_INPUTS)/ref.v -f $(FILE_LIST)
	cp -r $(BUILD)/synth/stages $(EQ_INPUTS)/stages
	sed -e "s|@TOP@|$(LEVEL)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@CLOCKS@|$(EQ_CLOCKS_$(LEVEL))|" \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	  -e "s|@EXTRA@|$(EQ_EXTRA_$(LEVEL))|" tools/eqcheck_job.yaml > $(BUILD)/eqcheck/job.yaml
	work=$$(realpath $(BUILD)/eqcheck) && mv $(EQ_INPUTS) $$work/in && cd $$work && \
	  $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; grep -E 'Verdict' eqcheck.out; exit $$status

# Equivalence on a damaged netlist
# One XOR of the placed lane becomes an XNOR, and the checker must find the difference (exit 1).
equivalence-lane-bad:
	work=$$(realpath build/sst_lane/ci)/eqcheck_bad && rm -rf $$work && cp -r $$(realpath build/sst_lane/ci/eqcheck) $$work && \
	  awk '!done && /sg13g2_xor2_1 / { sub(/sg13g2_xor2_1/, "sg13g2_xnor2_1"); open = 1 } \
	    open && /\.X\(/ { sub(/\.X\(/, ".Y("); open = 0; done = 1 } { print }' $$work/in/net.v > $$work/in/net_bad.v && \
	  mv $$work/in/net_bad.v $$work/in/net.v && cd $$work && \
	  $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; grep -E 'Verdict' eqcheck.out; \
	  if [ $$status -eq 1 ]; then echo "equivalence-lane-bad: the damaged netlist is found unequal, as it must"; \
	  else echo "equivalence-lane-bad: the checker ended with $$status on a damaged netlist"; exit 1; fi

# Flow in CI
# Synthesis to detailed placement from a clean folder, the gate, the placed DEF for the early sign-off
# run, and the equivalence check.
ci-flow:
	rm -rf $(BUILD)
	$(MAKE) -f tools/flow.mk LEVEL=$(LEVEL) BUILD=$(BUILD) THREADS=$(THREADS) layout gate
	cp $(BUILD)/$(GATE_STAGE).def $(BUILD)/placed.def
	$(MAKE) -f tools/flow.mk LEVEL=$(LEVEL) BUILD=$(BUILD) THREADS=$(THREADS) equivalence
	@echo "ci-flow: $(LEVEL) is placed, gated and proved equal to its RTL, and $(BUILD)/placed.def is ready for the early sign-off"

ci-lane-flow:
	$(MAKE) -f tools/flow.mk LEVEL=sst_lane BUILD=build/sst_lane/ci THREADS=$(THREADS) ci-flow
