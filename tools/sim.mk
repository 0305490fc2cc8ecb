# Testbench runs in Verilator and Poppy

# The including Makefile may set SIM_BUILD, SIM_SEED and SIM_THREADS.
PDK_ROOT ?= /opt/pdk
SIM_BUILD ?= build/bench
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 10

# A run that outlives this many seconds of wall time fails
SIM_TIMEOUT ?= 300

BENCH_TOP = tb_ullapool_sst
BENCH_RUNS = workload idle config lanes bypass overrun stalls phases rx_traffic core_reset net_reset resets_random net_reset_tx

SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS = $(SRAM_VERILOG)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
             $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(CELL_VERILOG)/sg13g2_stdcell.v \
             $(CELL_VERILOG)/sg13g2_udp.v
BENCH_FILES = tb/sst_model_pkg.sv tb/tb_ullapool_sst.sv tb/sst_power_checks.sv
DESIGN_LISTS = rtl/sst_lane.f rtl/ullapool_sst.f
DESIGN_FILES = $(shell sed -e '/^\#/d' -e '/^$$/d' $(DESIGN_LISTS) 2>/dev/null | awk '!seen[$$0]++')
SIM_FILE_LIST = $(SIM_BUILD)/files.f

# Random start state for the run that asks for it
VERILATOR_ARGS_resets_random = +verilator+rand+reset+2
POPPY_ARGS_resets_random = --two-state=random:$(SIM_SEED) --two-state-module ullapool_sst

VERILATOR_DIR = $(SIM_BUILD)/verilator
VERILATOR_BIN = $(VERILATOR_DIR)/V$(BENCH_TOP)
POPPY_DIR = $(SIM_BUILD)/poppy

# A run passes when its last line, not counting the simulator's own "- " lines, is BENCH PASS
# and nothing reported an error. Arguments: log file, run name, status, milliseconds, failure list.
define judge_run
if [ $(3) -eq 0 ] && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] \
   && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' $(1); then \
  printf '  %-14s pass %7d ms\n' $(2) $(4); \
else \
  printf '  %-14s FAIL %7d ms  (%s)\n' $(2) $(4) $(1); echo $(2) >> $(5); \
fi
endef

.PHONY: sim-verilator sim-poppy sim-run sim-files

sim-files: $(SIM_FILE_LIST)

$(SIM_FILE_LIST): $(DESIGN_LISTS) tools/sim.mk
	mkdir -p $(SIM_BUILD)
	( echo '+define+FUNCTIONAL'; \
	  sed -e '/^#/d' -e '/^$$/d' $(DESIGN_LISTS) | awk '!seen[$$0]++'; \
	  for file in $(KIT_MODELS) $(BENCH_FILES); do echo $$file; done ) > $@

# Verilator
$(VERILATOR_BIN): $(SIM_FILE_LIST) $(DESIGN_FILES) $(BENCH_FILES)
	mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --top-module $(BENCH_TOP) -f $(SIM_FILE_LIST) -Mdir $(VERILATOR_DIR) -o V$(BENCH_TOP) \
	  -j $(SIM_THREADS) > $(VERILATOR_DIR)/build.log 2>&1 || { tail -n 30 $(VERILATOR_DIR)/build.log; exit 1; }
	@echo "verilator: bench built in $(VERILATOR_DIR)"

sim-verilator: $(VERILATOR_BIN)
	@rm -f $(VERILATOR_DIR)/failed; echo "verilator: $(words $(BENCH_RUNS)) runs"
	@total=$$(date +%s%N); \
	$(foreach run,$(BENCH_RUNS), \
	  start=$$(date +%s%N); \
	  timeout $(SIM_TIMEOUT) $(VERILATOR_BIN) +test=$(run) $(VERILATOR_ARGS_$(run)) +period_ns=$(SIM_PERIOD_NS) \
	    > $(VERILATOR_DIR)/$(run).log 2>&1; \
	  status=$$?; elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(call judge_run,$(VERILATOR_DIR)/$(run).log,$(run),$$status,$$elapsed,$(VERILATOR_DIR)/failed);) \
	echo "verilator: all runs took $$(( ($$(date +%s%N) - total) / 1000000 )) ms"
	@if [ -s $(VERILATOR_DIR)/failed ]; then echo "verilator: failed runs: $$(cat $(VERILATOR_DIR)/failed | tr '\n' ' ')"; exit 1; fi

# Poppy compiles and runs in one call, so each run pays for its own elaboration
sim-poppy: $(SIM_FILE_LIST) $(DESIGN_FILES) $(BENCH_FILES)
	@mkdir -p $(POPPY_DIR); rm -f $(POPPY_DIR)/failed; echo "poppy: $(words $(BENCH_RUNS)) runs"
	@total=$$(date +%s%N); \
	$(foreach run,$(BENCH_RUNS), \
	  start=$$(date +%s%N); \
	  timeout $(SIM_TIMEOUT) poppy sim -f $(SIM_FILE_LIST) --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    $(POPPY_ARGS_$(run)) +test=$(run) +period_ns=$(SIM_PERIOD_NS) > $(POPPY_DIR)/$(run).log 2>&1; \
	  status=$$?; elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(call judge_run,$(POPPY_DIR)/$(run).log,$(run),$$status,$$elapsed,$(POPPY_DIR)/failed);) \
	echo "poppy: all runs took $$(( ($$(date +%s%N) - total) / 1000000 )) ms"
	@if [ -s $(POPPY_DIR)/failed ]; then echo "poppy: failed runs: $$(cat $(POPPY_DIR)/failed | tr '\n' ' ')"; exit 1; fi

# One run: make sim-run RUN=config [SIMULATOR=poppy]
RUN ?= workload
SIMULATOR ?= verilator
sim-run: $(if $(filter poppy,$(SIMULATOR)),$(SIM_FILE_LIST),$(VERILATOR_BIN))
	@mkdir -p $(VERILATOR_DIR) $(POPPY_DIR)
	@start=$$(date +%s%N); \
	if [ "$(SIMULATOR)" = poppy ]; then \
	  log=$(POPPY_DIR)/$(RUN).log; \
	  { timeout $(SIM_TIMEOUT) poppy sim -f $(SIM_FILE_LIST) --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    $(POPPY_ARGS_$(RUN)) +test=$(RUN) +period_ns=$(SIM_PERIOD_NS); echo $$? > $$log.status; } 2>&1 | tee $$log; \
	else \
	  log=$(VERILATOR_DIR)/$(RUN).log; \
	  { timeout $(SIM_TIMEOUT) $(VERILATOR_BIN) +test=$(RUN) $(VERILATOR_ARGS_$(RUN)) +period_ns=$(SIM_PERIOD_NS); echo $$? > $$log.status; } 2>&1 | tee $$log; \
	fi; \
	status=$$(cat $$log.status); \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); rm -f $(SIM_BUILD)/run_failed; \
	$(call judge_run,$$log,$(RUN),$$status,$$elapsed,$(SIM_BUILD)/run_failed); \
	test ! -s $(SIM_BUILD)/run_failed
