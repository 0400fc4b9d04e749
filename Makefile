include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SS_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(wildcard $(foreach group,INVBUF SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CLOCK_GATE_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# CONTENT HASHES
# A stage runs again when the content of its inputs or the tool versions
# change, not their dates. Its .inputs file holds their hashes and is
# rewritten only when they differ.
define HASH_INPUTS
mkdir -p $(dir $@)
{ $(TOOL_VERSIONS); sha256sum $(filter-out FORCE,$^); } 2>&1 | grep -v '^generated-by' > $@.new
cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

%.inputs: FORCE
	@$(HASH_INPUTS)

FORCE:

# TILE
TILE_DIR := $(BUILD)/jec_tile
TILE_FLOW := flow/jec_tile
TILE_RTL := rtl/jec_pkg.sv rtl/jec_clock_gate.sv $(sort $(wildcard rtl/jec_tile*.sv))
TILE_SETUP := $(TILE_FLOW)/setup.tcl flow/common/kit.tcl flow/common/settings.tcl flow/common/checks.tcl tools/tools.mk
TILE_NETLIST := $(TILE_DIR)/synth/jec_tile.v
TILE_ENV := LEVEL_DIR=$(TILE_FLOW)

.PHONY: tile tile-synth tile-floorplan tile-global tile-place tile-shift tile-check tile-equiv-synth tile-equiv
tile: tile-place tile-shift tile-check tile-equiv-synth tile-equiv
tile-synth: $(TILE_NETLIST)
tile-floorplan: $(TILE_DIR)/floorplan/floorplan.odb
tile-global: $(TILE_DIR)/global/global.odb
tile-place: $(TILE_DIR)/place/placed.odb $(TILE_DIR)/image/placed.png
tile-shift: $(TILE_DIR)/shift/timing.rpt
tile-check: $(TILE_DIR)/check/floorplan.rpt
tile-equiv-synth: $(TILE_DIR)/equiv_synth/passed
tile-equiv: $(TILE_DIR)/equiv_place/passed

# Synthesis
$(TILE_DIR)/synth.inputs: $(TILE_RTL) constraints/jec_tile.sdc tools/synth.tcl $(TILE_FLOW)/setup.tcl tools/tools.mk
$(TILE_NETLIST): $(TILE_DIR)/synth.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(call SYNTHESIZE,$(TILE_FLOW),$(@D),$(TILE_RTL)) || (tail -20 $(@D)/synth.log; false)

# Floor plan, taps, power grid, pins and scan flops
$(TILE_DIR)/floorplan.inputs: $(TILE_NETLIST) $(TILE_SETUP) $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pdn.tcl \
  $(TILE_FLOW)/scan.tcl flow/common/scan.tcl flow/common/layers.tcl constraints/jec_tile.sdc
$(TILE_DIR)/floorplan/floorplan.odb: $(TILE_DIR)/floorplan.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TILE_ENV) OUT_DIR=$(@D) NETLIST=$(TILE_NETLIST) \
	  $(call LAYOUT,$(TILE_FLOW)/floorplan.tcl,$(@D)/floorplan.log) || (tail -20 $(@D)/floorplan.log; false)
	grep -E '^(Floorplan|Pins|Scan):' $(@D)/floorplan.log

# Global placement, scan chain, and the constraint, macro and supply checks
$(TILE_DIR)/global.inputs: $(TILE_DIR)/floorplan/floorplan.odb $(TILE_SETUP) $(TILE_FLOW)/place.tcl \
  $(TILE_FLOW)/clock.tcl $(TILE_FLOW)/scan.tcl flow/common/scan.tcl flow/common/layers.tcl constraints/jec_tile.sdc
$(TILE_DIR)/global/global.odb: $(TILE_DIR)/global.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TILE_ENV) OUT_DIR=$(@D) FLOORPLAN_DB=$(TILE_DIR)/floorplan/floorplan.odb \
	  $(call LAYOUT,$(TILE_FLOW)/place.tcl,$(@D)/global.log) || (tail -20 $(@D)/global.log; false)
	grep -E '^(Scan|Macros):' $(@D)/global.log

# Repair, legalization and timing at SS
$(TILE_DIR)/place.inputs: $(TILE_DIR)/global/global.odb $(TILE_SETUP) flow/common/detail.tcl \
  flow/common/report.tcl $(TILE_FLOW)/clock.tcl flow/common/layers.tcl constraints/jec_tile.sdc
$(TILE_DIR)/place/placed.odb: $(TILE_DIR)/place.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TILE_ENV) OUT_DIR=$(@D) GLOBAL_DB=$(TILE_DIR)/global/global.odb \
	  $(call LAYOUT,flow/common/detail.tcl,$(@D)/place.log) || (tail -20 $(@D)/place.log; false)
	sed -n '/^Core:/,/^Worst hold/p' $(@D)/placed.rpt

# Shift mode on the placed tile
$(TILE_DIR)/shift.inputs: $(TILE_DIR)/place/placed.odb $(TILE_SETUP) flow/common/mode.tcl $(TILE_FLOW)/clock.tcl \
  constraints/jec_tile_shift.sdc
$(TILE_DIR)/shift/timing.rpt: $(TILE_DIR)/shift.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TILE_ENV) OUT_DIR=$(@D) PLACED_DB=$(TILE_DIR)/place/placed.odb SDC=constraints/jec_tile_shift.sdc \
	  $(call LAYOUT,flow/common/mode.tcl,$(@D)/shift.log) || (tail -20 $(@D)/shift.log; false)
	head -2 $@

$(TILE_DIR)/image.inputs: $(TILE_DIR)/place/placed.odb flow/common/image.tcl
$(TILE_DIR)/image/placed.png: $(TILE_DIR)/image.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TILE_ENV) DEF=$(TILE_DIR)/place/placed.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/common/image.tcl > $(@D)/image.log 2>&1 || (tail $(@D)/image.log; false)
	test -s $@

# Floor plan and scan targets
$(TILE_DIR)/check.inputs: $(TILE_DIR)/place/placed.odb $(TILE_NETLIST) scripts/check_floorplan.tcl \
  $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/scan.tcl
$(TILE_DIR)/check/floorplan.rpt: $(TILE_DIR)/check.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TILE_ENV) DEF=$(TILE_DIR)/place/placed.def NETLIST=$(TILE_NETLIST) REPORT=$@ \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(@D)/check.log 2>&1 || (grep -E '^(FAIL|Error)' $(@D)/check.log; false)
	tail -1 $(@D)/check.log

# Equivalence of the synthesized and the placed netlists with the RTL, with
# scan held off and the chain output left out
$(TILE_DIR)/equiv_synth.inputs: $(TILE_NETLIST) $(TILE_RTL) tools/tools.mk tools/drop_output.py
$(TILE_DIR)/equiv_place.inputs: $(TILE_DIR)/place/placed.odb $(TILE_RTL) tools/tools.mk tools/drop_output.py
$(TILE_DIR)/equiv_synth/passed: NETLIST := $(TILE_NETLIST)
$(TILE_DIR)/equiv_place/passed: NETLIST := $(TILE_DIR)/place/placed.v
$(TILE_DIR)/equiv_%/passed: $(TILE_DIR)/equiv_%.inputs
	rm -rf $(@D) && mkdir -p $(@D)/in
	tools/drop_output.py $(NETLIST) $(@D)/in/net.v scan_out
	$(call REFERENCE,jec_tile,$(@D)/in/ref.v,$(TILE_RTL),$(CLOCK_GATE_LIB),scan_out) > $(@D)/reference.log 2>&1
	cp -r $(TILE_DIR)/synth/stages $(@D)/in/stages
	$(call EQUIVALENCE_JOB,$(@D)/job.yaml,jec_tile,$(SS_LIBS),scan_en: 0,clk)
	$(call EQUIVALENCE,$$(realpath $(@D)),$@) || (tail -5 $(@D)/equiv.log; false)
	cat $@

include flow/jec_top/jec_top.mk
