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
