# Hand-off views of the block

HANDOFF_DIR ?= build/handoff
HANDOFF_LAYOUT = laypnr -threads 4 -no_splash -exit
HANDOFF_CORNERS = slow typ fast

.PHONY: handoff

$(HANDOFF_DIR)/ullapool_sst_%.lib: $(TOP_BUILD)/final.odb flow/handoff_views.tcl sdc/ullapool_sst.func.sdc $(LANE_LIB_SLOW) $(LANE_LIB_TYP) $(LANE_LIB_FAST)
	mkdir -p $(HANDOFF_DIR)
	VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_DIR) VIEW_ODB=$(TOP_BUILD)/final.odb VIEW_SDC=sdc/ullapool_sst.func.sdc \
	  VIEW_LANE_DIR=$(LANE_ABSTRACT) $(HANDOFF_LAYOUT) -log $(HANDOFF_DIR)/views_$*.log flow/handoff_views.tcl

$(HANDOFF_DIR)/ullapool_sst.lef: $(HANDOFF_DIR)/ullapool_sst_slow.lib

handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ullapool_sst_$(corner).lib) $(HANDOFF_DIR)/ullapool_sst.lef \
  $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(LANE_BUILD)/final.v $(LANE_BUILD)/final.spef
	cp $(TOP_BUILD)/final.gds $(HANDOFF_DIR)/ullapool_sst.gds
	cp $(TOP_BUILD)/final.v $(HANDOFF_DIR)/ullapool_sst.v
	cp $(TOP_BUILD)/final.spef $(HANDOFF_DIR)/ullapool_sst.spef
	cp $(LANE_BUILD)/final.v $(HANDOFF_DIR)/sst_lane.v
	cp $(LANE_BUILD)/final.spef $(HANDOFF_DIR)/sst_lane.spef
	cp sdc/ullapool_sst.func.sdc sdc/ullapool_sst.shift.sdc flow/top/pin_order.tcl $(HANDOFF_DIR)/
	@echo "handoff: views of ullapool_sst in $(HANDOFF_DIR)"
