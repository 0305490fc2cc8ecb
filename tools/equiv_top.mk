# Equivalence of the top's netlist with its RTL

# The including Makefile or the command line sets EQ_TOP_NETLIST and may set the others.
EQ_TOP_NETLIST ?=
EQ_TOP_SOURCES ?= $(shell sed -e '/^\#/d' -e '/^$$/d' rtl/ullapool_sst.f 2>/dev/null)
EQ_TOP_LANE_LIB ?= build/ullapool_sst/lane_abstract/sst_lane_slow.lib
EQ_TOP_STAGES ?=
EQ_TOP_SDC ?= sdc/ullapool_sst.func.sdc
EQ_TOP_WORK ?= build/equiv_top
EQ_TOP_THREADS ?= 4
EQ_TOP_BUDGET ?= 300
EQ_TOP_PYTHON ?= python3

EQ_TOP_SYNTH = gatesyn
EQ_TOP_CHECK = eqcheck
EQ_TOP_DESIGN = ullapool_sst
EQ_TOP_STDCELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_TOP_SPARE_FLOPS = spare_*_flop_*

.PHONY: equivalence-top equivalence-top-inputs equivalence-top-bad equivalence-top-force

# Two proofs
# The paired proof holds each register of the netlist against the register of the same name in a
# word-level reading of the RTL, which synthesis writes with its flip-flops named as in the netlist. It
# names the cell behind a difference, but only while every flip-flop has its namesake, since a name that
# differs turns a difference into no answer. The names follow the constraints as well as the RTL, so this
# run reads the top's functional SDC as the top's synthesis does. The free proof holds the netlist against
# the plain reference of the RTL with registers matched by behaviour, and so does not rest on the register
# record of that synthesis run. The paired proof runs first, and the free one only after it passes.
define EQ_TOP_WORDS_SCRIPT
read_liberty $(EQ_TOP_STDCELL_LIB)
read_liberty $(EQ_TOP_LANE_LIB)
set_thread_count $(EQ_TOP_THREADS)
read_rtl -top $(EQ_TOP_DESIGN) $(EQ_TOP_SOURCES)
set_keep_hierarchy -all
set_register_policy keep -like $(EQ_TOP_WORK)/paired/in/net.v
set_keep_registers
set_design_rules -same_polarity
remove_ports scan_out
read_sdc -read_dir /opt/signoff $(EQ_TOP_SDC)
synthesize -words $(EQ_TOP_WORK)/words/words.v
write_register_record $(EQ_TOP_WORK)/words/registers.tsv
endef

# Job files
# The checker refuses a path through a link, so the libraries are named by their real paths.
define EQ_TOP_JOB_COMMON
verilog_design1_top: '$(EQ_TOP_DESIGN)'
verilog_design2_top: '$(EQ_TOP_DESIGN)'
liberty_files: ['$(realpath $(EQ_TOP_STDCELL_LIB))', '$(realpath $(EQ_TOP_LANE_LIB))']
golden_x: free
clock: ['core_clk', 'net_clk', 'scan_clk']
constants: {scan_en: 0}
control_rule: off
budget_wall_s: $(EQ_TOP_BUDGET)
threads: $(EQ_TOP_THREADS)
report_json: 'eqcheck_report.json'
log_file: 'eqcheck.log'
endef

define EQ_TOP_PAIRED_JOB
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
registers: paired
coarse_cells: words
$(EQ_TOP_JOB_COMMON)
endef

define EQ_TOP_FREE_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
mode: replace
coarse_cells: true
$(if $(EQ_TOP_STAGES),hints: ['in/stages'])
$(EQ_TOP_JOB_COMMON)
endef

# Content stamp of the inputs
# The inputs are made again when a file or a setting behind them changes, not on every call, so that the
# damaged run leaves the results of the last proof in place.
EQ_TOP_STAMP = $(EQ_TOP_WORK)/inputs.sha256
EQ_TOP_DONE = $(EQ_TOP_WORK)/inputs.done

$(EQ_TOP_STAMP): equivalence-top-force
	@mkdir -p $(EQ_TOP_WORK)
	@{ echo "$(EQ_TOP_NETLIST) $(EQ_TOP_LANE_LIB) $(EQ_TOP_SDC) $(EQ_TOP_STAGES) $(EQ_TOP_BUDGET) $(EQ_TOP_THREADS)"; \
	  sha256sum $(EQ_TOP_NETLIST) $(EQ_TOP_SOURCES) $(EQ_TOP_LANE_LIB) $(EQ_TOP_SDC) tools/equiv_top.mk \
	    scripts/netlist_for_equivalence.py scripts/netlist.py $(if $(EQ_TOP_STAGES),$(EQ_TOP_STAGES)/ladder.txt) 2>&1; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

equivalence-top-force:

# Inputs of both proofs
# The scan outputs come off both references and the netlist copy. Spare flops whose outputs reach only scan
# inputs become wires in the copy, because nothing in the RTL pairs with them.
equivalence-top-inputs: $(EQ_TOP_DONE)

$(EQ_TOP_DONE): $(EQ_TOP_STAMP)
	@rm -f $@
	@test -n "$(EQ_TOP_NETLIST)" || { echo "equivalence-top: FAIL, set EQ_TOP_NETLIST to the netlist to check"; exit 1; }
	@for file in $(EQ_TOP_NETLIST) $(EQ_TOP_LANE_LIB) $(EQ_TOP_STDCELL_LIB) $(EQ_TOP_SDC) $(EQ_TOP_SOURCES); do \
	  test -s $$file || { echo "equivalence-top: FAIL, no file $$file"; exit 1; }; done
	@test -z "$(EQ_TOP_STAGES)" || test -s $(EQ_TOP_STAGES)/ladder.txt || \
	  { echo "equivalence-top: FAIL, no synthesis stages in $(EQ_TOP_STAGES)"; exit 1; }
	$(shell mkdir -p $(EQ_TOP_WORK))
	$(file >$(EQ_TOP_WORK)/words.tcl,$(EQ_TOP_WORDS_SCRIPT))
	$(file >$(EQ_TOP_WORK)/paired.yaml,$(EQ_TOP_PAIRED_JOB))
	$(file >$(EQ_TOP_WORK)/free.yaml,$(EQ_TOP_FREE_JOB))
	rm -rf $(EQ_TOP_WORK)/words $(EQ_TOP_WORK)/paired $(EQ_TOP_WORK)/free $(EQ_TOP_WORK)/bad
	mkdir -p $(EQ_TOP_WORK)/words $(EQ_TOP_WORK)/paired/in $(EQ_TOP_WORK)/free/in
	@echo "equivalence-top: netlist $(EQ_TOP_NETLIST), work folder $(EQ_TOP_WORK)"

# Copy the netlist
	$(EQ_TOP_PYTHON) scripts/netlist_for_equivalence.py --netlist $(EQ_TOP_NETLIST) --top $(EQ_TOP_DESIGN) \
	  --liberty $(EQ_TOP_STDCELL_LIB) --liberty $(EQ_TOP_LANE_LIB) --remove-output scan_out \
	  --bypass-spare-flops '$(EQ_TOP_SPARE_FLOPS)' --out $(EQ_TOP_WORK)/paired/in/net.v
	cp $(EQ_TOP_WORK)/paired/in/net.v $(EQ_TOP_WORK)/free/in/net.v

# Write the word-level reference
	$(EQ_TOP_SYNTH) $(EQ_TOP_WORK)/words.tcl > $(EQ_TOP_WORK)/words/words.log 2>&1 || \
	  { grep -E '^(ERROR|Error)' $(EQ_TOP_WORK)/words/words.log; exit 1; }
	@grep -E '^Warning: \[SEQ-014\]' $(EQ_TOP_WORK)/words/words.log | grep -v 'another kind of cell' | cut -c1-200 || true
	@echo "equivalence-top: registers of the word-level reference by fate:" \
	  $$(awk -F '\t' '!/^#/ { print $$2 ($$2 == "kept" ? "" : " (" $$6 ")") }' $(EQ_TOP_WORK)/words/registers.tsv | sort | uniq -c)
	cp $(EQ_TOP_WORK)/words/words.v $(EQ_TOP_WORK)/paired/in/ref.v
	@for side in ref net; do grep -oE '^ *sg13g2_s?df[a-z0-9_]* [^ ]+' $(EQ_TOP_WORK)/paired/in/$$side.v | \
	  awk '{ print $$2 }' | sort > $(EQ_TOP_WORK)/words/flops_$$side.txt; done
	@echo "equivalence-top: $$(comm -12 $(EQ_TOP_WORK)/words/flops_ref.txt $(EQ_TOP_WORK)/words/flops_net.txt | wc -l)" \
	  "of $$(wc -l < $(EQ_TOP_WORK)/words/flops_net.txt) flip-flops of the netlist have a namesake in the word-level reference"

# Write the plain reference
	$(EQ_TOP_SYNTH) ref --top $(EQ_TOP_DESIGN) --lib $(EQ_TOP_STDCELL_LIB) --lib $(EQ_TOP_LANE_LIB) \
	  --remove-port scan_out --threads $(EQ_TOP_THREADS) --findings $(EQ_TOP_WORK)/free/in/ref.findings -o $(EQ_TOP_WORK)/free/in/ref.v \
	  $(EQ_TOP_SOURCES) > $(EQ_TOP_WORK)/free/ref.log 2>&1 || { grep -E '^(ERROR|Error)' $(EQ_TOP_WORK)/free/ref.log; exit 1; }
	$(if $(EQ_TOP_STAGES),cp -r $(EQ_TOP_STAGES) $(EQ_TOP_WORK)/free/in/stages)
	cp $(EQ_TOP_WORK)/paired.yaml $(EQ_TOP_WORK)/paired/job.yaml
	cp $(EQ_TOP_WORK)/free.yaml $(EQ_TOP_WORK)/free/job.yaml
	touch $@

# Run both proofs in a folder
# The checker refuses inputs in its own folder and paths through links, so each proof runs in the real
# path of its folder with the inputs one level down. Only exit 0 passes, and a proof that ends otherwise
# stops the run with its exit code. Arguments: folder, name for the messages.
define eq_top_prove
( root=$$(realpath $(1)) && for proof in paired free; do \
  cd $$root/$$proof || exit 5; start=$$(date +%s); \
  $(EQ_TOP_CHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  echo "$(2): $$proof proof ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
  grep -E 'Found difference|diagnosis: suspect|Verdict' eqcheck.out | sed -e 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' -e 's/^/  /'; \
  grep -q 'Verdict' eqcheck.out || tail -n 3 eqcheck.out; \
  [ $$status -eq 0 ] || exit $$status; \
done )
endef

# Proof on the netlist
equivalence-top: $(EQ_TOP_DONE)
	@$(call eq_top_prove,$(EQ_TOP_WORK),equivalence-top) || \
	  { status=$$?; echo "equivalence-top: FAIL, $(EQ_TOP_NETLIST) is not proved equal to the RTL (exit $$status)"; exit $$status; }
	@echo "equivalence-top: PASS, $(EQ_TOP_NETLIST) is proved equal to the RTL by both proofs"

# Proof on a damaged netlist
# The first XOR2 of u_packetizer in the copy becomes an XNOR2, and the run must end with exit 1.
equivalence-top-bad: $(EQ_TOP_DONE)
	rm -rf $(EQ_TOP_WORK)/bad
	for proof in paired free; do \
	  mkdir -p $(EQ_TOP_WORK)/bad/$$proof && cp -r $(EQ_TOP_WORK)/$$proof/in $(EQ_TOP_WORK)/$$proof/job.yaml $(EQ_TOP_WORK)/bad/$$proof/ && \
	  awk '!done && /^ *sg13g2_xor2_1 \\u_packetizer\./ { sub(/sg13g2_xor2_1/, "sg13g2_xnor2_1"); open = 1 } \
	    open && /\.X\(/ { sub(/\.X\(/, ".Y("); open = 0; done = 1 } { print }' \
	    $(EQ_TOP_WORK)/$$proof/in/net.v > $(EQ_TOP_WORK)/bad/$$proof/in/net.v || exit 1; \
	done
	@damaged=$$(diff $(EQ_TOP_WORK)/paired/in/net.v $(EQ_TOP_WORK)/bad/paired/in/net.v | grep -m 1 '^> '); \
	  test -n "$$damaged" || { echo "equivalence-top-bad: FAIL, no XOR2 of u_packetizer to damage"; exit 1; }; \
	  echo "equivalence-top-bad: damaged copy holds$${damaged#>}"
	@$(call eq_top_prove,$(EQ_TOP_WORK)/bad,equivalence-top-bad); status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equivalence-top-bad: the damaged netlist is found unequal, as it must"; \
	  else echo "equivalence-top-bad: FAIL, the checker ended with $$status on a damaged netlist"; exit 1; fi
