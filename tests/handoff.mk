# Hand-off views against the layout

include tools/checks.mk

HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK ?= build/own_checks/handoff
HANDOFF_TOP ?= build/ullapool_sst
HANDOFF_LANE ?= build/sst_lane
HANDOFF_PYTHON ?= python3
HANDOFF_TIMEOUT ?= 1800
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

# Tolerance of the timing views
# The views are written by the same timer from the same netlists and parasitics, so what is left is the
# table lookup. The largest gap seen was 6.4 ps, on an output with a 1.6 ns slew, and a view of the wrong
# RC corner misses by 40 ps and more.
HANDOFF_TOLERANCE_PS ?= 10

.PHONY: check-handoff check-handoff-bad

handoff_spef = $(if $(filter typ,$(1)),final.spef,final_$(1).spef)
HANDOFF_RUNS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(mode)_$(corner)))
HANDOFF_LAYOUT_VIEWS = $(HANDOFF_TOP)/final.def $(HANDOFF_TOP)/final.v $(HANDOFF_LANE)/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(call handoff_spef,$(corner)) $(HANDOFF_LANE)/$(call handoff_spef,$(corner)))
HANDOFF_VIEWS = $(HANDOFF_DIR)/ullapool_sst.lef $(HANDOFF_DIR)/ullapool_sst.gds $(HANDOFF_DIR)/ullapool_sst.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ullapool_sst_$(corner).lib)

# Run the timer with a time limit
# $(call handoff_timer,VIEW,RUN,LIB,OUT) writes the port figures of the block flat or of a timing view. RUN
# is MODE_CORNER.
define handoff_timer
mode=$(word 1,$(subst _, ,$(2))); corner=$(word 2,$(subst _, ,$(2))); \
spef=$$(case $$corner in typ) echo final.spef;; *) echo final_$$corner.spef;; esac); \
timeout $(HANDOFF_TIMEOUT) env CHECK_VIEW=$(1) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
  CHECK_TOP_NETLIST=$(HANDOFF_TOP)/final.v CHECK_TOP_SPEF=$(HANDOFF_TOP)/$$spef \
  CHECK_LANE_NETLIST=$(HANDOFF_LANE)/final.v CHECK_LANE_SPEF=$(HANDOFF_LANE)/$$spef \
  CHECK_SDC=$(HANDOFF_CHECK)/ullapool_sst.$$mode.sdc CHECK_BLOCK_LIB=$(3) CHECK_WRAPPER=$(HANDOFF_CHECK)/wrapper.v \
  CHECK_FIGURES=$(4).part $(call check_timer,scripts/handoff_timing.tcl) > $(4:.tsv=.log) 2>&1; \
status=$$?; grep -E '^check-handoff: (FAIL|.* figures$$)' $(4:.tsv=.log); \
if [ $$status -eq 124 ]; then echo "check-handoff: FAIL, no result within $(HANDOFF_TIMEOUT) s, see $(4:.tsv=.log)"; \
elif [ $$status -ne 0 ]; then echo "check-handoff: FAIL, the timer ended with status $$status, see $(4:.tsv=.log)"; fi; \
[ $$status -eq 0 ] && mv $(4).part $(4)
endef

# Constraints and wrapper
# The views are written without the driving cells, so the block is timed without them too.
$(HANDOFF_CHECK)/ullapool_sst.%.sdc: sdc/ullapool_sst.%.sdc
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell ' $< > $@

$(HANDOFF_CHECK)/wrapper.v: $(HANDOFF_DIR)/ullapool_sst.v scripts/handoff_check.py
	@mkdir -p $(@D)
	@$(HANDOFF_PYTHON) scripts/handoff_check.py wrapper --netlist $< --out $@

HANDOFF_TIMER_INPUTS = scripts/handoff_timing.tcl scripts/timing_view.tcl $(HANDOFF_CHECK)/wrapper.v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/ullapool_sst.$(mode).sdc)

# Port figures
$(HANDOFF_CHECK)/flat_%.tsv: $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_TIMER_INPUTS)
	@echo "check-handoff: block flat, $(subst _, mode at the ,$*) corner"
	@$(call handoff_timer,flat,$*,,$@)

$(HANDOFF_CHECK)/model_%.tsv: $(HANDOFF_VIEWS) $(HANDOFF_TIMER_INPUTS)
	@echo "check-handoff: timing view, $(subst _, mode at the ,$*) corner"
	@$(call handoff_timer,model,$*,$(HANDOFF_DIR)/ullapool_sst_$(word 2,$(subst _, ,$*)).lib,$@)

# Compare the views with the layout
# $(call handoff_verdict,VIEWS,MODEL_FIGURES,OUT) judges one set of views.
define handoff_verdict
$(HANDOFF_PYTHON) scripts/handoff_check.py views --lef $(1)/ullapool_sst.lef --gds $(1)/ullapool_sst.gds \
  --def $(HANDOFF_TOP)/final.def --liberty $(foreach corner,$(HANDOFF_CORNERS),$(1)/ullapool_sst_$(corner).lib) \
  --flat $(addprefix $(HANDOFF_CHECK)/flat_,$(addsuffix .tsv,$(HANDOFF_RUNS))) \
  --model $(addprefix $(2)/model_,$(addsuffix .tsv,$(HANDOFF_RUNS))) \
  --copy $(HANDOFF_DIR)/ullapool_sst.v $(HANDOFF_TOP)/final.v --copy $(HANDOFF_DIR)/sst_lane.v $(HANDOFF_LANE)/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),--copy $(HANDOFF_DIR)/ullapool_sst_$(corner).spef $(HANDOFF_TOP)/$(call handoff_spef,$(corner)) \
    --copy $(HANDOFF_DIR)/sst_lane_$(corner).spef $(HANDOFF_LANE)/$(call handoff_spef,$(corner))) \
  --tolerance-ps $(HANDOFF_TOLERANCE_PS) > $(3); \
status=$$?; cat $(3); [ $$status -eq 0 ] && grep -q '^check-handoff: PASS' $(3)
endef

HANDOFF_FLAT = $(addprefix $(HANDOFF_CHECK)/flat_,$(addsuffix .tsv,$(HANDOFF_RUNS)))

check-handoff: $(HANDOFF_FLAT) $(addprefix $(HANDOFF_CHECK)/model_,$(addsuffix .tsv,$(HANDOFF_RUNS)))
	@$(call handoff_verdict,$(HANDOFF_DIR),$(HANDOFF_CHECK),$(HANDOFF_CHECK)/verdict.txt)

# Damaged views
# The abstract has one pin moved by a track, a wider outline and a TopMetal2 obstruction, the GDS a
# TopMetal2 box, and the slow timing view is the fast one. Each must show as a fault of its own kind.
HANDOFF_BAD = $(HANDOFF_CHECK)/bad

$(HANDOFF_BAD)/ullapool_sst.lef: $(HANDOFF_DIR)/ullapool_sst.lef tests/cases/handoff_bad.awk
	@mkdir -p $(@D)
	@awk -f tests/cases/handoff_bad.awk $< > $@

$(HANDOFF_BAD)/ullapool_sst.gds: $(HANDOFF_DIR)/ullapool_sst.gds tests/cases/handoff_bad_gds.py
	@mkdir -p $(@D)
	@$(HANDOFF_PYTHON) tests/cases/handoff_bad_gds.py $< $@

$(HANDOFF_BAD)/ullapool_sst_slow.lib: $(HANDOFF_DIR)/ullapool_sst_fast.lib
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_BAD)/ullapool_sst_typ.lib $(HANDOFF_BAD)/ullapool_sst_fast.lib: $(HANDOFF_BAD)/%: $(HANDOFF_DIR)/%
	@mkdir -p $(@D)
	@cp $< $@

HANDOFF_BAD_VIEWS = $(addprefix $(HANDOFF_BAD)/,ullapool_sst.lef ullapool_sst.gds \
  $(foreach corner,$(HANDOFF_CORNERS),ullapool_sst_$(corner).lib))

$(HANDOFF_BAD)/model_%.tsv: $(HANDOFF_BAD_VIEWS) $(HANDOFF_TIMER_INPUTS)
	@echo "check-handoff-bad: damaged timing view, $(subst _, mode at the ,$*) corner"
	@$(call handoff_timer,model,$*,$(HANDOFF_BAD)/ullapool_sst_$(word 2,$(subst _, ,$*)).lib,$@)

check-handoff-bad: $(HANDOFF_FLAT) $(addprefix $(HANDOFF_BAD)/model_,$(addsuffix .tsv,$(HANDOFF_RUNS)))
	@$(call handoff_verdict,$(HANDOFF_BAD),$(HANDOFF_BAD),$(HANDOFF_BAD)/verdict.txt) || true
	@verdict=$(HANDOFF_BAD)/verdict.txt; \
	if grep -q '^check-handoff: FAIL, .*outline faults' $$verdict && grep -q '^check-handoff: FAIL, .*pin box faults' $$verdict \
	  && grep -q '^check-handoff: fault: TopMetal2: the abstract' $$verdict && grep -q '^check-handoff: fault: TopMetal2: the GDS' $$verdict \
	  && grep -q '^check-handoff: FAIL, .*timing faults' $$verdict && ! grep -q 'cannot read\|missing input' $$verdict; then \
	  echo "check-handoff-bad: the damaged views fail on outline, pin box, TopMetal2 and timing, as they must"; \
	else \
	  echo "check-handoff-bad: the damaged views did not fail on each of their faults"; exit 1; \
	fi
