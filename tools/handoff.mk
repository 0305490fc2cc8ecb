# Hand-off views of the block

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_LAYOUT = laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_PYTHON ?= python3
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_WORK = $(HANDOFF_DIR)/work

.PHONY: handoff

# RC corners
# The final stage of each level writes the nominal parasitics and their copies at both RC corners.
handoff_rc = $(if $(filter typ,$(1)),,_$(1))
$(TOP_BUILD)/final_slow.spef $(TOP_BUILD)/final_fast.spef: $(TOP_BUILD)/final.odb ;
$(LANE_BUILD)/final_slow.spef $(LANE_BUILD)/final_fast.spef: $(LANE_BUILD)/final.odb ;

HANDOFF_LEVELS = $(TOP_BUILD) $(LANE_BUILD)
HANDOFF_PARASITICS = $(foreach level,$(HANDOFF_LEVELS),$(level)/final.spef $(level)/final_slow.spef $(level)/final_fast.spef)

# Timing view of one corner and one mode
# Every view is a session of its own, from the final netlists of both levels and the parasitics of its
# corner. The stem is CORNER_MODE.
handoff_corner = $(word 1,$(subst _, ,$(1)))
handoff_mode = $(word 2,$(subst _, ,$(1)))
HANDOFF_MODE_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/ullapool_sst_$(corner)_$(mode).lib))
.SECONDARY: $(HANDOFF_MODE_VIEWS)

$(HANDOFF_WORK)/ullapool_sst_%.lib: $(TOP_BUILD)/final.v $(LANE_BUILD)/final.v $(HANDOFF_PARASITICS) flow/handoff_views.tcl \
  sdc/ullapool_sst.func.sdc sdc/ullapool_sst.shift.sdc
	@mkdir -p $(HANDOFF_WORK)
	@VIEW_CORNER=$(call handoff_corner,$*) VIEW_MODE=$(call handoff_mode,$*) VIEW_DIR=$(HANDOFF_WORK) \
	  VIEW_TOP_NETLIST=$(TOP_BUILD)/final.v VIEW_LANE_NETLIST=$(LANE_BUILD)/final.v \
	  VIEW_TOP_SPEF=$(TOP_BUILD)/final$(call handoff_rc,$(call handoff_corner,$*)).spef \
	  VIEW_LANE_SPEF=$(LANE_BUILD)/final$(call handoff_rc,$(call handoff_corner,$*)).spef \
	  VIEW_SDC=sdc/ullapool_sst.$(call handoff_mode,$*).sdc \
	  $(HANDOFF_LAYOUT) -log $(HANDOFF_WORK)/views_$*.log flow/handoff_views.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(handoff_views:|\[ERROR|Error)' $(HANDOFF_WORK)/views_$*.log; \
	  [ $$status -eq 0 ] && [ -s $@ ]

# Timing view of one corner
# The shift mode's arcs all hang on scan_clk, which is no clock in the functional mode, so both modes share
# one cell.
$(HANDOFF_DIR)/ullapool_sst_%.lib: $(HANDOFF_WORK)/ullapool_sst_%_func.lib $(HANDOFF_WORK)/ullapool_sst_%_shift.lib \
  scripts/liberty_modes.py
	$(HANDOFF_PYTHON) scripts/liberty_modes.py --base $< --add $(word 2,$^) --add-mode shift --out $@

# Abstract
$(HANDOFF_DIR)/ullapool_sst.lef: $(TOP_BUILD)/final.odb flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	@VIEW_DIR=$(HANDOFF_DIR) VIEW_ODB=$(TOP_BUILD)/final.odb \
	  $(HANDOFF_LAYOUT) -log $(HANDOFF_WORK)/abstract.log flow/handoff_abstract.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(handoff_abstract:|\[ERROR|Error)' $(HANDOFF_WORK)/abstract.log; \
	  [ $$status -eq 0 ] && [ -s $@ ]

# Pin order
$(HANDOFF_DIR)/ullapool_sst.pins.tsv $(HANDOFF_DIR)/ullapool_sst.stream.tsv &: $(TOP_BUILD)/final.def \
  scripts/pin_order_report.py scripts/handoff_check.py
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_PYTHON) scripts/pin_order_report.py --def $(TOP_BUILD)/final.def \
	  --pins $(HANDOFF_DIR)/ullapool_sst.pins.tsv --stream $(HANDOFF_DIR)/ullapool_sst.stream.tsv

# Copies of the layout's views
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_COPIES += $(HANDOFF_DIR)/$(1)
endef

$(eval $(call handoff_copy,ullapool_sst.gds,$(TOP_BUILD)/final.gds))
$(eval $(call handoff_copy,ullapool_sst.v,$(TOP_BUILD)/final.v))
$(eval $(call handoff_copy,sst_lane.v,$(LANE_BUILD)/final.v))
$(eval $(call handoff_copy,ullapool_sst.spares.txt,$(TOP_BUILD)/spares.txt))
$(eval $(call handoff_copy,sst_lane.spares.txt,$(LANE_BUILD)/spares.txt))
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_copy,ullapool_sst_$(corner).spef,$(TOP_BUILD)/final$(call handoff_rc,$(corner)).spef)) \
  $(eval $(call handoff_copy,sst_lane_$(corner).spef,$(LANE_BUILD)/final$(call handoff_rc,$(corner)).spef)))

# Numbered constraints of one mode and corner
# The sign-off constraints are read in a session of their own, on the top's final netlist and parasitics of
# the corner with the lanes by their timing views, as the sign-off times the top, and every port budget is
# written as a number. The stem is MODE.CORNER.
handoff_sdc_mode = $(word 1,$(subst ., ,$(1)))
handoff_sdc_corner = $(word 2,$(subst ., ,$(1)))
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ullapool_sst.$(mode).$(corner).sdc))
HANDOFF_LANE_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(LANE_ABSTRACT)/sst_lane_$(corner).lib)

$(HANDOFF_DIR)/ullapool_sst.%.sdc: $(TOP_BUILD)/final.v $(HANDOFF_PARASITICS) $(HANDOFF_LANE_VIEWS) scripts/handoff_sdc.tcl \
  scripts/timing_view.tcl sdc/ullapool_sst.func.sdc sdc/ullapool_sst.shift.sdc
	@mkdir -p $(HANDOFF_WORK)
	@CHECK_MODE=$(call handoff_sdc_mode,$*) CHECK_CORNER=$(call handoff_sdc_corner,$*) \
	  CHECK_TOP_NETLIST=$(TOP_BUILD)/final.v CHECK_LANE_LIB=$(LANE_ABSTRACT)/sst_lane_$(call handoff_sdc_corner,$*).lib \
	  CHECK_TOP_SPEF=$(TOP_BUILD)/final$(call handoff_rc,$(call handoff_sdc_corner,$*)).spef \
	  CHECK_SDC=sdc/ullapool_sst.$(call handoff_sdc_mode,$*).sdc CHECK_NUMBERED_SDC=$@ \
	  CHECK_BUDGET_TABLE=$(HANDOFF_WORK)/budgets_$*.tsv \
	  $(HANDOFF_LAYOUT) -log $(HANDOFF_WORK)/sdc_$*.log scripts/handoff_sdc.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(handoff-sdc:|\[ERROR|Error)' $(HANDOFF_WORK)/sdc_$*.log; \
	  [ $$status -eq 0 ] && [ -s $@ ] && [ -s $(HANDOFF_WORK)/budgets_$*.tsv ]

# Table of the budgets
$(HANDOFF_DIR)/ullapool_sst.budgets.tsv: $(HANDOFF_SDCS)
	awk 'FNR > 1 || NR == 1' $(patsubst $(HANDOFF_DIR)/ullapool_sst.%.sdc,$(HANDOFF_WORK)/budgets_%.tsv,$^) > $@

HANDOFF_FILES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ullapool_sst_$(corner).lib) $(HANDOFF_DIR)/ullapool_sst.lef \
  $(HANDOFF_DIR)/ullapool_sst.pins.tsv $(HANDOFF_DIR)/ullapool_sst.stream.tsv $(HANDOFF_COPIES) $(HANDOFF_SDCS) \
  $(HANDOFF_DIR)/ullapool_sst.budgets.tsv

# Remove the copies of the sign-off constraints
# Earlier hand-offs held them, and they only time right where the sign-off helper is at hand.
handoff: $(HANDOFF_FILES)
	@rm -f $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/ullapool_sst.$(mode).sdc)
	@echo "handoff: views of ullapool_sst in $(HANDOFF_DIR)"
