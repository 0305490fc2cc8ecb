# Synthesis and layout commands of the top

# The including Makefile may set TOP_FLOW, TOP_BUILD, LANE_BUILD, TOP_THREADS and LANE_ODB.
# TOP_FLOW all_layer places and routes the RTL through every layer, as release 1.6 is built. TOP_FLOW eco
# builds release 1.5's top, release 1.4's top from its own commit with the metal-only interval bound patch
# (tools/flow_eco.mk).
TOP_LEVEL = ullapool_sst
TOP_FLOW ?= all_layer
TOP_BUILD_eco = build/$(TOP_LEVEL)_eco
TOP_BUILD_all_layer = build/$(TOP_LEVEL)
TOP_BUILD ?= $(TOP_BUILD_$(TOP_FLOW))
LANE_BUILD ?= build/sst_lane
TOP_THREADS ?= 4

TOP_SYNTH = gatesyn
TOP_LAYOUT = laypnr -threads $(TOP_THREADS) -no_splash -exit

TOP_FILE_LIST = rtl/$(TOP_LEVEL).f
TOP_SOURCES = $(shell sed -e '/^#/d' -e '/^$$/d' $(TOP_FILE_LIST) 2>/dev/null)
TOP_SDC_FUNC = sdc/$(TOP_LEVEL).func.sdc
STDCELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

TOP_STAGES_all_layer = floorplan scan_swap pdn place_global scan_stitch place_detail cts route_global fill route_detail \
  metal_fill eco final
TOP_STAGES_eco = final
TOP_STAGES = $(TOP_STAGES_$(TOP_FLOW))
ifeq ($(TOP_STAGES),)
$(error TOP_FLOW must be eco or all_layer, not $(TOP_FLOW))
endif

.PHONY: lane_abstract top_synth top_layout top_routed top top_all_layer top_gds top_picture top_band_picture top_force \
  $(addprefix top_,$(TOP_STAGES))

# Content stamps
# A stage runs again when the content of its inputs changes, not their dates. Each stage depends on a stamp
# that holds the checksums of its inputs, and the stamp is rewritten only when one of them differs.
TOP_STAMPS = $(TOP_BUILD)/stamps

$(TOP_STAMPS)/%.sha256: top_force
	@mkdir -p $(TOP_STAMPS)
	@sha256sum $(filter-out top_force,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: inputs of top $* changed"; fi

top_force:

# Lane abstract
# The views come from the lane's latest database, taken in the order of the lane's stages. Its path is
# part of the stamp, so another LANE_ODB remakes them too.
LANE_STAGE_ORDER = floorplan scan_swap pdn place_global scan_stitch place_detail cts route_global fill route_detail \
  metal_fill eco final
LANE_ODB ?= $(lastword $(wildcard $(foreach stage,$(LANE_STAGE_ORDER),$(LANE_BUILD)/$(stage).odb)))
LANE_ABSTRACT ?= $(TOP_BUILD)/lane_abstract
LANE_LEF ?= $(LANE_ABSTRACT)/sst_lane.lef
LANE_LIB_SLOW ?= $(LANE_ABSTRACT)/sst_lane_slow.lib
LANE_LIB_TYP ?= $(LANE_ABSTRACT)/sst_lane_typ.lib
LANE_LIB_FAST ?= $(LANE_ABSTRACT)/sst_lane_fast.lib
LANE_GDS ?= $(LANE_BUILD)/final.gds

$(TOP_STAMPS)/lane_abstract.sha256: $(LANE_ODB) flow/lane_abstract.tcl flow/common/fill_parasitics.tcl flow/common/rc_corners.tcl \
  scripts/spef_corner.py sdc/sst_lane.func.sdc

# Each corner is written in a session of its own, and the LEF with the slow corner.
$(LANE_ABSTRACT)/sst_lane_%.lib: $(TOP_STAMPS)/lane_abstract.sha256
	mkdir -p $(LANE_ABSTRACT)
	ABSTRACT_CORNER=$* ABSTRACT_DIR=$(LANE_ABSTRACT) LANE_ODB=$(LANE_ODB) LANE_SDC=sdc/sst_lane.func.sdc \
	  $(TOP_LAYOUT) -log $(LANE_ABSTRACT)/abstract_$*.log flow/lane_abstract.tcl

$(LANE_ABSTRACT)/sst_lane.lef: $(LANE_ABSTRACT)/sst_lane_slow.lib

lane_abstract: $(LANE_ABSTRACT)/sst_lane.lef $(LANE_LIB_SLOW) $(LANE_LIB_TYP) $(LANE_LIB_FAST)

# Synthesis
# The lane stays one instance of its abstract. Top modules keep their hierarchy, so every cell name starts
# with its module and the floorplan can sort the cells into islands.
define TOP_SYNTH_SCRIPT
read_liberty $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $(LANE_LIB_SLOW)
read_lef -tech $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(LANE_LEF)
set_thread_count $(TOP_THREADS)
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
read_rtl -top $(TOP_LEVEL) $(TOP_SOURCES)
set_keep_hierarchy -all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $(TOP_SDC_FUNC)
synthesize -stages $(TOP_BUILD)/synth/stages
report_results > $(TOP_BUILD)/synth/synth_results.txt
report_cell_usage -flat > $(TOP_BUILD)/synth/synth_stat.txt
report_estimate > $(TOP_BUILD)/synth/synth_estimate.txt
report_checks -path_count 20 > $(TOP_BUILD)/synth/synth_paths.txt
write_register_record $(TOP_BUILD)/synth/synth_registers.tsv
write_netlist -flat -paths $(TOP_BUILD)/synth/synth.v
puts "synth: wrote $(TOP_BUILD)/synth/synth.v"
endef

# The script is written out on every call and kept only when its text differs, so that its stamp follows
# the text and not the date of this file.
$(TOP_BUILD)/synth/synth.tcl: top_force
	$(shell mkdir -p $(TOP_BUILD)/synth)
	$(file >$@.new,$(TOP_SYNTH_SCRIPT))
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "synth: script changed"; fi

$(TOP_STAMPS)/synth.sha256: $(TOP_FILE_LIST) $(TOP_SOURCES) $(TOP_SDC_FUNC) $(LANE_LEF) $(LANE_LIB_SLOW) \
  $(TOP_BUILD)/synth/synth.tcl

$(TOP_BUILD)/synth/synth.v: $(TOP_STAMPS)/synth.sha256
	$(TOP_SYNTH) $(TOP_BUILD)/synth/synth.tcl > $(TOP_BUILD)/synth/synth.log 2>&1; \
	  status=$$?; grep -E '^(synth:|ERROR|Error|Note: \[FLOW-04)' $(TOP_BUILD)/synth/synth.log; exit $$status

top_synth: $(TOP_BUILD)/synth/synth.v

# Layout stages
# Each stage opens the database of the one before and writes its own, so a stage can run again alone.
TOP_LAYOUT_ENV = FLOW_TOP=$(TOP_LEVEL) FLOW_RESULTS=$(TOP_BUILD) FLOW_NETLIST=$(TOP_BUILD)/synth/synth.v \
  FLOW_SDC=$(TOP_SDC_FUNC) FLOW_HOOKS=tools/layout_hooks.tcl FLOW_THREADS=$(TOP_THREADS) \
  LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_TYP=$(LANE_LIB_TYP) LANE_LIB_FAST=$(LANE_LIB_FAST)
TOP_COMMON = flow/common/libraries.tcl flow/common/timing_setup.tcl flow/top/lane_views.tcl \
  flow/top/floorplan_settings.tcl $(TOP_SDC_FUNC) $(LANE_LIB_SLOW) $(LANE_LIB_TYP) $(LANE_LIB_FAST) \
  flow/common/spares.tcl
TOP_ROUTE_COMMON = $(TOP_COMMON) flow/top/place_settings.tcl flow/top/route_settings.tcl flow/top/clock_report.tcl \
  flow/top/timing_report.tcl tools/layout_hooks.tcl flow/common/rc_corners.tcl scripts/spef_corner.py

ifeq ($(TOP_FLOW),all_layer)
$(TOP_STAMPS)/floorplan.sha256: $(TOP_BUILD)/synth/synth.v $(LANE_LEF) flow/top/floorplan.tcl flow/top/pin_order.tcl \
  flow/top/band_plan.json scripts/cut_budget.py $(TOP_COMMON)
$(TOP_STAMPS)/scan_swap.sha256: $(TOP_BUILD)/floorplan.odb flow/top/scan_swap.tcl flow/common/scan.tcl $(TOP_COMMON)
$(TOP_STAMPS)/pdn.sha256: $(TOP_BUILD)/scan_swap.odb flow/top/pdn.tcl $(TOP_COMMON)
$(TOP_STAMPS)/place_global.sha256: $(TOP_BUILD)/pdn.odb flow/top/place_global.tcl flow/top/place_settings.tcl \
  flow/top/islands.tcl $(TOP_COMMON)
$(TOP_STAMPS)/scan_stitch.sha256: $(TOP_BUILD)/place_global.odb flow/top/scan_stitch.tcl flow/common/scan.tcl \
  flow/top/place_settings.tcl flow/top/islands.tcl $(TOP_COMMON)
$(TOP_STAMPS)/place_detail.sha256: $(TOP_BUILD)/scan_stitch.odb flow/top/place_detail.tcl flow/top/place_settings.tcl flow/top/islands.tcl \
  $(TOP_COMMON)
$(TOP_STAMPS)/cts.sha256: $(TOP_BUILD)/place_detail.odb flow/top/cts.tcl flow/top/cts_settings.tcl \
  flow/top/islands.tcl $(TOP_ROUTE_COMMON)
$(TOP_STAMPS)/route_global.sha256: $(TOP_BUILD)/cts.odb flow/top/route_global.tcl flow/top/islands.tcl \
  $(TOP_ROUTE_COMMON)
$(TOP_STAMPS)/fill.sha256: $(TOP_BUILD)/route_global.odb flow/top/fill.tcl $(TOP_ROUTE_COMMON)
$(TOP_STAMPS)/route_detail.sha256: $(TOP_BUILD)/fill.odb flow/top/route_detail.tcl $(TOP_ROUTE_COMMON)
$(TOP_STAMPS)/metal_fill.sha256: $(TOP_BUILD)/route_detail.odb flow/top/metal_fill.tcl flow/common/fill_rules.tcl \
  $(TOP_ROUTE_COMMON)
$(TOP_STAMPS)/eco.sha256: $(TOP_BUILD)/metal_fill.odb flow/top/eco.tcl flow/top/spare_checks.tcl flow/common/fill_parasitics.tcl \
  sdc/ullapool_sst.shift.sdc $(TOP_ROUTE_COMMON)
endif
$(TOP_STAMPS)/final.sha256: $(TOP_BUILD)/eco.odb flow/top/final.tcl flow/top/spare_checks.tcl flow/top/cts_settings.tcl \
  flow/common/fill_parasitics.tcl $(TOP_ROUTE_COMMON)

$(foreach stage,$(TOP_STAGES),$(eval $(TOP_BUILD)/$(stage).odb: $(TOP_STAMPS)/$(stage).sha256))

$(TOP_BUILD)/%.odb:
	$(TOP_LAYOUT_ENV) $(TOP_LAYOUT) -log $(TOP_BUILD)/$*.log flow/top/$*.tcl

$(addprefix top_,$(TOP_STAGES)): top_%: $(TOP_BUILD)/%.odb

top_layout: $(TOP_BUILD)/place_detail.odb

top_routed: $(TOP_BUILD)/final.odb

# Final views
# The final stage writes its DEF, netlist, constraints and parasitics beside its database.
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.sdc $(TOP_BUILD)/final.spef $(TOP_BUILD)/spares.txt \
  $(TOP_BUILD)/reports/islands.tsv: $(TOP_BUILD)/final.odb ;

# GDS
# KLayout streams the DEF and puts in the kit's cell layouts and the lane's own GDS, which already holds
# the macros. A lane that has no GDS yet stops the merge. KLayout takes relative LEF paths from the DEF's
# folder, so the lane's LEF is named by its full path.
TOP_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_GDS_LEFS = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(abspath $(LANE_LEF))
TOP_GDS_CELLS = $(STDCELL_DIR)/gds/sg13g2_stdcell.gds $(LANE_GDS)
$(TOP_STAMPS)/gds.sha256: $(TOP_BUILD)/final.def flow/common/gds_merge.py $(LANE_GDS) $(TOP_GDS_LEFS)

$(TOP_BUILD)/final.gds: $(TOP_STAMPS)/gds.sha256
	$(TOP_PYTHON) flow/common/gds_merge.py --def $(TOP_BUILD)/final.def $(addprefix --lef ,$(TOP_GDS_LEFS)) \
	  --map $(TOP_PLATFORM)/sg13g2.map $(addprefix --gds ,$(TOP_GDS_CELLS)) --out $@ > $(TOP_BUILD)/gds_merge.log 2>&1; \
	  status=$$?; cat $(TOP_BUILD)/gds_merge.log; exit $$status

top_gds: $(TOP_BUILD)/final.gds

# Layout picture
# OpenROAD draws the final DEF small enough for the repository.
TOP_PICTURE ?= doc/images/ullapool_sst.png
top_picture: $(TOP_BUILD)/final.def
	mkdir -p $(dir $(TOP_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$(TOP_PICTURE) PICTURE_WIDTH=480 \
	  PICTURE_LEFS=$(LANE_LEF) openroad -no_splash -exit flow/common/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	@echo "top_picture: wrote $(TOP_PICTURE) ($$(stat -c %s $(TOP_PICTURE)) bytes)"

# Picture of the band
# KLayout draws the band's cells from the final DEF in two strips, with the islands outlined and the spare
# cells apart.
TOP_BAND_PICTURE ?= doc/images/ullapool_sst_band.png
top_band_picture: $(TOP_BUILD)/final.def $(TOP_BUILD)/reports/islands.tsv
	mkdir -p $(dir $(TOP_BAND_PICTURE))
	$(TOP_PYTHON) scripts/band_picture.py --def $(TOP_BUILD)/final.def --lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	  --lef $(LANE_LEF) --islands $(TOP_BUILD)/reports/islands.tsv --out $(TOP_BAND_PICTURE)

# Whole top
top: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.gds
	@echo "top: $(TOP_BUILD)/final.def, final.v and final.gds are up to date ($(TOP_FLOW))"

top_all_layer:
	$(MAKE) TOP_FLOW=all_layer top

ifeq ($(TOP_FLOW),eco)
include tools/flow_eco.mk
endif
