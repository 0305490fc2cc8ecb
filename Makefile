# Ullapool-SST build

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: handoff

include tools/flow.mk
include tools/flow_top.mk
include tools/equiv_top.mk
include tools/sim.mk
include tests/floorplan.mk
include tests/own_checks.mk
include tests/spares.mk
include tests/bank_duty.mk
include tools/handoff.mk
include tests/handoff.mk
include tools/release.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
LEVELS = sst_lane ullapool_sst

# Sign-off
# Release 1.6: both levels from the sources to GDS at core_clk 9.091 ns. Each level is judged by its main
# configuration at 9.091 ns and by its 100 MHz configuration at 10.0 ns, the lane first, because the top's
# checks of the lane inside it need a lane run that passed. Then come the top's final netlist proved equal
# to its RTL, the own checks, the spare checks and the hand-off views. A failing step does not stop the
# ones after it, and the target fails at the end. The release bars are judged by signoff run --release on
# the same layouts.
.PHONY: signoff signoff-100mhz signoff-eco

signoff:
	@status=0; \
	echo "signoff: lane layout"; $(MAKE) lane || status=1; \
	echo "signoff: lane sign-off at 9.091 ns"; $(SIGNOFF) run signoff/sst_lane.toml -j $(SIGNOFF_JOBS) || status=1; \
	echo "signoff: lane sign-off at 10.0 ns"; $(SIGNOFF) run signoff/sst_lane.100mhz.toml -j $(SIGNOFF_JOBS) || status=1; \
	echo "signoff: top layout"; $(MAKE) top || status=1; \
	echo "signoff: top sign-off at 9.091 ns"; $(SIGNOFF) run signoff/ullapool_sst.toml -j $(SIGNOFF_JOBS) || status=1; \
	echo "signoff: top sign-off at 10.0 ns"; $(SIGNOFF) run signoff/ullapool_sst.100mhz.toml -j $(SIGNOFF_JOBS) || status=1; \
	echo "signoff: equivalence of the top"; $(MAKE) equivalence-top EQ_TOP_NETLIST=$(TOP_BUILD)/final.v || status=1; \
	$(MAKE) equivalence-top-bad EQ_TOP_NETLIST=$(TOP_BUILD)/final.v || status=1; \
	echo "signoff: own checks"; $(MAKE) own-checks || status=1; \
	echo "signoff: spare checks"; $(MAKE) check-spares-bad || status=1; \
	echo "signoff: hand-off views"; $(MAKE) handoff || status=1; \
	echo "signoff: hand-off check"; $(MAKE) check-handoff || status=1; $(MAKE) check-handoff-bad || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: every step passed"; else echo "signoff: some step failed"; fi; \
	exit $$status

# The 100 MHz configurations alone, on layouts already built
signoff-100mhz:
	@status=0; \
	for level in $(LEVELS); do \
	  echo "signoff: $$level at 10.0 ns"; $(SIGNOFF) run signoff/$$level.100mhz.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; exit $$status

# ECO revision
# Release 1.5's metal-only patch of release 1.4's top, judged by its ECO configuration, for the next
# metal-only revision.
ECO_BUILD = build/ullapool_sst_eco
signoff-eco:
	$(MAKE) TOP_FLOW=eco top
	$(SIGNOFF) run signoff/ullapool_sst.eco.toml -j $(SIGNOFF_JOBS) -D top_build=$(ECO_BUILD) \
	  -D lane_views=$(ECO_BUILD)/lane_abstract --out build/signoff/ullapool_sst-eco

# Continuous integration
# Sources, bench, coverage and mutants at both levels and both periods, the bench runs with the bound gate and memory checker,
# the lane's flow through placement with its gate and equivalence check, the early sign-off of each level,
# and the floorplan check.
.PHONY: ci ci-signoff ci-early ci-top-synth

ci: ci-signoff sim-verilator ci-lane-flow ci-early check-lane-floorplan check-lane-floorplan-bad gate-lane-bad equivalence-lane-bad
	@echo "ci: every step passed"

ci-signoff:
	@for level in $(LEVELS); do \
	  echo "ci: sign-off of sources, bench, coverage and mutants for $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-$$level || exit 1; \
	  echo "ci: the same at 10.0 ns for $$level"; \
	  $(SIGNOFF) run signoff/$$level.100mhz.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-$$level-100mhz || exit 1; \
	done

ci-top-synth: ci-lane-flow
	$(MAKE) LANE_BUILD=build/sst_lane/ci TOP_BUILD=build/ullapool_sst/ci lane_abstract top_synth

ci-early: ci-lane-flow ci-top-synth
	@echo "ci: early sign-off of the placed lane"
	$(SIGNOFF) run signoff/sst_lane.toml --early build/sst_lane/ci/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/ci-sst_lane.early
	@echo "ci: early sign-off of the synthesized top"
	$(SIGNOFF) run signoff/ullapool_sst.toml --early build/ullapool_sst/ci/synth/synth.v -j $(SIGNOFF_JOBS) -D lane_views=build/ullapool_sst/ci/lane_abstract --out build/signoff/ci-ullapool_sst.early
