# Floorplan and scan check of the placed lane

CHECK_LANE_DEF ?= build/sst_lane/ci/placed.def
CHECK_TOOL = openroad -no_splash -exit

.PHONY: check-lane-floorplan check-lane-floorplan-bad

check-lane-floorplan:
	CHECK_DEF=$(CHECK_LANE_DEF) $(CHECK_TOOL) tests/check_floorplan.tcl > build/sst_lane/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(check:|Error)' build/sst_lane/check_floorplan.log; exit $$status

# The damaged case must fail with faults of its own, not with a crash.
check-lane-floorplan-bad:
	CHECK_DEF=$(CHECK_LANE_DEF) CHECK_CASE=tests/cases/lane_floorplan_bad.tcl $(CHECK_TOOL) tests/check_floorplan.tcl \
	  > build/sst_lane/check_floorplan_bad.log 2>&1; status=$$?; grep -E '^(check:|Error)' build/sst_lane/check_floorplan_bad.log; \
	  if [ $$status -ne 0 ] && grep -q '^check: [0-9]* faults' build/sst_lane/check_floorplan_bad.log; then \
	    echo "check-lane-floorplan-bad: the damaged lane fails, as it must"; \
	  else \
	    echo "check-lane-floorplan-bad: the damaged lane was not caught"; exit 1; \
	  fi

# Floorplan check of the placed top
# Pins, lanes and rows come from the placed top, the wires from the routed one and the grid layers from its GDS.
CHECK_TOP_DEF ?= $(TOP_BUILD)/place_detail.def
CHECK_TOP_ROUTED_DEF ?= $(TOP_BUILD)/final.def
CHECK_TOP_GDS ?= $(TOP_BUILD)/final.gds
CHECK_TOP_LANE_LEF ?= $(TOP_BUILD)/lane_abstract/sst_lane.lef
CHECK_TOP_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_TOP_FLOORPLAN ?= build/check_top_floorplan
CHECK_TOP_TIMEOUT ?= 600

.PHONY: check-top-floorplan check-top-floorplan-bad

# $(call top_floorplan,GDS,CASE,LOG) runs the check and shows its lines.
define top_floorplan
mkdir -p $(dir $(3)); \
CHECK_DEF=$(CHECK_TOP_DEF) CHECK_ROUTED_DEF=$(CHECK_TOP_ROUTED_DEF) CHECK_LANE_LEF=$(CHECK_TOP_LANE_LEF) CHECK_GDS=$(1) \
  CHECK_CASE=$(2) CHECK_PYTHON=$(CHECK_TOP_PYTHON) timeout $(CHECK_TOP_TIMEOUT) $(CHECK_TOOL) -threads 1 \
  tests/check_top_floorplan.tcl > $(3) 2>&1; \
status=$$?; grep -E '^(check:|Error|\[ERROR)' $(3); \
if [ $$status -eq 124 ]; then echo "check: FAIL, no result within $(CHECK_TOP_TIMEOUT) s"; fi
endef

check-top-floorplan:
	@echo "check-top-floorplan: $(CHECK_TOP_DEF), $(CHECK_TOP_ROUTED_DEF) and $(CHECK_TOP_GDS)"
	@$(call top_floorplan,$(CHECK_TOP_GDS),,$(CHECK_TOP_FLOORPLAN)/check.log); \
	  if [ $$status -eq 0 ] && grep -q '^check: top floorplan targets met' $(CHECK_TOP_FLOORPLAN)/check.log; then \
	    echo "check-top-floorplan: PASS"; \
	  else \
	    echo "check-top-floorplan: FAIL, see $(CHECK_TOP_FLOORPLAN)/check.log"; exit 1; \
	  fi

# The damaged case must fail with faults of its own, not with a crash, and every damaged item must fail.
CHECK_TOP_DAMAGED = lane_orientation lane_order channels pin_sides clock_pin routing_layers gds_topmetal2

check-top-floorplan-bad:
	@echo "check-top-floorplan-bad: tests/cases/top_floorplan_bad.tcl and a GDS with a TopMetal2 strap"
	@mkdir -p $(CHECK_TOP_FLOORPLAN)/bad
	@$(CHECK_TOP_PYTHON) tests/cases/top_floorplan_bad_gds.py $(CHECK_TOP_GDS) $(CHECK_TOP_FLOORPLAN)/bad/final.gds
	@$(call top_floorplan,$(CHECK_TOP_FLOORPLAN)/bad/final.gds,tests/cases/top_floorplan_bad.tcl,$(CHECK_TOP_FLOORPLAN)/bad/check.log); \
	  missed=""; \
	  for item in $(CHECK_TOP_DAMAGED); do \
	    grep -q "^check: $$item .*: FAIL$$" $(CHECK_TOP_FLOORPLAN)/bad/check.log || missed="$$missed $$item"; \
	  done; \
	  if [ $$status -eq 1 ] && grep -q '^check: [0-9]* faults' $(CHECK_TOP_FLOORPLAN)/bad/check.log && [ -z "$$missed" ]; then \
	    echo "check-top-floorplan-bad: the damaged top fails on every damaged item, as it must"; \
	  else \
	    echo "check-top-floorplan-bad: the damaged top was not caught (status $$status, not failing:$${missed:- none})"; exit 1; \
	  fi
