# SURVIVOR 4
# The upper stream register's word gate without its reset term, proved
# against the committed RTL from reset at the output ports of the top. The
# tiles are built from release 1.1's patched RTL, so that their own control decides when
# tree_stream is read. The SRAMs are black boxes compared at their pins. A
# mutant whose word gate never opens outside reset must be found different,
# and so must one whose fabric slave is never selected, which a read of the
# ID register shows within a few cycles.
SURVIVOR_DIR := $(BUILD)/proofs
SURVIVOR_BOX_SOURCES := models/fakeram7_64x256.sv
SURVIVOR_TILE_RTL := $(filter-out $(addprefix $(ECO_SOURCE)/,$(TOP_RTL)),$(ECO_TILE_RTL))
SURVIVOR_BOX_FLAGS := --blackbox fakeram7_64x256 --threads $(TOOL_THREADS)
SURVIVOR_BUDGET_S ?= 2400
SURVIVOR_BUDGET_GB ?= 10

# The mutant's copies take the place of the top and join the committed RTL
SURVIVOR_RTL = $(filter-out rtl/jec_top.sv,$(TOP_RTL)) $(SURVIVOR_TILE_RTL) $(1)/jec_clock_gate_$(2).sv \
  $(1)/jec_stream_reg_$(2).sv $(1)/jec_top.sv

# $(1) top, $(2) netlist, $(3) sources, $(4) stages folder, $(5) log
SURVIVOR_SYNTHESIZE = $(GATESYN) --top $(1) $(foreach lib,$(SS_LIBS),--lib $(lib)) \
  $(SURVIVOR_BOX_FLAGS) --same-polarity --registers keep --stages $(4) -o $(2) $(3) > $(5) 2>&1 \
  && grep -q 'PROOF-001.*proved' $(5)

# Both designs start from any power-up with rst_n and hresetn low for four
# rounds of both clocks, then every input but scan_en is free. Each round
# ticks both clocks, because with two clocks reset_cycles alone counts no tick
# at all. The clocks are asynchronous, so the control rule is off.
# $(1) job file
define SURVIVOR_JOB
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: 'jec_top'" \
  "verilog_design2_top: 'jec_top'" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBS),'$(lib)'))]" \
  "mode: reset" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk', 'hclk']" \
  "reset: {rst_n: 0, hresetn: 0}" \
  "reset_cycles: 4" \
  "settle_on: each_clock" \
  "unset_registers: fixed" \
  "constants: {scan_en: 0}" \
  "control_rule: off" \
  "hints: ['in/stages']" \
  "report_json: report.json" \
  "trace_vcd: trace.vcd" \
  "budget_wall_s: $(SURVIVOR_BUDGET_S)" \
  "budget_rss_gb: $(SURVIVOR_BUDGET_GB)" \
  "threads: $(TOOL_THREADS)" > $(1)
endef

.PHONY: proof-survivor-4 proof-survivor-4-bad proof-survivor-4-unselected
proof-survivor-4: $(SURVIVOR_DIR)/survivor_4/passed
proof-survivor-4-bad: $(SURVIVOR_DIR)/survivor_4_bad/differs
proof-survivor-4-unselected: $(SURVIVOR_DIR)/survivor_4_unselected/differs

SURVIVOR_INPUTS := $(TOP_RTL) $(SURVIVOR_TILE_RTL) $(SURVIVOR_BOX_SOURCES) scripts/survivor_mutant.py tools/survivor_proof.mk \
  tools/tools.mk tools/checks.mk
$(SURVIVOR_DIR)/survivor_4.inputs: $(SURVIVOR_INPUTS)
$(SURVIVOR_DIR)/survivor_4_bad.inputs: $(SURVIVOR_INPUTS)
$(SURVIVOR_DIR)/survivor_4_unselected.inputs: $(SURVIVOR_INPUTS)

# Reference of the committed RTL and the mutant's netlist
.PRECIOUS: $(SURVIVOR_DIR)/%/in/net.v
$(SURVIVOR_DIR)/%/in/net.v: $(SURVIVOR_DIR)/%.inputs
	rm -rf $(SURVIVOR_DIR)/$* && mkdir -p $(@D)
	python3 scripts/survivor_mutant.py --mutant $* --rtl rtl --out $(SURVIVOR_DIR)/$*/rtl | tee $(SURVIVOR_DIR)/$*/mutant.txt
	$(call REFERENCE,jec_top,$(@D)/ref.v,$(SURVIVOR_BOX_FLAGS) $(TOP_RTL) $(SURVIVOR_TILE_RTL) $(SURVIVOR_BOX_SOURCES),$(CLOCK_GATE_LIB),) \
	  > $(SURVIVOR_DIR)/$*/reference.log 2>&1 || (tail -5 $(SURVIVOR_DIR)/$*/reference.log; false)
	$(call SURVIVOR_SYNTHESIZE,jec_top,$@,$(call SURVIVOR_RTL,$(SURVIVOR_DIR)/$*/rtl,$*) $(SURVIVOR_BOX_SOURCES),$(@D)/stages,$(SURVIVOR_DIR)/$*/synth.log) \
	  || (tail -5 $(SURVIVOR_DIR)/$*/synth.log; false)

# The job is written at every run, so that a budget given to make holds
$(SURVIVOR_DIR)/survivor_4/passed: $(SURVIVOR_DIR)/survivor_4/in/net.v
	rm -f $@
	$(call SURVIVOR_JOB,$(@D)/job.yaml)
	$(call EQUIVALENCE,$$(realpath $(@D)),$@) || (tail -5 $(@D)/equiv.log; false)
	cat $@

$(SURVIVOR_DIR)/%/differs: $(SURVIVOR_DIR)/%/in/net.v
	rm -f $@
	$(call SURVIVOR_JOB,$(@D)/job.yaml)
	$(call PROOF_DIFFERS,$$(realpath $(@D)),$@) || (tail -5 $(@D)/equiv.log; false)
	cat $@
