# Own checks beside sign-off

include tools/checks.mk

CHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECK_BUILD ?= build/own_checks
CHECK_LANE_DIR ?= build/sst_lane
CHECK_TOP_DIR ?= build/ullapool_sst
CHECK_PYTHON ?= python3
CHECK_TIMEOUT ?= 1800
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Final views of each level
CHECK_LANE_NETLIST ?= $(CHECK_LANE_DIR)/final.v
CHECK_LANE_SPEF ?= $(CHECK_LANE_DIR)/final.spef
CHECK_TOP_NETLIST ?= $(CHECK_TOP_DIR)/final.v
CHECK_TOP_SPEF ?= $(CHECK_TOP_DIR)/final.spef
CHECK_LANE_FINAL_DEF ?= $(CHECK_LANE_DIR)/final.def
CHECK_LANE_FINAL_DB ?= $(CHECK_LANE_DIR)/final.odb
CHECK_TOP_FINAL_DEF ?= $(CHECK_TOP_DIR)/final.def
CHECK_TOP_FINAL_DB ?= $(CHECK_TOP_DIR)/final.odb

# Trial views of the top
# With TRIAL=1 the top is taken from its latest database, with parasitics estimated from the placement.
CHECK_TOP_STAGES = scan_stitch place_detail cts route_global fill route_detail eco metal_fill final
ifeq ($(TRIAL),1)
CHECK_TOP_ODB = $(lastword $(wildcard $(foreach stage,$(CHECK_TOP_STAGES),$(CHECK_TOP_DIR)/$(stage).odb)))
CHECK_TOP_NETLIST = $(CHECK_BUILD)/trial/ullapool_sst.v
CHECK_TOP_SPEF = $(CHECK_BUILD)/trial/ullapool_sst.spef
CHECK_TOP_TRIAL = $(CHECK_TOP_SPEF)
endif

# Kit views and models
CHECK_CELL_LIB = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_SRAM_LIB = $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
CHECK_MODELS = $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# RC corners
# The kit's extraction rules are nominal only. Max RC takes every capacitance times 1.12 and min RC times 0.88.
CHECK_RC_slow = 1.12
CHECK_RC_fast = 0.88

CHECK_TARGETS = clock-report flat-timing scan-shift four-state power-ratio power-breakdown check-top-floorplan check-fill
CHECK_BAD_TARGETS = $(addsuffix -bad,$(CHECK_TARGETS)) bare-driver-bad

.PHONY: own-checks $(CHECK_TARGETS) $(CHECK_BAD_TARGETS) clock-report-lane flat-timing-lane scan-shift-lane \
  check-lane-parasitics check-top-parasitics power-inputs check-fill-lane power-breakdown power-breakdown-bad

# Run a command with a time limit
# $(call check_run,COMMAND,LOG,NAME) keeps the whole output in LOG, shows the lines of NAME as they come, and
# fails on a non-zero exit or when the time is up.
define check_run
{ timeout $(CHECK_TIMEOUT) env $(1); echo $$? > $(2).status; } 2>&1 | tee $(2) | grep --line-buffered -E '^($(3)|case|estimate):'; \
  status=$$(cat $(2).status); \
  if [ $$status -eq 124 ]; then echo "$(3): FAIL, no result within $(CHECK_TIMEOUT) s, see $(2)"; \
  elif [ $$status -ne 0 ] && ! grep -q '^$(3): FAIL' $(2); then \
    echo "$(3): FAIL, the run ended with status $$status, the end of $(2) reads:"; tail -n 3 $(2); fi; \
  [ $$status -eq 0 ]
endef

# Copy an input
# Each check works on its own copy, so a layout stage that writes the file meanwhile cannot mix two versions.
check_copy = mkdir -p $(dir $(2)) && { cmp -s $(1) $(2) || cp $(1) $(2); }

# Require an input
define check_need
for file in $(1); do \
  if [ ! -f $$file ]; then echo "$(2): FAIL, missing input $$file"; exit 1; fi; \
done
endef

# All checks
# Every check runs, also after a failure, and the summary names those that failed.
own-checks:
	@rm -f $(CHECK_BUILD)/failed; mkdir -p $(CHECK_BUILD)
	@for target in $(CHECK_TARGETS) $(CHECK_BAD_TARGETS); do \
	  echo "own-checks: $$target"; \
	  $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) $$target || echo $$target >> $(CHECK_BUILD)/failed; \
	done
	@if [ -s $(CHECK_BUILD)/failed ]; then echo "own-checks: FAIL in $$(tr '\n' ' ' < $(CHECK_BUILD)/failed)"; exit 1; fi
	@echo "own-checks: PASS, all checks and their damaged twins behave"

# Trial top
ifeq ($(TRIAL),1)
$(CHECK_TOP_SPEF): $(CHECK_TOP_ODB) scripts/estimate_spef.tcl
	@$(call check_need,$(CHECK_TOP_ODB) $(CHECK_TOP_DIR)/lane_abstract/sst_lane_typ.lib,estimate)
	@mkdir -p $(@D)
	@echo "estimate: top from $(CHECK_TOP_ODB), parasitics estimated from its placement"
	@$(call check_run,CHECK_ODB=$(CHECK_TOP_ODB) CHECK_SPEF=$@ CHECK_NETLIST=$(CHECK_TOP_NETLIST) \
	  CHECK_BLOCK_LIB=$(CHECK_TOP_DIR)/lane_abstract/sst_lane_typ.lib $(call check_timer,scripts/estimate_spef.tcl),$(@D)/estimate.log,estimate)
endif

# Views of both RC corners
CHECK_VIEWS = $(CHECK_BUILD)/views

define check_views
$(call check_need,$(2) $(3),views); \
$(call check_copy,$(2),$(CHECK_VIEWS)/$(1).v) && $(call check_copy,$(3),$(CHECK_VIEWS)/$(1).spef) || exit 1; \
for corner in slow fast; do \
  rc=$$(case $$corner in slow) echo $(CHECK_RC_slow);; fast) echo $(CHECK_RC_fast);; esac); \
  $(CHECK_PYTHON) scripts/spef_corner.py $(CHECK_VIEWS)/$(1).spef $(CHECK_VIEWS)/$(1)_$$corner.spef $$rc || exit 1; \
done
endef

check-lane-parasitics:
	@$(call check_views,lane,$(CHECK_LANE_NETLIST),$(CHECK_LANE_SPEF))

check-top-parasitics: $(CHECK_TOP_TRIAL)
	@$(call check_views,top,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF))

# Clock report
# $(call clock_report,OUT,TOP,SDC,CASE) measures both corners and judges them together. An empty TOP takes
# the lane alone.
define clock_report
mkdir -p $(1); rm -f $(1)/*.tsv; \
for corner in slow fast; do \
  $(call check_run,CHECK_CORNER=$$corner CHECK_LANE_NETLIST=$(CHECK_VIEWS)/lane.v \
    CHECK_LANE_SPEF=$(CHECK_VIEWS)/lane_$$corner.spef CHECK_TOP_NETLIST=$(if $(2),$(CHECK_VIEWS)/top.v) \
    CHECK_TOP_SPEF=$(if $(2),$(CHECK_VIEWS)/top_$$corner.spef) CHECK_SDC=$(3) CHECK_CASE=$(4) \
    CHECK_FIGURES=$(1)/$$corner.tsv $(call check_timer,scripts/clock_report.tcl),$(1)/$$corner.log,clock-report); \
done; \
$(CHECK_PYTHON) scripts/judge_figures.py --name clock-report $(1)/slow.tsv $(1)/fast.tsv | tee $(1)/verdict.txt; \
grep -q '^clock-report: PASS' $(1)/verdict.txt
endef

clock-report: check-lane-parasitics check-top-parasitics
	@$(call clock_report,$(CHECK_BUILD)/clock_report,$(CHECK_TOP_NETLIST),sdc/ullapool_sst.func.sdc,)

clock-report-lane: check-lane-parasitics
	@$(call clock_report,$(CHECK_BUILD)/clock_report_lane,,sdc/sst_lane.func.sdc,)

clock-report-bad: check-lane-parasitics
	@$(call clock_report,$(CHECK_BUILD)/clock_report_bad,,sdc/sst_lane.func.sdc,tests/cases/clock_report_bad.tcl) || true
	@if grep -q -E '^clock-report: FAIL, [1-9][0-9]* figures miss their targets, 0 runs' $(CHECK_BUILD)/clock_report_bad/verdict.txt; then \
	  echo "clock-report-bad: the damaged lane misses its clock targets, as it must"; \
	else \
	  echo "clock-report-bad: the damaged lane did not fail on its figures"; exit 1; \
	fi

# Flat timing
# $(call flat_timing,OUT,TOP,LEVEL,CASE) times both modes at both corners.
define flat_timing
mkdir -p $(1); rm -f $(1)/*.tsv; \
for mode in func shift; do \
  for corner in slow fast; do \
    $(call check_run,CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LANE_NETLIST=$(CHECK_VIEWS)/lane.v \
      CHECK_LANE_SPEF=$(CHECK_VIEWS)/lane_$$corner.spef CHECK_TOP_NETLIST=$(if $(2),$(CHECK_VIEWS)/top.v) \
      CHECK_TOP_SPEF=$(if $(2),$(CHECK_VIEWS)/top_$$corner.spef) CHECK_SDC=sdc/$(3).$$mode.sdc \
      CHECK_CASE=$(4) CHECK_FIGURES=$(1)/$${mode}_$$corner.tsv $(call check_timer,scripts/flat_timing.tcl),$(1)/$${mode}_$$corner.log,flat-timing); \
  done; \
done; \
$(CHECK_PYTHON) scripts/judge_figures.py --name flat-timing $(1)/func_slow.tsv $(1)/func_fast.tsv \
  $(1)/shift_slow.tsv $(1)/shift_fast.tsv | tee $(1)/verdict.txt; \
grep -q '^flat-timing: PASS' $(1)/verdict.txt
endef

flat-timing: check-lane-parasitics check-top-parasitics
	@$(call flat_timing,$(CHECK_BUILD)/flat_timing,$(CHECK_TOP_NETLIST),ullapool_sst,)

flat-timing-lane: check-lane-parasitics
	@$(call flat_timing,$(CHECK_BUILD)/flat_timing_lane,,sst_lane,)

flat-timing-bad: check-lane-parasitics
	@$(call flat_timing,$(CHECK_BUILD)/flat_timing_bad,,sst_lane,tests/cases/flat_timing_bad.tcl) || true
	@if grep -q -E '^flat-timing: FAIL, [1-9][0-9]* figures miss their targets, 0 runs' $(CHECK_BUILD)/flat_timing_bad/verdict.txt; then \
	  echo "flat-timing-bad: the damaged lane fails on negative slack, as it must"; \
	else \
	  echo "flat-timing-bad: the damaged lane did not fail on its slack"; exit 1; \
	fi

# Bare drivers
# The damaged copy of the lane's slow parasitics lacks the first net that has a load, a cell input or an
# output port. The lane alone is timed on the clean file, which must pass, and then on the copy, which must
# fail on that net's driver.
CHECK_BARE = $(CHECK_BUILD)/bare_driver_bad

bare-driver-bad: check-lane-parasitics
	@mkdir -p $(CHECK_BARE)
	@awk '/^\*[0-9]+ / && !holding { name[$$1] = $$2 } \
	  /^\*D_NET/ && !done { net = $$2; held = ""; holding = 1; loaded = 0 } \
	  holding { held = held $$0 ORS; if (($$1 == "*I" && $$3 == "I") || ($$1 == "*P" && $$3 == "O")) loaded = 1 } \
	  holding && /^\*END/ { holding = 0; if (loaded) { done = 1; print "bare-driver-bad: net " name[net] " left out" > "/dev/stderr" } else printf "%s", held; next } \
	  !holding { print }' $(CHECK_VIEWS)/lane_slow.spef > $(CHECK_BARE)/lane_slow.spef
	@echo "bare-driver-bad: lane alone on its clean parasitics"
	@$(call check_run,CHECK_MODE=func CHECK_CORNER=slow CHECK_LANE_NETLIST=$(CHECK_VIEWS)/lane.v \
	  CHECK_LANE_SPEF=$(CHECK_VIEWS)/lane_slow.spef CHECK_SDC=sdc/sst_lane.func.sdc CHECK_FIGURES=$(CHECK_BARE)/clean.tsv \
	  $(call check_timer,scripts/flat_timing.tcl),$(CHECK_BARE)/clean.log,flat-timing)
	@echo "bare-driver-bad: lane alone on the damaged copy"
	@$(call check_run,CHECK_MODE=func CHECK_CORNER=slow CHECK_LANE_NETLIST=$(CHECK_VIEWS)/lane.v \
	  CHECK_LANE_SPEF=$(CHECK_BARE)/lane_slow.spef CHECK_SDC=sdc/sst_lane.func.sdc CHECK_FIGURES=$(CHECK_BARE)/damaged.tsv \
	  $(call check_timer,scripts/flat_timing.tcl),$(CHECK_BARE)/damaged.log,flat-timing) || true
	@if grep -q '^flat-timing: FAIL 1 of [0-9]* bare drivers have loads' $(CHECK_BARE)/damaged.log; then \
	  echo "bare-driver-bad: the damaged copy fails on a bare driver with a load, as it must"; \
	else \
	  echo "bare-driver-bad: the damaged copy did not fail on a bare driver with a load"; exit 1; \
	fi

# Scan shift
# $(call scan_shift,OUT,TOP,NETLISTS,CLOCK,HIGH_INPUTS) traces the chains of a netlist and shifts through them.
define scan_shift
mkdir -p $(1); rm -f $(1)/scan_shift_tb.sv $(1)/sim.log; \
$(CHECK_PYTHON) scripts/scan_chains.py --top $(2) $(addprefix --netlist ,$(3)) --liberty $(CHECK_CELL_LIB) \
  --liberty $(CHECK_SRAM_LIB) --clock $(4) $(addprefix --high ,$(5)) --bench $(1)/scan_shift_tb.sv \
  --chains $(1)/chains.tsv || exit 1; \
for file in $(CHECK_MODELS) $(3) $(1)/scan_shift_tb.sv; do echo $$file; done > $(1)/files.f; \
$(call check_run,$(call check_sim_zero_delay,$(1)/files.f,scan_shift_tb),$(1)/sim.log,scan-shift) \
  && grep -q '^scan-shift: PASS' $(1)/sim.log
endef

CHECK_SCAN = $(CHECK_BUILD)/scan_shift

scan-shift: $(CHECK_TOP_TRIAL)
	@$(call check_need,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST),scan-shift)
	@$(call check_copy,$(CHECK_LANE_NETLIST),$(CHECK_SCAN)/sst_lane.v)
	@$(call check_copy,$(CHECK_TOP_NETLIST),$(CHECK_SCAN)/ullapool_sst.v)
	@echo "scan-shift: lane from $(CHECK_LANE_NETLIST)"
	@$(call scan_shift,$(CHECK_SCAN)/lane,sst_lane,$(CHECK_SCAN)/sst_lane.v,clk,scan_en test_mode rst_n)
	@echo "scan-shift: top from $(CHECK_TOP_NETLIST), with the lane"
	@$(call scan_shift,$(CHECK_SCAN)/top,ullapool_sst,$(CHECK_SCAN)/ullapool_sst.v $(CHECK_SCAN)/sst_lane.v,scan_clk,scan_en test_mode core_rst_n net_rst_n)

scan-shift-lane:
	@$(call check_need,$(CHECK_LANE_NETLIST),scan-shift)
	@$(call check_copy,$(CHECK_LANE_NETLIST),$(CHECK_SCAN)/sst_lane.v)
	@echo "scan-shift: lane from $(CHECK_LANE_NETLIST)"
	@$(call scan_shift,$(CHECK_SCAN)/lane,sst_lane,$(CHECK_SCAN)/sst_lane.v,clk,scan_en test_mode rst_n)

# The damaged lane has the scan enable of one flop tied low (tests/cases/scan_shift_bad.awk).
scan-shift-bad:
	@$(call check_need,$(CHECK_LANE_NETLIST),scan-shift-bad)
	@mkdir -p $(CHECK_SCAN)/bad
	@awk -f tests/cases/scan_shift_bad.awk $(CHECK_LANE_NETLIST) > $(CHECK_SCAN)/bad/sst_lane.v
	@$(call scan_shift,$(CHECK_SCAN)/bad,sst_lane,$(CHECK_SCAN)/bad/sst_lane.v,clk,scan_en test_mode rst_n) || true
	@if grep -q '^scan-shift: FAIL, [1-9]' $(CHECK_SCAN)/bad/sim.log; then \
	  echo "scan-shift-bad: a chain of the damaged lane loses its pattern, as it must"; \
	else \
	  echo "scan-shift-bad: the damaged lane did not fail its shift"; exit 1; \
	fi

# Four-state reset
# $(call four_state,OUT,PASSTHRU_SOURCE) runs the RTL from an all-X start.
CHECK_RTL_LISTS = rtl/sst_lane.f rtl/ullapool_sst.f
CHECK_RTL_FILES = $(shell sed -e '/^\#/d' -e '/^$$/d' $(CHECK_RTL_LISTS) 2>/dev/null | awk '!seen[$$0]++')

define four_state
mkdir -p $(1); rm -f $(1)/sim.log; \
( sed -e '/^#/d' -e '/^$$/d' -e 's|^rtl/sst_passthru.sv$$|$(2)|' $(CHECK_RTL_LISTS) | awk '!seen[$$0]++'; \
  for file in $(CHECK_MODELS) tb/sst_model_pkg.sv tests/four_state_tb.sv; do echo $$file; done ) > $(1)/files.f; \
$(call check_run,$(call check_sim_zero_delay,$(1)/files.f,four_state_tb),$(1)/sim.log,four-state) \
  && grep -q '^four-state: PASS' $(1)/sim.log
endef

four-state:
	@$(call check_need,$(CHECK_RTL_FILES) tests/four_state_tb.sv,four-state)
	@$(call four_state,$(CHECK_BUILD)/four_state,rtl/sst_passthru.sv)

# The damaged RTL keeps bf_valid without a reset (tests/cases/four_state_bad.sed).
four-state-bad:
	@mkdir -p $(CHECK_BUILD)/four_state_bad
	@sed -f tests/cases/four_state_bad.sed rtl/sst_passthru.sv > $(CHECK_BUILD)/four_state_bad/sst_passthru.sv
	@$(call four_state,$(CHECK_BUILD)/four_state_bad,$(CHECK_BUILD)/four_state_bad/sst_passthru.sv) || true
	@if grep -q '^four-state: FAIL' $(CHECK_BUILD)/four_state_bad/sim.log && grep -q '^four-state: bf_valid .* X in' $(CHECK_BUILD)/four_state_bad/sim.log; then \
	  echo "four-state-bad: bf_valid without a reset is found X, as it must"; \
	else \
	  echo "four-state-bad: the damaged RTL passed"; exit 1; \
	fi

# Power ratio
# Each run of the testbench goes first through the RTL, which gives the time its configuration is committed.
# The gate-level run then dumps the activity from that time to its end, and every cell pin gets its net's.
CHECK_POWER = $(CHECK_BUILD)/power$(if $(filter 1,$(TRIAL)),_trial)
CHECK_POWER_VIEWS = $(addprefix $(CHECK_POWER)/views/,sst_lane.v sst_lane.spef ullapool_sst.v ullapool_sst.spef)
CHECK_BENCH = tb/sst_model_pkg.sv tb/tb_ullapool_sst.sv
CHECK_LEAST_SHARE = 0.95
# The runs take core_clk at release 1.6's 9.091 ns. CHECK_POWER_PERIOD=10 gives the requirements' 100 MHz.
CHECK_POWER_PERIOD ?= 9.091

.SECONDARY: $(addprefix $(CHECK_POWER)/,workload_rtl.log idle_rtl.log workload.saif idle.saif workload_pins.saif idle_pins.saif)

$(CHECK_POWER)/%_rtl.log: $(CHECK_RTL_FILES) $(CHECK_BENCH)
	@mkdir -p $(@D)
	@( echo '+define+FUNCTIONAL'; sed -e '/^#/d' -e '/^$$/d' $(CHECK_RTL_LISTS) | awk '!seen[$$0]++'; \
	  for file in $(CHECK_MODELS) $(CHECK_BENCH); do echo $$file; done ) > $(@D)/rtl.f
	@echo "power-ratio: RTL run $*"
	@timeout $(CHECK_TIMEOUT) $(call check_sim,$(@D)/rtl.f,tb_ullapool_sst) +test=$* +period_ns=$(CHECK_POWER_PERIOD) > $@.part 2>&1; \
	  if $(call check_bench_passed,$@.part); then mv $@.part $@; \
	  else echo "power-ratio: FAIL, the RTL run $* does not pass the testbench, see $@.part"; exit 1; fi

$(CHECK_POWER)/%.saif: $(CHECK_POWER)/%_rtl.log $(CHECK_POWER)/views/sst_lane.v $(CHECK_POWER)/views/ullapool_sst.v
	@( echo '+define+FUNCTIONAL'; for file in $(CHECK_MODELS) $(CHECK_POWER)/views/ullapool_sst.v \
	  $(CHECK_POWER)/views/sst_lane.v $(CHECK_BENCH); do \
	  echo $$file; done ) > $(@D)/gates.f
	@start=$$(sed -n 's/^\([0-9.]*\) ns: configuration .* committed.*/\1/p' $(CHECK_POWER)/$*_rtl.log | head -n 1); \
	  if [ -z "$$start" ]; then echo "power-ratio: FAIL, run $* commits no configuration"; exit 1; fi; \
	  from=$$(awk -v ns=$$start 'BEGIN { printf "%d", ns * 1000 }'); \
	  echo "power-ratio: gate-level run $*, activity from $$start ns"; \
	  { timeout $(CHECK_TIMEOUT) $(call check_sim_zero_delay,$(@D)/gates.f,tb_ullapool_sst) \
	    $(call check_activity,$@.part,tb_ullapool_sst.dut,$$from) +test=$* +period_ns=$(CHECK_POWER_PERIOD); } > $(@D)/$*_gates.log 2>&1; \
	  if ! $(call check_bench_passed,$(@D)/$*_gates.log); then \
	    echo "power-ratio: FAIL, the gate-level run $* does not pass the testbench, see $(@D)/$*_gates.log"; exit 1; fi; \
	  if ! grep -q "^$$start ns: configuration .* committed" $(@D)/$*_gates.log; then \
	    echo "power-ratio: FAIL, the gate-level run $* commits its configuration at another time than the RTL"; exit 1; fi
	@mv $@.part $@

$(CHECK_POWER)/%_pins.saif: $(CHECK_POWER)/%.saif scripts/saif_pins.py scripts/netlist.py
	@$(CHECK_PYTHON) scripts/saif_pins.py --top ullapool_sst --netlist $(CHECK_POWER)/views/ullapool_sst.v \
	  --netlist $(CHECK_POWER)/views/sst_lane.v \
	  --liberty $(CHECK_CELL_LIB) --liberty $(CHECK_SRAM_LIB) --saif $< --scope tb_ullapool_sst/dut --out $@.part
	@mv $@.part $@

# $(call power_report,RUN,SAIF,FIGURES) reports the standard-cell power of one run at the typical corner.
define power_report
$(call check_run,CHECK_RUN=$(1) CHECK_SAIF=$(2) CHECK_SAIF_SCOPE=tb_ullapool_sst/dut CHECK_CORNER=typ CORE_PERIOD=$(CHECK_POWER_PERIOD) \
  CHECK_LANE_NETLIST=$(CHECK_POWER)/views/sst_lane.v CHECK_LANE_SPEF=$(CHECK_POWER)/views/sst_lane.spef \
  CHECK_TOP_NETLIST=$(CHECK_POWER)/views/ullapool_sst.v CHECK_TOP_SPEF=$(CHECK_POWER)/views/ullapool_sst.spef \
  CHECK_SDC=sdc/ullapool_sst.func.sdc CHECK_CASE= CHECK_FIGURES=$(3) \
  $(call check_timer,scripts/power_report.tcl),$(basename $(3)).log,power-ratio)
endef

$(CHECK_POWER)/%_power.tsv: $(CHECK_POWER)/%_pins.saif scripts/power_report.tcl scripts/timing_view.tcl \
  $(CHECK_POWER_VIEWS)
	@rm -f $@
	@$(call power_report,$*,$<,$@)

power-inputs: $(CHECK_TOP_TRIAL)
	@$(call check_need,$(CHECK_LANE_NETLIST) $(CHECK_LANE_SPEF) $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF),power-ratio)
	@$(call check_copy,$(CHECK_LANE_NETLIST),$(CHECK_POWER)/views/sst_lane.v)
	@$(call check_copy,$(CHECK_LANE_SPEF),$(CHECK_POWER)/views/sst_lane.spef)
	@$(call check_copy,$(CHECK_TOP_NETLIST),$(CHECK_POWER)/views/ullapool_sst.v)
	@$(call check_copy,$(CHECK_TOP_SPEF),$(CHECK_POWER)/views/ullapool_sst.spef)

power-ratio: power-inputs $(CHECK_POWER)/workload_power.tsv $(CHECK_POWER)/idle_power.tsv
	@$(CHECK_PYTHON) scripts/power_ratio.py --least-share $(CHECK_LEAST_SHARE) \
	  --full $(CHECK_POWER)/workload_power.tsv --idle $(CHECK_POWER)/idle_power.tsv

# Two damaged activities of the idle run must each fail: the workload's activity in its place, which gives a
# ratio of one, and the simulator's own dump with nets only, which leaves almost every cell pin without activity.
power-ratio-bad: power-inputs $(CHECK_POWER)/workload_power.tsv $(CHECK_POWER)/workload_pins.saif \
  $(CHECK_POWER)/workload.saif
	@mkdir -p $(CHECK_POWER)/bad; rm -f $(CHECK_POWER)/bad/*.tsv
	@$(call power_report,idle,$(CHECK_POWER)/workload_pins.saif,$(CHECK_POWER)/bad/swapped_power.tsv) || true
	@$(CHECK_PYTHON) scripts/power_ratio.py --least-share $(CHECK_LEAST_SHARE) --full $(CHECK_POWER)/workload_power.tsv \
	  --idle $(CHECK_POWER)/bad/swapped_power.tsv > $(CHECK_POWER)/bad/swapped.txt || true
	@$(call power_report,idle,$(CHECK_POWER)/workload.saif,$(CHECK_POWER)/bad/nets_power.tsv) || true
	@$(CHECK_PYTHON) scripts/power_ratio.py --least-share $(CHECK_LEAST_SHARE) --full $(CHECK_POWER)/workload_power.tsv \
	  --idle $(CHECK_POWER)/bad/nets_power.tsv > $(CHECK_POWER)/bad/nets.txt || true
	@cat $(CHECK_POWER)/bad/swapped.txt $(CHECK_POWER)/bad/nets.txt
	@if grep -q 'idle to full [0-9.]*%, target at most 15%: FAIL' $(CHECK_POWER)/bad/swapped.txt \
	  && grep -q 'pins of run idle have activity, under' $(CHECK_POWER)/bad/nets.txt; then \
	  echo "power-ratio-bad: the swapped and the thin activity both fail, as they must"; \
	else \
	  echo "power-ratio-bad: a damaged activity passed"; exit 1; \
	fi

# Power breakdown
# Both runs are split by group from the power inputs of power-ratio, or from a folder of saved ones given as
# CHECK_POWER_SAVED (its views/ and the runs' *_pins.saif), which runs no simulation. The results go to
# CHECK_BREAKDOWN. The instance tables are measured again on every call, because a saved folder may change
# under the same results folder.
CHECK_POWER_SAVED ?=
CHECK_BREAKDOWN ?= $(if $(CHECK_POWER_SAVED),$(CHECK_BUILD)/breakdown,$(CHECK_POWER))
CHECK_BREAKDOWN_FROM = $(or $(CHECK_POWER_SAVED),$(CHECK_POWER))
CHECK_BREAKDOWN_VIEWS = $(addprefix $(CHECK_BREAKDOWN_FROM)/views/,sst_lane.v sst_lane.spef ullapool_sst.v ullapool_sst.spef)

# $(call power_table,RUN,TABLE) writes the power of every instance of one run, as simulated and with the
# data side quiet.
define power_table
$(call check_run,CHECK_RUN=$(1) CHECK_SAIF=$(CHECK_BREAKDOWN_FROM)/$(1)_pins.saif CHECK_SAIF_SCOPE=tb_ullapool_sst/dut \
  CHECK_CORNER=typ CORE_PERIOD=$(CHECK_POWER_PERIOD) CHECK_LANE_NETLIST=$(CHECK_BREAKDOWN_FROM)/views/sst_lane.v \
  CHECK_LANE_SPEF=$(CHECK_BREAKDOWN_FROM)/views/sst_lane.spef CHECK_TOP_NETLIST=$(CHECK_BREAKDOWN_FROM)/views/ullapool_sst.v \
  CHECK_TOP_SPEF=$(CHECK_BREAKDOWN_FROM)/views/ullapool_sst.spef CHECK_SDC=sdc/ullapool_sst.func.sdc CHECK_CASE= \
  CHECK_TABLE=$(2) $(call check_timer,scripts/power_breakdown.tcl),$(basename $(2)).log,power-breakdown)
endef

# $(call power_split,WORKLOAD_TABLE,IDLE_TABLE,OUT) groups both runs and writes OUT.txt and OUT.tsv.
define power_split
$(CHECK_PYTHON) scripts/power_breakdown.py --run workload=$(1) --run idle=$(2) --top ullapool_sst --lane sst_lane \
  --netlist $(CHECK_BREAKDOWN_FROM)/views/ullapool_sst.v --netlist $(CHECK_BREAKDOWN_FROM)/views/sst_lane.v \
  --liberty $(CHECK_CELL_LIB) --liberty $(CHECK_SRAM_LIB) --spares flow/common/spares.tcl --clock-tree flow/top/cts.tcl \
  --text $(3).txt --table $(3).tsv
endef

power-breakdown: $(if $(CHECK_POWER_SAVED),,power-inputs $(CHECK_POWER)/workload_pins.saif $(CHECK_POWER)/idle_pins.saif)
	@$(call check_need,$(CHECK_BREAKDOWN_VIEWS) $(CHECK_BREAKDOWN_FROM)/workload_pins.saif \
	  $(CHECK_BREAKDOWN_FROM)/idle_pins.saif,power-breakdown)
	@mkdir -p $(CHECK_BREAKDOWN); rm -f $(CHECK_BREAKDOWN)/breakdown.txt $(CHECK_BREAKDOWN)/breakdown.tsv
	@for run in workload idle; do \
	  echo "power-breakdown: $$run run from $(CHECK_BREAKDOWN_FROM)"; \
	  $(call power_table,$${run},$(CHECK_BREAKDOWN)/$${run}_instances.tsv) || exit 1; \
	done
	@$(call power_split,$(CHECK_BREAKDOWN)/workload_instances.tsv,$(CHECK_BREAKDOWN)/idle_instances.tsv,$(CHECK_BREAKDOWN)/breakdown)

# Two damaged copies of the workload's instance table must each fail: one without the row of its first macro
# and with its count lowered to match, as if the timer had skipped that instance, and one with a line that
# is no row.
power-breakdown-bad: power-breakdown
	@mkdir -p $(CHECK_BREAKDOWN)/bad; rm -f $(CHECK_BREAKDOWN)/bad/*
	@awk -F '\t' -v OFS='\t' '$$1 == "instance" && $$4 == "macro" && !done { done = 1; next } \
	  $$1 == "end" { $$2 = $$2 - 1 } { print }' $(CHECK_BREAKDOWN)/workload_instances.tsv > $(CHECK_BREAKDOWN)/bad/removed_instances.tsv
	@awk '{ print } NR == 20 { print "instance u_lane0/damaged sg13g2_buf_1" }' \
	  $(CHECK_BREAKDOWN)/workload_instances.tsv > $(CHECK_BREAKDOWN)/bad/unparsed_instances.tsv
	@for case in removed unparsed; do \
	  $(call power_split,$(CHECK_BREAKDOWN)/bad/$${case}_instances.tsv,$(CHECK_BREAKDOWN)/idle_instances.tsv,$(CHECK_BREAKDOWN)/bad/$$case) \
	    > $(CHECK_BREAKDOWN)/bad/$$case.log; \
	done; grep -h -E '^power-breakdown: (fault|FAIL)' $(CHECK_BREAKDOWN)/bad/removed.log $(CHECK_BREAKDOWN)/bad/unparsed.log || true
	@if grep -q '^power-breakdown: fault: workload run: the groups sum to .* from report_power' $(CHECK_BREAKDOWN)/bad/removed.log \
	  && grep -q "^power-breakdown: fault: the workload table misses 1 of the netlists' instances" $(CHECK_BREAKDOWN)/bad/removed.log \
	  && grep -q '^power-breakdown: FAIL, .* line 21 is unparsed' $(CHECK_BREAKDOWN)/bad/unparsed.log; then \
	  echo "power-breakdown-bad: the table without a macro and the table with a stray line both fail, as they must"; \
	else \
	  echo "power-breakdown-bad: a damaged instance table passed"; exit 1; \
	fi

# Metal fill
# $(call check_fill,OUT,LEVEL,DEF,DATABASE,SPEF) counts the fill of a level's final DEF on each layer
# and holds its parasitics to an extraction with the fill grounded.
CHECK_FILL = $(CHECK_BUILD)/fill
CHECK_FILL_LAYERS_sst_lane = Metal1 Metal2 Metal3 Metal4 Metal5
CHECK_FILL_LAYERS_ullapool_sst = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

define check_fill
$(call check_need,$(3) $(4) $(5),check-fill); \
$(call check_copy,$(3),$(1)/final.def) && $(call check_copy,$(4),$(1)/final.odb) && \
  $(call check_copy,$(5),$(1)/final.spef) || exit 1; \
echo "check-fill: $(2) from $(3)"; \
$(call check_run,CHECK_FILL_LEVEL=$(2) CHECK_FILL_DEF=$(1)/final.def CHECK_FILL_ODB=$(1)/final.odb \
  CHECK_FILL_SPEF=$(1)/final.spef CHECK_FILL_LAYERS="$(CHECK_FILL_LAYERS_$(2))" CHECK_FILL_OUT=$(1) \
  $(call check_timer,tests/check_fill.tcl),$(1)/check.log,check-fill)
endef

check-fill:
	@$(call check_fill,$(CHECK_FILL)/lane,sst_lane,$(CHECK_LANE_FINAL_DEF),$(CHECK_LANE_FINAL_DB),$(CHECK_LANE_SPEF))
	@$(call check_fill,$(CHECK_FILL)/top,ullapool_sst,$(CHECK_TOP_FINAL_DEF),$(CHECK_TOP_FINAL_DB),$(CHECK_TOP_SPEF))

check-fill-lane:
	@$(call check_fill,$(CHECK_FILL)/lane,sst_lane,$(CHECK_LANE_FINAL_DEF),$(CHECK_LANE_FINAL_DB),$(CHECK_LANE_SPEF))

# The damaged lane has no FILLS in its DEF (tests/cases/fill_bad.sed), and parasitics extracted with the fill
# left as fill (tests/cases/fill_bad.tcl), as a final stage without the grounding step would write them.
check-fill-bad:
	@$(call check_need,$(CHECK_LANE_FINAL_DEF) $(CHECK_LANE_FINAL_DB),check-fill-bad)
	@rm -rf $(CHECK_FILL)/bad && mkdir -p $(CHECK_FILL)/bad/damaged
	@sed -f tests/cases/fill_bad.sed $(CHECK_LANE_FINAL_DEF) > $(CHECK_FILL)/bad/damaged/final.def
	@$(call check_run,CHECK_FILL_ODB=$(CHECK_LANE_FINAL_DB) CHECK_FILL_SPEF=$(CHECK_FILL)/bad/damaged/final.spef \
	  $(call check_timer,tests/cases/fill_bad.tcl),$(CHECK_FILL)/bad/case.log,case)
	@$(call check_fill,$(CHECK_FILL)/bad,sst_lane,$(CHECK_FILL)/bad/damaged/final.def,$(CHECK_LANE_FINAL_DB),\
	  $(CHECK_FILL)/bad/damaged/final.spef) || true
	@if grep -q '^check-fill: FAIL' $(CHECK_FILL)/bad/check.log \
	  && grep -q '^check-fill: fault: no Metal1 fill' $(CHECK_FILL)/bad/check.log \
	  && grep -q '^check-fill: fault: .* from the extraction with grounded fill' $(CHECK_FILL)/bad/check.log; then \
	  echo "check-fill-bad: the DEF without fill and the parasitics without grounded fill both fail, as they must"; \
	else \
	  echo "check-fill-bad: a damaged lane was not found out"; exit 1; \
	fi

# Trial timing
# Every setup endpoint under TRIAL_MARGIN of slack and every failing one, at both corners, on the final views:
# the lane alone, the top with the lanes' timing views, and flat. The table sorts them into the classes of
# scripts/trial_table.py and fails on a failing endpoint that no class takes. The period is the constraints'
# own unless CORE_PERIOD names another.
TRIAL_BUILD ?= $(CHECK_BUILD)/trial_timing
TRIAL_MARGIN ?= 1.0
TRIAL_LANE_VIEWS ?= $(CHECK_TOP_DIR)/lane_abstract

define trial_view
$(call check_run,CHECK_CORNER=$(2) CHECK_TRIAL_MARGIN=$(TRIAL_MARGIN) \
  CHECK_TRIAL_OUT=$(TRIAL_BUILD)/$(1)_$(2).tsv $(3) $(call check_timer,scripts/trial_timing.tcl),$(TRIAL_BUILD)/$(1)_$(2).log,trial-timing)
endef

trial-timing: check-lane-parasitics check-top-parasitics
	@mkdir -p $(TRIAL_BUILD) && rm -f $(TRIAL_BUILD)/*.tsv
	@for corner in slow fast; do \
	  $(call trial_view,lane,$$corner,CHECK_LANE_NETLIST=$(CHECK_VIEWS)/lane.v CHECK_LANE_SPEF=$(CHECK_VIEWS)/lane_$$corner.spef \
	    CHECK_SDC=sdc/sst_lane.func.sdc); \
	  $(call trial_view,top,$$corner,CHECK_LANE_LIB=$(TRIAL_LANE_VIEWS)/sst_lane_$$corner.lib CHECK_TOP_NETLIST=$(CHECK_VIEWS)/top.v \
	    CHECK_TOP_SPEF=$(CHECK_VIEWS)/top_$$corner.spef CHECK_SDC=sdc/ullapool_sst.func.sdc); \
	  $(call trial_view,flat,$$corner,CHECK_LANE_NETLIST=$(CHECK_VIEWS)/lane.v CHECK_LANE_SPEF=$(CHECK_VIEWS)/lane_$$corner.spef \
	    CHECK_TOP_NETLIST=$(CHECK_VIEWS)/top.v CHECK_TOP_SPEF=$(CHECK_VIEWS)/top_$$corner.spef CHECK_SDC=sdc/ullapool_sst.func.sdc); \
	done
	@for view in lane top flat; do for corner in slow fast; do \
	  grep -q '^trial-timing: wrote' $(TRIAL_BUILD)/$${view}_$$corner.log || \
	    { echo "trial-timing: FAIL the $$view view at the $$corner corner did not complete"; exit 1; }; \
	done; done
	@$(CHECK_PYTHON) scripts/trial_table.py $(foreach view,lane top flat,$(foreach corner,slow fast,$(view)_$(corner)=$(TRIAL_BUILD)/$(view)_$(corner).tsv)) \
	  | tee $(TRIAL_BUILD)/table.txt; test $${PIPESTATUS[0]} -eq 0
