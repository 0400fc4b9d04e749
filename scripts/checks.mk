include tools/checks.mk

CHECKS_DIR := $(BUILD)/checks

# STAGES
# Each check reads the latest stage that a level has reached. The flows are
# not run from here, so a stage that is missing or stale is not rebuilt.
TILE_STAGES := repair/repaired route/routed groute/groute cts/cts place/placed
TOP_STAGES := repair/repaired route/routed groute/groute cts/cts place/placed
CHECK_TILE_STAGE := $(firstword $(foreach stage,$(TILE_STAGES),$(if $(wildcard $(TILE_DIR)/$(stage).v),$(stage))))
CHECK_TOP_STAGE := $(firstword $(foreach stage,$(TOP_STAGES),$(if $(wildcard $(TOP_DIR)/$(stage).v),$(stage))))
CHECK_TILE_NETLIST ?= $(TILE_DIR)/$(CHECK_TILE_STAGE).v
CHECK_TILE_DEF ?= $(TILE_DIR)/$(CHECK_TILE_STAGE).def
CHECK_TOP_NETLIST ?= $(TOP_DIR)/$(CHECK_TOP_STAGE).v
CHECK_TOP_DEF ?= $(TOP_DIR)/$(CHECK_TOP_STAGE).def

# The tile's wires come from its routed SPEF. The top's come from its own
# extracted SPEF once it is routed, and are estimated from its placement
# before that.
POWER_TILE_SPEF ?= $(firstword $(wildcard $(TILE_DIR)/repair/repaired.spef $(TILE_DIR)/route/routed.spef))
POWER_TOP_DB ?= $(TOP_DIR)/$(CHECK_TOP_STAGE).odb
POWER_TOP_SPEF ?= $(wildcard $(TOP_DIR)/$(CHECK_TOP_STAGE).spef)
POWER_TOP_PARASITICS ?= -placement
POWER_TOP_TREE := $(if $(filter place/placed,$(CHECK_TOP_STAGE)),0,1)
POWER_TOP_WIRES := $(if $(POWER_TOP_SPEF),top extracted in $(POWER_TOP_SPEF),top estimated by $(POWER_TOP_PARASITICS) from $(POWER_TOP_DB))
POWER_RUNS := workload quarter idle

# The bench and the control's RTL, which a patched copy can replace
CHECK_BENCH_LIST ?= tb/jec_top_tb.f
CHECK_CONTROL_RTL ?= rtl/jec_tile_control.sv

# Cell functions are the same at every corner.
CHECK_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(wildcard $(foreach group,INVBUF SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
CHECK_CELLS := $(CHECKS_DIR)/cells/cells.v

.PHONY: checks check-xprop check-gating check-survivors check-proofs check-scan check-power check-targets check-fences
checks: check-xprop check-gating check-survivors check-proofs check-scan check-power check-targets check-fences

$(CHECK_CELLS): scripts/cell_models.py
	mkdir -p $(@D)
	python3 scripts/cell_models.py --out $@ $(CHECK_LIBS) > $(@D)/cells.log || (cat $(@D)/cells.log; false)

# UNKNOWN OUTPUTS AFTER RESET
check-xprop:
	mkdir -p $(CHECKS_DIR)/xprop
	SIMULATOR="$(CHECK_SIM)" python3 scripts/check_xprop.py --out $(CHECKS_DIR)/xprop \
	  --top-list $(CHECK_BENCH_LIST) --tile-files $(TILE_RTL) models/ICGx1_ASAP7_75t_R.sv \
	  | tee $(CHECKS_DIR)/xprop/report.txt

# GATED CLOCKS OF THE TILE
# Every gated clock of the tile, the root's too, ticks at the edges where the
# plan opens its gate and at no other, through candidates, resets and idle.
check-gating:
	mkdir -p $(CHECKS_DIR)/gating
	$(CHECK_SIM) $(TILE_RTL) models/ICGx1_ASAP7_75t_R.sv scripts/gating_tile_tb.sv --top gating_tile_tb \
	  > $(CHECKS_DIR)/gating/tile.log 2>&1 || true
	grep -E '^(GATING|FIGURE)' $(CHECKS_DIR)/gating/tile.log | tee $(CHECKS_DIR)/gating/report.txt
	grep -qx 'GATING PASS' $(CHECKS_DIR)/gating/tile.log

# SURVIVORS OF THE TILE'S MUTANTS
# The control mutants that the top's bench cannot see, each written as a
# variant of the control, must fail the gated-clock check. A crash or a run
# that prints no verdict is no catch.
SURVIVOR_VARIANTS := pending_accumulate_inverted accumulate_reset_high pending_low window_never_closes \
  decision_valid_high tile_active_high stage3_reset_inverted
check-survivors: $(foreach variant,$(SURVIVOR_VARIANTS),$(CHECKS_DIR)/survivors/$(variant)/caught)

$(CHECKS_DIR)/survivors/%/caught: scripts/tile_variant.py scripts/gating_tile_tb.sv $(TILE_RTL) tools/checks.mk
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/tile_variant.py --variant $* --rtl $(CHECK_CONTROL_RTL) --out $(@D)/jec_tile_control.sv \
	  | tee $(@D)/variant.txt
	$(CHECK_SIM) $(filter-out $(CHECK_CONTROL_RTL),$(TILE_RTL)) $(@D)/jec_tile_control.sv \
	  models/ICGx1_ASAP7_75t_R.sv scripts/gating_tile_tb.sv --top gating_tile_tb > $(@D)/tile.log 2>&1 || true
	grep -E '^GATING (PASS|FAIL [0-9]+ failures)$$' $(@D)/tile.log
	grep -E '^GATING FAIL [0-9]+ failures$$' $(@D)/tile.log > $@

# EQUIVALENT VARIANTS OF THE TILE'S CONTROL
# Changes that no bench can see are proved to change neither the tile's result
# nor any clock of its front datapath (scripts/proof_tile_result.sv), from any
# power-up and one edge of reset on. A variant that does change the result must
# be found different, which shows that the job compares something.
PROOF_DIR := $(CHECKS_DIR)/proofs
PROOF_EQUIVALENT := sum_done_reset_high
PROOF_DIFFERENT := window_never_closes
PROOF_SOURCES = rtl/jec_pkg.sv rtl/jec_clock_gate.sv $(1) rtl/jec_tile_accumulate.sv scripts/proof_tile_result.sv

check-proofs: $(foreach variant,$(PROOF_EQUIVALENT),$(PROOF_DIR)/$(variant)/equivalent) \
  $(foreach variant,$(PROOF_DIFFERENT),$(PROOF_DIR)/$(variant)/differs)

.PRECIOUS: $(PROOF_DIR)/%/job.yaml
$(PROOF_DIR)/%/job.yaml: scripts/tile_variant.py scripts/proof_tile_result.sv $(TILE_RTL) tools/checks.mk tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	python3 scripts/tile_variant.py --variant $* --rtl rtl/jec_tile_control.sv --out $(@D)/jec_tile_control.sv \
	  | tee $(@D)/variant.txt
	$(call REFERENCE,proof_tile_result,$(@D)/in/ref.v,$(call PROOF_SOURCES,rtl/jec_tile_control.sv),$(CLOCK_GATE_LIB),) \
	  > $(@D)/reference.log 2>&1 || (tail -5 $(@D)/reference.log; false)
	$(call PROOF_SYNTHESIZE,proof_tile_result,$(@D)/in/net.v,$(call PROOF_SOURCES,$(@D)/jec_tile_control.sv),$(SS_LIBS),$(@D)/synth.log) \
	  || (tail -5 $(@D)/synth.log; false)
	$(call PROOF_JOB,$@,proof_tile_result,$(SS_LIBS),1)

$(PROOF_DIR)/%/equivalent: $(PROOF_DIR)/%/job.yaml
	$(call EQUIVALENCE,$$(realpath $(@D)),$@) || (tail -5 $(@D)/equiv.log; false)
	cat $@

$(PROOF_DIR)/%/differs: $(PROOF_DIR)/%/job.yaml
	$(call PROOF_DIFFERS,$$(realpath $(@D)),$@) || (tail -5 $(@D)/equiv.log; false)
	cat $@

# SCAN SHIFT
check-scan: $(CHECK_CELLS)
	mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/check_scan.py --level tile --netlist $(CHECK_TILE_NETLIST) --models $(CHECK_CELLS) \
	  --chains 1 --held rst_n=1 --out $(CHECKS_DIR)/scan/tile | tee $(CHECKS_DIR)/scan/tile.txt
	python3 scripts/check_scan.py --level top --netlist $(CHECK_TOP_NETLIST) --tile-netlist $(CHECK_TILE_NETLIST) \
	  --models $(CHECK_CELLS) models/fakeram7_64x256.sv --chains 24 --clocks clk hclk --held rst_n=1 hresetn=1 \
	  --out $(CHECKS_DIR)/scan/top | tee $(CHECKS_DIR)/scan/top.txt

# POWER
check-power: $(CHECK_CELLS)
	test -n "$(POWER_TILE_SPEF)" || (echo "FAIL the tile has no routed SPEF"; false)
	mkdir -p $(CHECKS_DIR)/power
ifneq ($(POWER_TOP_SPEF),)
	cp $(POWER_TOP_SPEF) $(CHECKS_DIR)/power/jec_top.spef
else
	$(TOP_VIEWS) LEVEL_DIR=$(TOP_FLOW) DB=$(POWER_TOP_DB) PARASITICS=$(POWER_TOP_PARASITICS) \
	  CLOCK_TREE_BUILT=$(POWER_TOP_TREE) SPEF=$(CHECKS_DIR)/power/jec_top.spef \
	  $(call LAYOUT,$(TOP_FLOW)/parasitics.tcl,$(CHECKS_DIR)/power/top_spef.log) \
	  || (tail -20 $(CHECKS_DIR)/power/top_spef.log; false)
endif
	SIMULATOR="$(CHECK_SIM)" python3 scripts/power_activity.py --netlists $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) \
	  --models $(CHECK_CELLS) models/fakeram7_64x256.sv --bench-list $(CHECK_BENCH_LIST) \
	  --runs $(POWER_RUNS) --out $(CHECKS_DIR)/power/activity | tee $(CHECKS_DIR)/power/activity.txt
	for run in $(POWER_RUNS); do \
	  TILE_NETLIST=$(CHECK_TILE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_SPEF=$(POWER_TILE_SPEF) TOP_TREE=$(POWER_TOP_TREE) \
	    TOP_SPEF=$(CHECKS_DIR)/power/jec_top.spef VCD=$(CHECKS_DIR)/power/activity/$$run.vcd \
	    REPORT=$(CHECKS_DIR)/power/$$run.json \
	    $(call LAYOUT,scripts/power.tcl,$(CHECKS_DIR)/power/$$run.log) || tail -20 $(CHECKS_DIR)/power/$$run.log; \
	done
	python3 scripts/check_power.py --dir $(CHECKS_DIR)/power --runs $(POWER_RUNS) \
	  --parasitics "tile $(POWER_TILE_SPEF), $(POWER_TOP_WIRES)" \
	  | tee $(CHECKS_DIR)/power/report.txt

# FENCES
# No cell of the top's latest stage lies across a fence's edge or outside
# its own fence.
CHECK_FENCE_DB ?= $(TOP_DIR)/$(CHECK_TOP_STAGE).odb
check-fences:
	mkdir -p $(CHECKS_DIR)/fences
	$(TOP_VIEWS) LEVEL_DIR=$(TOP_FLOW) CHECK_DB=$(CHECK_FENCE_DB) REPORT=$(CHECKS_DIR)/fences/fences.rpt \
	  $(call LAYOUT,$(TOP_FLOW)/fence_check.tcl,$(CHECKS_DIR)/fences/check.log) \
	  || (tail -12 $(CHECKS_DIR)/fences/check.log; false)
	tail -1 $(CHECKS_DIR)/fences/check.log

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# The floor plan checks of both levels run again on the current layouts,
# into this folder, and their reports give utilization and channels.
CHECK_TILE_FLOORPLAN_DEF ?= $(TILE_DIR)/place/placed.def
CHECK_TOP_ROUTED_DEF ?=
check-targets:
	mkdir -p $(CHECKS_DIR)/targets
	$(TILE_ENV) DEF=$(CHECK_TILE_FLOORPLAN_DEF) NETLIST=$(TILE_NETLIST) REPORT=$(CHECKS_DIR)/targets/tile_floorplan.rpt \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS_DIR)/targets/tile_floorplan.log 2>&1 || true
	python3 scripts/check_top_floorplan.py --def $(TOP_DIR)/place/placed.def --lef $(TOP_CELL_LEFS) $(TOP_TILE_LEF) \
	  > $(CHECKS_DIR)/targets/top_floorplan.rpt || true
ifneq ($(CHECK_TOP_ROUTED_DEF),)
	python3 scripts/check_top_floorplan.py --def $(CHECK_TOP_ROUTED_DEF) --lef $(TOP_CELL_LEFS) $(TOP_TILE_LEF) \
	  > $(CHECKS_DIR)/targets/top_routed_floorplan.rpt || true
endif
	$(CHECK_SIM) -f $(CHECK_BENCH_LIST) --top jec_top_tb +test=workload +period_ns=0.941 \
	  > $(CHECKS_DIR)/targets/workload.log 2>&1 || true
	python3 scripts/check_targets.py --tile-floorplan $(CHECKS_DIR)/targets/tile_floorplan.rpt \
	  --top-floorplan $(CHECKS_DIR)/targets/top_floorplan.rpt --tile-def $(CHECK_TILE_DEF) --top-def $(CHECK_TOP_DEF) \
	  $(if $(CHECK_TOP_ROUTED_DEF),--top-routed-floorplan $(CHECKS_DIR)/targets/top_routed_floorplan.rpt) \
	  --tile-netlist $(CHECK_TILE_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
	  --bench-log $(CHECKS_DIR)/targets/workload.log | tee $(CHECKS_DIR)/targets/report.txt
