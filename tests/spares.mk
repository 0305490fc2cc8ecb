# Spare cell checks of both levels

SPARES_BUILD ?= build/spares_check
SPARES_LANE_DB ?= build/sst_lane/final.odb
SPARES_TOP_DB ?= build/ullapool_sst/final.odb
# A metal-only change lists the spares that it uses here. Release 1.3 uses none.
SPARES_TOP_USED ?=
SPARES_TIMEOUT ?= 300
SPARES_BAD = $(SPARES_BUILD)/bad

.PHONY: check-spares check-spares-bad

# Run a layout script
# $(call spares_run,SCRIPT,LOG,SETTINGS) keeps the whole output in LOG, shows the script's own lines and
# leaves the exit status in status.
define spares_run
timeout $(SPARES_TIMEOUT) env $(3) $(TOP_LAYOUT) $(1) > $(2) 2>&1; status=$$?; \
grep -E '^(spares|damage):|^Error|^\[ERROR' $(2) | sed 's/^/  /'; \
if [ $$status -eq 124 ]; then echo "  spares: FAIL, no result within $(SPARES_TIMEOUT) s"; fi
endef

# The layout tool comes from the make include of the top's flow.
define spares_need_tool
if [ -z "$(TOP_LAYOUT)" ]; then echo "$(1): FAIL, TOP_LAYOUT is not set, include tools/flow_top.mk first"; exit 1; fi
endef

# Both levels as built
# $(call spares_clean,LEVEL,DATABASE,USED) checks one database, which must pass.
define spares_clean
echo "check-spares: $(1) from $(2)"; \
$(call spares_run,tests/check_spares.tcl,$(SPARES_BUILD)/$(1).log,SPARES_ODB=$(2) SPARES_LEVEL=$(1) SPARES_USED=$(3)); \
if [ $$status -ne 0 ] || ! grep -q '^spares: PASS' $(SPARES_BUILD)/$(1).log; then failed="$$failed $(1)"; fi
endef

check-spares:
	@$(call spares_need_tool,check-spares)
	@mkdir -p $(SPARES_BUILD); failed=""; \
	$(call spares_clean,lane,$(SPARES_LANE_DB),); \
	$(call spares_clean,top,$(SPARES_TOP_DB),$(SPARES_TOP_USED)); \
	if [ -n "$$failed" ]; then echo "check-spares: FAIL in$$failed, see $(SPARES_BUILD)"; exit 1; fi; \
	echo "check-spares: PASS, the spare clusters of both levels are whole"

# Damaged copies
# Each case damages a fresh copy of the level's database with tests/damage_spares.tcl, in the cluster
# spare_band1 of the lane or spare_packetizer_1 of the top, and writes the copy's used list beside it. The check
# must then fail with its own list of faults, and each fault named below, separated by semicolons, must be
# among them. The case used takes four spares into the logic and lists them, and must pass.
SPARES_LANE_CASES = unlocked moved input_on_logic output_load master_swap tie_removed
SPARES_TOP_CASES = $(SPARES_LANE_CASES) used_tied used_unknown used_unlisted used_floating used

spares_expect_lane_unlocked = spare_band1_nand2_0 is PLACED
spares_expect_lane_moved = spare_band1_flop_1 is PLACED
spares_expect_lane_input_on_logic = spare_band1_xor2_0/A is off its tie
spares_expect_lane_output_load = spare_band1_inv_0/Y drives spare_band1_inv_0_out
spares_expect_lane_master_swap = spare_band1_nor2_0 is a sg13g2_nor2_2
spares_expect_lane_tie_removed = spare_band1_tielo_2_net is driven by

spares_expect_top_unlocked = spare_packetizer_1_nand2_0 is PLACED
spares_expect_top_moved = spare_packetizer_1_flop_1 is PLACED
spares_expect_top_input_on_logic = spare_packetizer_1_xor2_0/A is not on a tie net of its cluster
spares_expect_top_output_load = spare_packetizer_1_inv_0/Y drives spare_packetizer_1_inv_0_out, \
  but the cell is not listed as used
spares_expect_top_master_swap = spare_packetizer_1_nor2_0 is a sg13g2_nor2_2, not a sg13g2_nor2_1
spares_expect_top_tie_removed = tie net spare_packetizer_1_tielo_2_net has drivers {} and 8 loads
spares_expect_top_used_tied = used spare spare_packetizer_1_nand2_0 has every input on a tie net;used spare \
  spare_packetizer_1_nand2_0 drives no load
spares_expect_top_used_unknown = used spare spare_packetizer_99_nand2_0 is no member of a cluster
spares_expect_top_used_unlisted = spare_packetizer_1_nor2_1/B is not on a tie net of its cluster;spare_packetizer_1_nor2_1/Y drives \
  spare_packetizer_1_nor2_1_out, but the cell is not listed as used
spares_expect_top_used_floating = used spare spare_packetizer_1_nand2_1/B is on spare_packetizer_1_floating, which has no driver
spares_expect_top_used = PASS

# $(call spares_case,LEVEL,CASE,DATABASE) damages a copy, checks it and judges the result. A copy that
# behaves is deleted, and its logs stay.
define spares_case
echo "check-spares-bad: $(1) $(2)"; \
copy=$(SPARES_BAD)/$(1)_$(2); rm -f $$copy.*; \
$(call spares_run,tests/damage_spares.tcl,$$copy.damage.log,DAMAGE_ODB=$(3) DAMAGE_LEVEL=$(1) DAMAGE_CASE=$(2) \
  DAMAGE_OUT=$$copy.odb DAMAGE_USED=$$copy.used DAMAGE_BASE_USED=$(if $(filter top,$(1)),$(SPARES_TOP_USED),)); \
if [ $$status -ne 0 ]; then \
  echo "check-spares-bad: $(1) $(2) could not be damaged"; failed="$$failed $(1)_$(2)"; \
else \
  $(call spares_run,tests/check_spares.tcl,$$copy.log,SPARES_ODB=$$copy.odb SPARES_LEVEL=$(1) \
    SPARES_USED=$$copy.used); \
  missed=""; \
  if [ "$(spares_expect_$(1)_$(2))" = PASS ]; then \
    [ $$status -eq 0 ] && grep -q '^spares: PASS' $$copy.log || missed=" a pass"; \
  elif [ $$status -ne 1 ] || ! grep -q '^spares: FAIL [0-9]* faults$$' $$copy.log; then \
    missed=" a list of faults"; \
  else \
    echo '$(spares_expect_$(1)_$(2))' | tr ';' '\n' > $$copy.expected; \
    while IFS= read -r fault; do \
      grep -qF "spares: fault: $$fault" $$copy.log || missed="$$missed '$$fault'"; \
    done < $$copy.expected; \
  fi; \
  if [ -n "$$missed" ]; then \
    echo "check-spares-bad: $(1) $(2) ended with status $$status without$$missed, see $$copy.log"; \
    failed="$$failed $(1)_$(2)"; \
  else \
    rm -f $$copy.odb; \
  fi; \
fi
endef

check-spares-bad:
	@$(call spares_need_tool,check-spares-bad)
	@mkdir -p $(SPARES_BAD); failed=""; \
	$(foreach case,$(SPARES_LANE_CASES),$(call spares_case,lane,$(case),$(SPARES_LANE_DB));) \
	$(foreach case,$(SPARES_TOP_CASES),$(call spares_case,top,$(case),$(SPARES_TOP_DB));) \
	if [ -n "$$failed" ]; then echo "check-spares-bad: FAIL in$$failed"; exit 1; fi; \
	echo "check-spares-bad: every damaged copy fails with its own faults and the used spares pass, as they must"
