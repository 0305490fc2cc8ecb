# Hand-off views against the layout

include tools/checks.mk

HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK ?= build/own_checks/handoff
HANDOFF_TOP ?= build/ullapool_sst
HANDOFF_LANE ?= build/sst_lane
HANDOFF_LANE_VIEW_DIR ?= $(HANDOFF_TOP)/lane_abstract
HANDOFF_PYTHON ?= python3
HANDOFF_TIMEOUT ?= 1800
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

# Tolerance of the timing views and the numbered constraints
# The views are written by the same timer from the same netlists and parasitics, so what is left is the
# table lookup. The largest gap seen was 6.4 ps, on an output with a 1.6 ns slew, and a view of the wrong
# RC corner misses by 40 ps and more. The numbered constraints are rounded to 0.1 ps and missed by 0.4 ps
# at most, and budgets at the mean arrival miss by 120 ps.
HANDOFF_TOLERANCE_PS ?= 10

.PHONY: check-handoff check-handoff-bad

handoff_spef = $(if $(filter typ,$(1)),final.spef,final_$(1).spef)
HANDOFF_RUNS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(mode)_$(corner)))
HANDOFF_LAYOUT_VIEWS = $(HANDOFF_TOP)/final.def $(HANDOFF_TOP)/final.v $(HANDOFF_LANE)/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(call handoff_spef,$(corner)) $(HANDOFF_LANE)/$(call handoff_spef,$(corner)))
HANDOFF_VIEWS = $(HANDOFF_DIR)/ullapool_sst.lef $(HANDOFF_DIR)/ullapool_sst.gds $(HANDOFF_DIR)/ullapool_sst.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ullapool_sst_$(corner).lib)

# Run the timer with a time limit
# $(call handoff_timer,VIEW,RUN,LIB,OUT,SDC[,LANE_LIB]) writes the port figures and slacks of the block flat, of
# the top with the lanes by LANE_LIB, or of a timing view. RUN is MODE_CORNER, and SDC and LANE_LIB can name
# $$mode and $$corner.
define handoff_timer
mode=$(word 1,$(subst _, ,$(2))); corner=$(word 2,$(subst _, ,$(2))); \
spef=$$(case $$corner in typ) echo final.spef;; *) echo final_$$corner.spef;; esac); \
timeout $(HANDOFF_TIMEOUT) env CHECK_VIEW=$(1) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
  CHECK_TOP_NETLIST=$(HANDOFF_TOP)/final.v CHECK_TOP_SPEF=$(HANDOFF_TOP)/$$spef \
  CHECK_LANE_NETLIST=$(HANDOFF_LANE)/final.v CHECK_LANE_SPEF=$(HANDOFF_LANE)/$$spef CHECK_LANE_LIB=$(6) \
  CHECK_SDC=$(5) CHECK_BLOCK_LIB=$(3) CHECK_WRAPPER=$(HANDOFF_CHECK)/wrapper.v \
  CHECK_FIGURES=$(4).part $(call check_timer,scripts/handoff_timing.tcl) > $(4:.tsv=.log) 2>&1; \
status=$$?; grep -E '^check-handoff: (FAIL|.* port slacks$$)' $(4:.tsv=.log); \
if [ $$status -eq 124 ]; then echo "check-handoff: FAIL, no result within $(HANDOFF_TIMEOUT) s, see $(4:.tsv=.log)"; \
elif [ $$status -ne 0 ]; then echo "check-handoff: FAIL, the timer ended with status $$status, see $(4:.tsv=.log)"; fi; \
[ $$status -eq 0 ] && mv $(4).part $(4)
endef

# Constraints and wrapper
# The views are written without the driving cells, so the block is timed without them too when it is held to
# a view. The chip times a view with the numbered constraints.
$(HANDOFF_CHECK)/ullapool_sst.%.sdc: sdc/ullapool_sst.%.sdc
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell ' $< > $@

$(HANDOFF_CHECK)/views_sdc/ullapool_sst.%.sdc: $(HANDOFF_DIR)/ullapool_sst.%.sdc
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell ' $< > $@

$(HANDOFF_CHECK)/wrapper.v: $(HANDOFF_DIR)/ullapool_sst.v scripts/handoff_check.py
	@mkdir -p $(@D)
	@$(HANDOFF_PYTHON) scripts/handoff_check.py wrapper --netlist $< --out $@

HANDOFF_TIMER_INPUTS = scripts/handoff_timing.tcl scripts/timing_view.tcl $(HANDOFF_CHECK)/wrapper.v
HANDOFF_SIGNOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),sdc/ullapool_sst.$(mode).sdc)
handoff_numbered = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/ullapool_sst.$(mode).$(corner).sdc))

# Port figures of the views
$(HANDOFF_CHECK)/flat_%.tsv: $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_TIMER_INPUTS) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/ullapool_sst.$(mode).sdc)
	@echo "check-handoff: block flat, $(subst _, mode at the ,$*) corner"
	@$(call handoff_timer,flat,$*,,$@,$(HANDOFF_CHECK)/ullapool_sst.$$mode.sdc)

$(HANDOFF_CHECK)/model_%.tsv: $(HANDOFF_VIEWS) $(HANDOFF_TIMER_INPUTS) $(call handoff_numbered,$(HANDOFF_CHECK)/views_sdc)
	@echo "check-handoff: timing view, $(subst _, mode at the ,$*) corner"
	@$(call handoff_timer,model,$*,$(HANDOFF_DIR)/ullapool_sst_$(word 2,$(subst _, ,$*)).lib,$@,$(HANDOFF_CHECK)/views_sdc/ullapool_sst.$$mode.$$corner.sdc)

# Port slacks under both constraints
# The top is timed as the sign-off times it, with the lanes by their timing views and with the driving cells,
# once under the sign-off constraints and once under the numbered ones of the corner. Flat, the lanes'
# registers would count towards the mean arrival, and the sign-off's reference register could not be found.
HANDOFF_LANE_LIB = $(HANDOFF_LANE_VIEW_DIR)/sst_lane_$$corner.lib
HANDOFF_TOP_INPUTS = $(HANDOFF_LAYOUT_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEW_DIR)/sst_lane_$(corner).lib)

$(HANDOFF_CHECK)/signoff_%.tsv: $(HANDOFF_TOP_INPUTS) $(HANDOFF_TIMER_INPUTS) $(HANDOFF_SIGNOFF_SDCS)
	@echo "check-handoff: top, sign-off constraints, $(subst _, mode at the ,$*) corner"
	@$(call handoff_timer,flat,$*,,$@,sdc/ullapool_sst.$$mode.sdc,$(HANDOFF_LANE_LIB))

$(HANDOFF_CHECK)/numbered_%.tsv: $(HANDOFF_TOP_INPUTS) $(HANDOFF_TIMER_INPUTS) $(call handoff_numbered,$(HANDOFF_DIR))
	@echo "check-handoff: top, numbered constraints, $(subst _, mode at the ,$*) corner"
	@$(call handoff_timer,flat,$*,,$@,$(HANDOFF_DIR)/ullapool_sst.$$mode.$$corner.sdc,$(HANDOFF_LANE_LIB))

# Compare the views with the layout
# $(call handoff_verdict,VIEWS,MODEL_FIGURES,NUMBERED_SDCS,NUMBERED_SLACKS,OUT) judges one set of views.
define handoff_verdict
$(HANDOFF_PYTHON) scripts/handoff_check.py views --lef $(1)/ullapool_sst.lef --gds $(1)/ullapool_sst.gds \
  --def $(HANDOFF_TOP)/final.def --liberty $(foreach corner,$(HANDOFF_CORNERS),$(1)/ullapool_sst_$(corner).lib) \
  --flat $(addprefix $(HANDOFF_CHECK)/flat_,$(addsuffix .tsv,$(HANDOFF_RUNS))) \
  --model $(addprefix $(2)/model_,$(addsuffix .tsv,$(HANDOFF_RUNS))) \
  --signoff $(addprefix $(HANDOFF_CHECK)/signoff_,$(addsuffix .tsv,$(HANDOFF_RUNS))) \
  --numbered $(addprefix $(4)/numbered_,$(addsuffix .tsv,$(HANDOFF_RUNS))) \
  --sdc $(call handoff_numbered,$(3)) --budgets $(HANDOFF_DIR)/ullapool_sst.budgets.tsv \
  --copy $(HANDOFF_DIR)/ullapool_sst.v $(HANDOFF_TOP)/final.v --copy $(HANDOFF_DIR)/sst_lane.v $(HANDOFF_LANE)/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),--copy $(HANDOFF_DIR)/ullapool_sst_$(corner).spef $(HANDOFF_TOP)/$(call handoff_spef,$(corner)) \
    --copy $(HANDOFF_DIR)/sst_lane_$(corner).spef $(HANDOFF_LANE)/$(call handoff_spef,$(corner))) \
  --tolerance-ps $(HANDOFF_TOLERANCE_PS) > $(5); \
status=$$?; cat $(5); [ $$status -eq 0 ] && grep -q '^check-handoff: PASS' $(5)
endef

HANDOFF_FLAT = $(addprefix $(HANDOFF_CHECK)/flat_,$(addsuffix .tsv,$(HANDOFF_RUNS)))
HANDOFF_SIGNOFF = $(addprefix $(HANDOFF_CHECK)/signoff_,$(addsuffix .tsv,$(HANDOFF_RUNS)))

check-handoff: $(HANDOFF_FLAT) $(HANDOFF_SIGNOFF) $(addprefix $(HANDOFF_CHECK)/model_,$(addsuffix .tsv,$(HANDOFF_RUNS))) \
  $(addprefix $(HANDOFF_CHECK)/numbered_,$(addsuffix .tsv,$(HANDOFF_RUNS))) $(HANDOFF_DIR)/ullapool_sst.budgets.tsv
	@$(call handoff_verdict,$(HANDOFF_DIR),$(HANDOFF_CHECK),$(HANDOFF_DIR),$(HANDOFF_CHECK),$(HANDOFF_CHECK)/verdict.txt)

# Damaged views
# The abstract has one pin moved by a track, a wider outline and a TopMetal2 obstruction, the GDS a
# TopMetal2 box, and the slow timing view is the fast one. In both modes the fast numbered constraints are the
# slow ones, and the typical ones put every budget at the mean arrival instead of the late or early one
# (tests/cases/handoff_bad_sdc.awk). Each must show as a fault of its own kind.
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

$(HANDOFF_BAD)/ullapool_sst.%.fast.sdc: $(HANDOFF_DIR)/ullapool_sst.%.slow.sdc
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_BAD)/ullapool_sst.%.typ.sdc: $(HANDOFF_DIR)/ullapool_sst.%.typ.sdc tests/cases/handoff_bad_sdc.awk
	@mkdir -p $(@D)
	@awk -f tests/cases/handoff_bad_sdc.awk $< > $@

HANDOFF_BAD_KEPT = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BAD)/ullapool_sst.$(mode).slow.sdc)
$(HANDOFF_BAD_KEPT): $(HANDOFF_BAD)/%: $(HANDOFF_DIR)/%
	@mkdir -p $(@D)
	@cp $< $@

HANDOFF_BAD_VIEWS = $(addprefix $(HANDOFF_BAD)/,ullapool_sst.lef ullapool_sst.gds \
  $(foreach corner,$(HANDOFF_CORNERS),ullapool_sst_$(corner).lib))

$(HANDOFF_BAD)/model_%.tsv: $(HANDOFF_BAD_VIEWS) $(HANDOFF_TIMER_INPUTS) $(call handoff_numbered,$(HANDOFF_CHECK)/views_sdc)
	@echo "check-handoff-bad: damaged timing view, $(subst _, mode at the ,$*) corner"
	@$(call handoff_timer,model,$*,$(HANDOFF_BAD)/ullapool_sst_$(word 2,$(subst _, ,$*)).lib,$@,$(HANDOFF_CHECK)/views_sdc/ullapool_sst.$$mode.$$corner.sdc)

$(HANDOFF_BAD)/numbered_%.tsv: $(HANDOFF_TOP_INPUTS) $(HANDOFF_TIMER_INPUTS) $(call handoff_numbered,$(HANDOFF_BAD))
	@echo "check-handoff-bad: top, damaged numbered constraints, $(subst _, mode at the ,$*) corner"
	@$(call handoff_timer,flat,$*,,$@,$(HANDOFF_BAD)/ullapool_sst.$$mode.$$corner.sdc,$(HANDOFF_LANE_LIB))

check-handoff-bad: $(HANDOFF_FLAT) $(HANDOFF_SIGNOFF) $(addprefix $(HANDOFF_BAD)/model_,$(addsuffix .tsv,$(HANDOFF_RUNS))) \
  $(addprefix $(HANDOFF_BAD)/numbered_,$(addsuffix .tsv,$(HANDOFF_RUNS))) $(HANDOFF_DIR)/ullapool_sst.budgets.tsv
	@$(call handoff_verdict,$(HANDOFF_BAD),$(HANDOFF_BAD),$(HANDOFF_BAD),$(HANDOFF_BAD),$(HANDOFF_BAD)/verdict.txt) || true
	@verdict=$(HANDOFF_BAD)/verdict.txt; \
	if grep -q '^check-handoff: FAIL, .*outline faults' $$verdict && grep -q '^check-handoff: FAIL, .*pin box faults' $$verdict \
	  && grep -q '^check-handoff: fault: TopMetal2: the abstract' $$verdict && grep -q '^check-handoff: fault: TopMetal2: the GDS' $$verdict \
	  && grep -q '^check-handoff: FAIL, .*timing faults' $$verdict \
	  && grep -q '^check-handoff: fault: budget: func fast: ' $$verdict && grep -q '^check-handoff: fault: budget: shift fast: ' $$verdict \
	  && grep -q '^check-handoff: fault: budget: func typ: ' $$verdict && grep -q '^check-handoff: fault: budget: shift typ: ' $$verdict \
	  && grep -q '^check-handoff: fault: constraints: .*ullapool_sst.func.fast.sdc' $$verdict \
	  && ! grep -q 'cannot read\|missing input' $$verdict; then \
	  echo "check-handoff-bad: the damaged views fail on outline, pin box, TopMetal2, timing, the fast budgets and the budgets at the mean, as they must"; \
	else \
	  echo "check-handoff-bad: the damaged views did not fail on each of their faults"; exit 1; \
	fi
