# Register bank duty

# The counts are taken on release 1.3's RTL, copied from its commit, while the RTL of the tree is revised.
# Set BANK_DUTY_LISTS to other file lists (rtl/sst_lane.f rtl/ullapool_sst.f) to count another RTL.
BANK_DUTY_BUILD ?= build/bank_duty
BANK_DUTY_COMMIT ?= 61158e9
BANK_DUTY_RTL = $(BANK_DUTY_BUILD)/rtl
BANK_DUTY_LISTS ?= $(BANK_DUTY_RTL)/files.f
BANK_DUTY_MONITOR ?= tests/bank_duty.sv
BANK_DUTY_RUNS = workload idle
BANK_DUTY_BAD = $(BANK_DUTY_BUILD)/bad

.PHONY: bank-duty bank-duty-bad

# Copy the RTL of the commit
# A file is written only when it changed, so the bench is not built again for an unchanged RTL.
define bank_duty_copy
mkdir -p $(BANK_DUTY_RTL); rm -f $(BANK_DUTY_RTL)/lists.txt $(BANK_DUTY_RTL)/files.f.new; \
for list in rtl/sst_lane.f rtl/ullapool_sst.f; do \
  git show $(BANK_DUTY_COMMIT):$$list >> $(BANK_DUTY_RTL)/lists.txt \
    || { echo "bank-duty: FAIL, cannot read $$list of $(BANK_DUTY_COMMIT)"; exit 1; }; \
done; \
for source in $$(sed -e '/^#/d' -e '/^$$/d' $(BANK_DUTY_RTL)/lists.txt); do \
  copy=$(BANK_DUTY_RTL)/$$(basename $$source); \
  git show $(BANK_DUTY_COMMIT):$$source > $$copy.new \
    || { echo "bank-duty: FAIL, cannot read $$source of $(BANK_DUTY_COMMIT)"; exit 1; }; \
  if cmp -s $$copy.new $$copy; then rm $$copy.new; else mv $$copy.new $$copy; fi; \
  echo $$copy >> $(BANK_DUTY_RTL)/files.f.new; \
done; \
if cmp -s $(BANK_DUTY_RTL)/files.f.new $(BANK_DUTY_RTL)/files.f; then rm $(BANK_DUTY_RTL)/files.f.new; \
else mv $(BANK_DUTY_RTL)/files.f.new $(BANK_DUTY_RTL)/files.f; fi; \
echo "bank-duty: $$(wc -l < $(BANK_DUTY_RTL)/files.f) RTL files of $(BANK_DUTY_COMMIT) in $(BANK_DUTY_RTL)"
endef

# Read one table
# A table passes with both clocks counted, at least one bank listed and the counters' own PASS line.
define bank_duty_table
awk -v run=$(1) -v table=$(2) ' \
  /^Counted / { for (i = 2; i <= NF; i++) { if ($$i == "core_clk") core = $$(i - 1); if ($$i == "net_clk") net = $$(i - 1) } } \
  /^bank / { inside = 1; next } \
  inside && NF == 0 { inside = 0 } \
  inside { banks++ } \
  /^Qualifying:/ { qualifying = $$0; sub(/^Qualifying: /, "", qualifying); sub(/[.]$$/, "", qualifying) } \
  /^result: PASS$$/ { pass = 1 } \
  END { \
    fault = ""; \
    if (core + 0 == 0) fault = fault ", no core_clk cycle counted"; \
    if (net + 0 == 0) fault = fault ", no net_clk cycle counted"; \
    if (banks + 0 == 0) fault = fault ", no bank listed"; \
    if (!pass) fault = fault ", no PASS line from the counters"; \
    if (fault != "") { printf "bank-duty: FAIL, %s%s, see %s\n", run, fault, table; exit 1 } \
    printf "bank-duty: %s, %d core_clk and %d net_clk cycles, %d banks, qualifying %s, table in %s\n", \
      run, core, net, banks, qualifying, table }' $(2)
endef

bank-duty:
	@$(if $(filter $(BANK_DUTY_RTL)/files.f,$(BANK_DUTY_LISTS)),$(bank_duty_copy))
	@rm -f $(foreach run,$(BANK_DUTY_RUNS),$(BANK_DUTY_BUILD)/$(run).txt)
	@echo "bank-duty: bench with $(BANK_DUTY_MONITOR) in $(BANK_DUTY_BUILD), runs $(BANK_DUTY_RUNS)"
	@status=0; \
	$(MAKE) --no-print-directory SIM_BUILD=$(BANK_DUTY_BUILD) DESIGN_LISTS="$(BANK_DUTY_LISTS)" \
	  BENCH_FILES="$(BENCH_FILES) $(BANK_DUTY_MONITOR)" BENCH_RUNS="$(BANK_DUTY_RUNS)" \
	  $(foreach run,$(BANK_DUTY_RUNS),VERILATOR_ARGS_$(run)=+bank_duty_table=$(BANK_DUTY_BUILD)/$(run).txt) \
	  sim-verilator || status=1; \
	for run in $(BANK_DUTY_RUNS); do \
	  table=$(BANK_DUTY_BUILD)/$$run.txt; \
	  if [ ! -f $$table ]; then echo "bank-duty: FAIL, $$run wrote no table"; status=1; continue; fi; \
	  $(call bank_duty_table,$$run,$$table) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "bank-duty: FAIL"; exit 1; fi; \
	echo "bank-duty: PASS"

# Damaged counters
# Each case counts with a damaged copy of the counters in a build folder of its own. The target must then
# fail, and its output must name the fault. In unresolved one enable names a signal that the RTL lacks, and
# in no_cycles the core window never opens, so the table counts no core_clk cycle.
BANK_DUTY_CASES = unresolved no_cycles

bank_duty_damage_unresolved = s/dut\.u_lane2\.u_fifo\.first_step/dut.u_lane2.u_fifo.first_half_step/
bank_duty_damage_no_cycles = s/core_window = dut\.test_mode === 1'b0/core_window = dut.test_mode === 1'b1/
bank_duty_expect_unresolved = first_half_step
bank_duty_expect_no_cycles = workload, no core_clk cycle counted

# $(call bank_duty_case,CASE) runs one case and adds it to failed unless it fails as expected
define bank_duty_case
folder=$(BANK_DUTY_BAD)/$(1); mkdir -p $$folder; \
sed -e "$(bank_duty_damage_$(1))" $(BANK_DUTY_MONITOR) > $$folder/bank_duty.sv; \
echo "bank-duty-bad: $(1), log in $$folder.log"; \
if cmp -s $(BANK_DUTY_MONITOR) $$folder/bank_duty.sv; then \
  echo "bank-duty-bad: $(1) left the counters unchanged"; failed="$$failed $(1)"; \
elif $(MAKE) --no-print-directory bank-duty BANK_DUTY_BUILD=$$folder BANK_DUTY_MONITOR=$$folder/bank_duty.sv \
    > $$folder.log 2>&1; then \
  echo "bank-duty-bad: $(1) passed although damaged"; failed="$$failed $(1)"; \
elif ! grep -qF "$(bank_duty_expect_$(1))" $$folder.log; then \
  echo "bank-duty-bad: $(1) failed without naming '$(bank_duty_expect_$(1))'"; failed="$$failed $(1)"; \
else \
  grep -F -m 1 "$(bank_duty_expect_$(1))" $$folder.log | sed 's/^/  /'; \
fi;
endef

bank-duty-bad:
	@failed=""; \
	$(foreach case,$(BANK_DUTY_CASES),$(call bank_duty_case,$(case))) \
	if [ -n "$$failed" ]; then echo "bank-duty-bad: FAIL in$$failed"; exit 1; fi; \
	echo "bank-duty-bad: PASS, every damaged copy fails"
