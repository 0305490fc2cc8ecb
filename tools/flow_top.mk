# Synthesis and layout commands of the top

# The including Makefile may set TOP_BUILD, LANE_BUILD, TOP_THREADS and LANE_ODB.
TOP_LEVEL = ullapool_sst
TOP_BUILD ?= build/$(TOP_LEVEL)
LANE_BUILD ?= build/sst_lane
TOP_THREADS ?= 4

TOP_SYNTH = gatesyn
TOP_LAYOUT = laypnr -threads $(TOP_THREADS) -no_splash -exit

TOP_FILE_LIST = rtl/$(TOP_LEVEL).f
TOP_SOURCES = $(shell sed -e '/^#/d' -e '/^$$/d' $(TOP_FILE_LIST) 2>/dev/null)
TOP_SDC_FUNC = sdc/$(TOP_LEVEL).func.sdc
STDCELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

# Lane abstract
# The views come from the lane's latest database, taken in the order of the lane's stages.
LANE_STAGE_ORDER = floorplan scan_swap pdn place_global scan_stitch place_detail cts route_global fill route_detail eco final
LANE_ODB ?= $(lastword $(wildcard $(foreach stage,$(LANE_STAGE_ORDER),$(LANE_BUILD)/$(stage).odb)))
LANE_ABSTRACT ?= $(TOP_BUILD)/lane_abstract
LANE_LEF ?= $(LANE_ABSTRACT)/sst_lane.lef
LANE_LIB_SLOW ?= $(LANE_ABSTRACT)/sst_lane_slow.lib
LANE_LIB_TYP ?= $(LANE_ABSTRACT)/sst_lane_typ.lib
LANE_LIB_FAST ?= $(LANE_ABSTRACT)/sst_lane_fast.lib

.PHONY: lane_abstract lane_source_check top_synth top_layout $(addprefix top_,floorplan scan_swap pdn place_global scan_stitch place_detail)

# The name of the source database is kept beside the views, so that another LANE_ODB remakes them.
$(LANE_ABSTRACT)/source.txt: lane_source_check
	@mkdir -p $(LANE_ABSTRACT)
	@echo $(LANE_ODB) | cmp -s - $@ || echo $(LANE_ODB) > $@

# Each corner is written in a session of its own, and the LEF with the slow corner.
$(LANE_ABSTRACT)/sst_lane_%.lib: $(LANE_ODB) $(LANE_ABSTRACT)/source.txt flow/lane_abstract.tcl sdc/sst_lane.func.sdc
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

$(TOP_BUILD)/synth/synth.v: $(TOP_FILE_LIST) $(TOP_SOURCES) $(TOP_SDC_FUNC) $(LANE_LEF) $(LANE_LIB_SLOW) tools/flow_top.mk
	$(shell mkdir -p $(TOP_BUILD)/synth)
	$(file >$(TOP_BUILD)/synth/synth.tcl,$(TOP_SYNTH_SCRIPT))
	$(TOP_SYNTH) $(TOP_BUILD)/synth/synth.tcl > $(TOP_BUILD)/synth/synth.log 2>&1; \
	  status=$$?; grep -E '^(synth:|ERROR|Error|Note: \[FLOW-04)' $(TOP_BUILD)/synth/synth.log; exit $$status

top_synth: $(TOP_BUILD)/synth/synth.v

# Layout stages
# Each stage opens the database of the one before and writes its own, so a stage can run again alone.
TOP_LAYOUT_ENV = FLOW_TOP=$(TOP_LEVEL) FLOW_RESULTS=$(TOP_BUILD) FLOW_NETLIST=$(TOP_BUILD)/synth/synth.v \
  FLOW_SDC=$(TOP_SDC_FUNC) LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_FAST=$(LANE_LIB_FAST)
TOP_COMMON = flow/common/libraries.tcl flow/common/timing_setup.tcl flow/top/lane_views.tcl \
  flow/top/floorplan_settings.tcl $(LANE_LIB_SLOW) $(LANE_LIB_FAST)
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth/synth.v $(LANE_LEF) flow/top/floorplan.tcl flow/top/pin_order.tcl $(TOP_COMMON)
$(TOP_BUILD)/scan_swap.odb: $(TOP_BUILD)/floorplan.odb flow/top/scan_swap.tcl flow/common/scan.tcl $(TOP_COMMON)
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/scan_swap.odb flow/top/pdn.tcl $(TOP_COMMON)
$(TOP_BUILD)/place_global.odb: $(TOP_BUILD)/pdn.odb flow/top/place_global.tcl flow/top/place_settings.tcl flow/top/islands.tcl $(TOP_COMMON)
$(TOP_BUILD)/scan_stitch.odb: $(TOP_BUILD)/place_global.odb flow/top/scan_stitch.tcl flow/common/scan.tcl flow/top/place_settings.tcl $(TOP_COMMON)
$(TOP_BUILD)/place_detail.odb: $(TOP_BUILD)/scan_stitch.odb flow/top/place_detail.tcl flow/top/place_settings.tcl $(TOP_COMMON)

$(TOP_BUILD)/%.odb:
	$(TOP_LAYOUT_ENV) $(TOP_LAYOUT) -log $(TOP_BUILD)/$*.log flow/top/$*.tcl

$(addprefix top_,floorplan scan_swap pdn place_global scan_stitch place_detail): top_%: $(TOP_BUILD)/%.odb

top_layout: $(TOP_BUILD)/place_detail.odb
