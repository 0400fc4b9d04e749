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
TILE_SETUP := $(TILE_FLOW)/setup.tcl flow/common/kit.tcl flow/common/settings.tcl flow/common/checks.tcl \
  flow/common/session.tcl flow/common/layers.tcl tools/tools.mk
TILE_NETLIST := $(TILE_DIR)/synth/jec_tile.v
TILE_ENV := LEVEL_DIR=$(TILE_FLOW)
TILE_CORNERS := SS TT FF
TILE_CORNER_SETUP := $(TILE_FLOW)/setup.tcl flow/common/corners.tcl flow/common/settings.tcl flow/common/checks.tcl \
  flow/common/session.tcl flow/common/layers.tcl tools/tools.mk

.PHONY: tile tile-synth tile-floorplan tile-global tile-place tile-shift tile-check tile-equiv-synth tile-equiv \
  tile-cts tile-equiv-cts tile-groute tile-route tile-equiv-routed tile-gds tile-views
tile: tile-place tile-shift tile-check tile-equiv-synth tile-equiv
tile-synth: $(TILE_NETLIST)
tile-floorplan: $(TILE_DIR)/floorplan/floorplan.odb
tile-global: $(TILE_DIR)/global/global.odb
tile-place: $(TILE_DIR)/place/placed.odb $(TILE_DIR)/image/placed.png
tile-shift: $(TILE_DIR)/shift/timing.rpt
tile-check: $(TILE_DIR)/check/floorplan.rpt
tile-equiv-synth: $(TILE_DIR)/equiv_synth/passed
tile-equiv: $(TILE_DIR)/equiv_place/passed
tile-equiv-routed: $(TILE_DIR)/equiv_repair/passed
tile-cts: $(TILE_DIR)/cts/cts.odb $(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/cts/timing_$(corner).rpt)
tile-equiv-cts: $(TILE_DIR)/equiv_cts/passed
tile-groute: $(TILE_DIR)/groute/groute.odb $(TILE_DIR)/groute/congestion.png \
  $(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/groute/timing_$(corner).rpt)
tile-route: $(TILE_DIR)/repair/repaired.odb \
  $(foreach stage,route repair,$(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/$(stage)/timing_$(corner).rpt))
tile-gds: $(TILE_DIR)/gds/jec_tile.gds
tile-views: $(TILE_DIR)/abstract/jec_tile.lef $(TILE_DIR)/abstract/jec_tile.v $(TILE_DIR)/abstract/jec_tile_pwr.v \
  $(foreach view,slow typical fast,$(TILE_DIR)/abstract/jec_tile_$(view).lib)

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

# Clock tree, port budgets from the tree, and setup and hold repair at SS and FF
$(TILE_DIR)/cts.inputs: $(TILE_DIR)/place/placed.odb $(TILE_CORNER_SETUP) $(TILE_FLOW)/cts.tcl $(TILE_FLOW)/clock.tcl \
  flow/common/layers.tcl flow/common/report.tcl constraints/jec_tile.sdc
$(TILE_DIR)/cts/cts.odb: $(TILE_DIR)/cts.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TILE_ENV) OUT_DIR=$(@D) PLACED_DB=$(TILE_DIR)/place/placed.odb \
	  $(call LAYOUT,$(TILE_FLOW)/cts.tcl,$(@D)/cts.log) || (tail -20 $(@D)/cts.log; false)
	grep -E '^(Clock|Hold):' $(@D)/cts.log
	sed -n '/^Core:/,/^Worst hold/p' $(@D)/placed.rpt

# Global route on M2 to M5, with the congestion by distance from the pin edge
$(TILE_DIR)/groute.inputs: $(TILE_DIR)/cts/cts.odb $(TILE_CORNER_SETUP) $(TILE_FLOW)/groute.tcl $(TILE_FLOW)/clock.tcl \
  flow/common/layers.tcl flow/common/report.tcl constraints/jec_tile.sdc
$(TILE_DIR)/groute/groute.odb: $(TILE_DIR)/groute.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TILE_ENV) OUT_DIR=$(@D) CTS_DB=$(TILE_DIR)/cts/cts.odb \
	  $(call LAYOUT,$(TILE_FLOW)/groute.tcl,$(@D)/groute.log) || (tail -20 $(@D)/groute.log; false)
	grep -E '^Route:' $(@D)/groute.log
	grep -E 'whole die|^M[2-5] +0.0-' $(@D)/congestion.rpt

$(TILE_DIR)/congestion.inputs: $(TILE_DIR)/groute/groute.odb $(TILE_FLOW)/congestion_image.tcl
$(TILE_DIR)/groute/congestion.png: $(TILE_DIR)/congestion.inputs
	$(TILE_ENV) DEF=$(TILE_DIR)/groute/groute.def GCELLS=$(TILE_DIR)/groute/gcells.csv IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit $(TILE_FLOW)/congestion_image.tcl > $(@D)/image.log 2>&1 || (tail $(@D)/image.log; false)
	test -s $@

# Fillers, detailed route on M2 to M5 and the route checks. Routing takes
# eight threads.
$(TILE_DIR)/route.inputs: $(TILE_DIR)/groute/groute.odb $(TILE_CORNER_SETUP) $(TILE_FLOW)/route.tcl tools/routing.tcl \
  $(TILE_FLOW)/clock.tcl flow/common/layers.tcl flow/common/report.tcl constraints/jec_tile.sdc
$(TILE_DIR)/route/routed.odb: private TOOL_THREADS := 8
$(TILE_DIR)/route/routed.odb: $(TILE_DIR)/route.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TILE_ENV) OUT_DIR=$(@D) GROUTE_DB=$(TILE_DIR)/groute/groute.odb \
	  $(call LAYOUT,$(TILE_FLOW)/route.tcl,$(@D)/route.log) || (tail -20 $(@D)/route.log; false)
	grep -E '^Route:' $(@D)/route.log
	sed -n '/^Core:/,/^Worst hold/p' $(@D)/placed.rpt

# Hold repair on extracted wires, then the fillers and the route checks again
$(TILE_DIR)/repair.inputs: $(TILE_DIR)/route/routed.odb $(TILE_CORNER_SETUP) $(TILE_FLOW)/repair.tcl tools/routing.tcl \
  $(TILE_FLOW)/clock.tcl flow/common/layers.tcl flow/common/report.tcl constraints/jec_tile.sdc
$(TILE_DIR)/repair/repaired.odb: private TOOL_THREADS := 8
$(TILE_DIR)/repair/repaired.odb: $(TILE_DIR)/repair.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TILE_ENV) OUT_DIR=$(@D) ROUTED_DB=$(TILE_DIR)/route/routed.odb ROUTED_SPEF=$(TILE_DIR)/route/routed.spef \
	  $(call LAYOUT,$(TILE_FLOW)/repair.tcl,$(@D)/repair.log) || (tail -20 $(@D)/repair.log; false)
	grep -E '^(Repair|Route):' $(@D)/repair.log
	sed -n '/^Core:/,/^Worst hold/p' $(@D)/placed.rpt
$(TILE_DIR)/repair/repaired.def: $(TILE_DIR)/repair/repaired.odb

# Layout stream: the routed DEF with the cells' own layouts, on the
# platform's layer map
$(TILE_DIR)/gds.inputs: $(TILE_DIR)/repair/repaired.def flow/common/stream.py
$(TILE_DIR)/gds/jec_tile.gds: $(TILE_DIR)/gds.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	TOP=jec_tile DEF=$(TILE_DIR)/repair/repaired.def GDS=$@ TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  CELL_GDS="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  klayout -zz -r flow/common/stream.py > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; false)
	grep -E '^Stream:' $(@D)/stream.log

# Timing and the clock at each corner, in a session of its own
$(TILE_DIR)/cts_timing.inputs: $(TILE_DIR)/cts/cts.odb $(TILE_CORNER_SETUP) $(TILE_FLOW)/timing.tcl $(TILE_FLOW)/clock.tcl \
  constraints/jec_tile.sdc
$(TILE_DIR)/groute_timing.inputs: $(TILE_DIR)/groute/groute.odb $(TILE_CORNER_SETUP) $(TILE_FLOW)/timing.tcl \
  $(TILE_FLOW)/clock.tcl constraints/jec_tile.sdc
$(TILE_DIR)/cts/timing_%.rpt: STAGE_DB := $(TILE_DIR)/cts/cts.odb
$(TILE_DIR)/cts/timing_%.rpt: PARASITICS := -placement
$(TILE_DIR)/cts/timing_%.rpt: $(TILE_DIR)/cts_timing.inputs
	$(TILE_ENV) CORNER=$* DB=$(STAGE_DB) PARASITICS=$(PARASITICS) REPORT=$@ \
	  $(call LAYOUT,$(TILE_FLOW)/timing.tcl,$(@D)/timing_$*.log) || (tail -20 $(@D)/timing_$*.log; false)
	head -6 $@
$(TILE_DIR)/groute/timing_%.rpt: STAGE_DB := $(TILE_DIR)/groute/groute.odb
$(TILE_DIR)/groute/timing_%.rpt: PARASITICS := -global_routing
$(TILE_DIR)/groute/timing_%.rpt: $(TILE_DIR)/groute_timing.inputs
	$(TILE_ENV) CORNER=$* DB=$(STAGE_DB) PARASITICS=$(PARASITICS) REPORT=$@ \
	  $(call LAYOUT,$(TILE_FLOW)/timing.tcl,$(@D)/timing_$*.log) || (tail -20 $(@D)/timing_$*.log; false)
	head -6 $@
$(TILE_DIR)/route_timing.inputs: $(TILE_DIR)/route/routed.odb $(TILE_CORNER_SETUP) $(TILE_FLOW)/timing.tcl \
  $(TILE_FLOW)/clock.tcl constraints/jec_tile.sdc
$(TILE_DIR)/route/timing_%.rpt: STAGE_DB := $(TILE_DIR)/route/routed.odb
$(TILE_DIR)/route/timing_%.rpt: PARASITICS := $(TILE_DIR)/route/routed.spef
$(TILE_DIR)/route/timing_%.rpt: $(TILE_DIR)/route_timing.inputs
	$(TILE_ENV) CORNER=$* DB=$(STAGE_DB) PARASITICS=$(PARASITICS) REPORT=$@ \
	  $(call LAYOUT,$(TILE_FLOW)/timing.tcl,$(@D)/timing_$*.log) || (tail -20 $(@D)/timing_$*.log; false)
	head -6 $@
$(TILE_DIR)/repair_timing.inputs: $(TILE_DIR)/repair/repaired.odb $(TILE_CORNER_SETUP) $(TILE_FLOW)/timing.tcl \
  $(TILE_FLOW)/clock.tcl constraints/jec_tile.sdc
$(TILE_DIR)/repair/timing_%.rpt: STAGE_DB := $(TILE_DIR)/repair/repaired.odb
$(TILE_DIR)/repair/timing_%.rpt: PARASITICS := $(TILE_DIR)/repair/repaired.spef
$(TILE_DIR)/repair/timing_%.rpt: $(TILE_DIR)/repair_timing.inputs
	$(TILE_ENV) CORNER=$* DB=$(STAGE_DB) PARASITICS=$(PARASITICS) REPORT=$@ \
	  $(call LAYOUT,$(TILE_FLOW)/timing.tcl,$(@D)/timing_$*.log) || (tail -20 $(@D)/timing_$*.log; false)
	head -6 $@

# Views for the top: abstract and routed netlist, then one timing model a
# corner from the constraints without their port drivers
$(TILE_DIR)/abstract.inputs: $(TILE_DIR)/repair/repaired.odb $(TILE_SETUP) $(TILE_FLOW)/abstract.tcl
$(TILE_DIR)/abstract/jec_tile.lef: $(TILE_DIR)/abstract.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TILE_ENV) OUT_DIR=$(@D) ROUTED_DB=$(TILE_DIR)/repair/repaired.odb \
	  $(call LAYOUT,$(TILE_FLOW)/abstract.tcl,$(@D)/abstract.log) || (tail -20 $(@D)/abstract.log; false)
	grep -E '^  (SIZE|PIN VDD|PIN VSS)' $@
$(TILE_DIR)/abstract/jec_tile.v $(TILE_DIR)/abstract/jec_tile_pwr.v: $(TILE_DIR)/abstract/jec_tile.lef

$(TILE_DIR)/abstract/views.sdc: constraints/jec_tile.sdc $(TILE_DIR)/abstract/jec_tile.lef
	sed '/^set_driving_cell/d' $< > $@
	! grep -n 'set_driving_cell' $@ || (rm $@; false)

VIEW_CORNER_slow := SS
VIEW_CORNER_typical := TT
VIEW_CORNER_fast := FF
$(TILE_DIR)/model.inputs: $(TILE_DIR)/repair/repaired.odb $(TILE_CORNER_SETUP) $(TILE_FLOW)/model.tcl $(TILE_FLOW)/clock.tcl \
  flow/common/layers.tcl constraints/jec_tile.sdc
$(TILE_DIR)/abstract/jec_tile_%.lib: $(TILE_DIR)/model.inputs $(TILE_DIR)/abstract/views.sdc
	$(TILE_ENV) CORNER=$(VIEW_CORNER_$*) ROUTED_DB=$(TILE_DIR)/repair/repaired.odb SPEF=$(TILE_DIR)/repair/repaired.spef \
	  SDC=$(TILE_DIR)/abstract/views.sdc \
	  LIBRARY=jec_tile_$* LIBERTY=$@ $(call LAYOUT,$(TILE_FLOW)/model.tcl,$(@D)/model_$*.log) || (tail -20 $(@D)/model_$*.log; false)
	grep -m1 'library (' $@

# Floor plan and scan targets
$(TILE_DIR)/check.inputs: $(TILE_DIR)/place/placed.odb $(TILE_NETLIST) scripts/check_floorplan.tcl \
  $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/scan.tcl
$(TILE_DIR)/check/floorplan.rpt: $(TILE_DIR)/check.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TILE_ENV) DEF=$(TILE_DIR)/place/placed.def NETLIST=$(TILE_NETLIST) REPORT=$@ \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(@D)/check.log 2>&1 || (grep -E '^(FAIL|Error)' $(@D)/check.log; false)
	tail -1 $(@D)/check.log

# Equivalence of the synthesized, placed, post-CTS and repaired routed
# netlists with the RTL, with scan held off and the chain output left out
$(TILE_DIR)/equiv_synth.inputs: $(TILE_NETLIST) $(TILE_RTL) tools/tools.mk tools/drop_output.py
$(TILE_DIR)/equiv_place.inputs: $(TILE_DIR)/place/placed.odb $(TILE_RTL) tools/tools.mk tools/drop_output.py
$(TILE_DIR)/equiv_synth/passed: NETLIST := $(TILE_NETLIST)
$(TILE_DIR)/equiv_place/passed: NETLIST := $(TILE_DIR)/place/placed.v
$(TILE_DIR)/equiv_cts.inputs: $(TILE_DIR)/cts/cts.odb $(TILE_RTL) tools/tools.mk tools/drop_output.py
$(TILE_DIR)/equiv_cts/passed: NETLIST := $(TILE_DIR)/cts/cts.v
$(TILE_DIR)/equiv_repair.inputs: $(TILE_DIR)/repair/repaired.odb $(TILE_RTL) tools/tools.mk tools/drop_output.py
$(TILE_DIR)/equiv_repair/passed: NETLIST := $(TILE_DIR)/repair/repaired.v
$(TILE_DIR)/equiv_%/passed: $(TILE_DIR)/equiv_%.inputs
	rm -rf $(@D) && mkdir -p $(@D)/in
	tools/drop_output.py $(NETLIST) $(@D)/in/net.v scan_out
	$(call REFERENCE,jec_tile,$(@D)/in/ref.v,$(TILE_RTL),$(CLOCK_GATE_LIB),scan_out) > $(@D)/reference.log 2>&1
	cp -r $(TILE_DIR)/synth/stages $(@D)/in/stages
	$(call EQUIVALENCE_JOB,$(@D)/job.yaml,jec_tile,$(SS_LIBS),scan_en: 0,clk)
	$(call EQUIVALENCE,$$(realpath $(@D)),$@) || (tail -5 $(@D)/equiv.log; false)
	cat $@

include flow/jec_tile/eco.mk
include flow/jec_top/jec_top.mk
include flow/jec_top/views.mk
include flow/jec_top/eco.mk
include scripts/checks.mk
include tools/survivor_proof.mk
include flow/jec_tile/spare.mk
include flow/jec_top/spare.mk
include flow/jec_top/release_1_3.mk
include flow/jec_top/release_1_4.mk

# SIGN-OFF
# Release 1.0: every level from a clean build to GDS, the sign-off command on
# each, flat timing and the project's own checks. Release 1.1: release 1.0's
# databases, the tile's ECO, and the same on both 1.1 configurations. Release
# 1.2: release 1.1's databases, the spare cells at both levels, and the same
# on both 1.2 configurations. Release 1.3: release 1.2's databases, the
# top's ECO, and the same on the 1.2 tile and the 1.3 top. Release 1.4, the
# latest: release 1.3's databases, the top's second ECO, and the same on the
# 1.2 tile and the 1.4 top.
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 release-1.1 release-1.2 release-1.3 release-1.4
signoff: release-1.4
signoff-1.0:
	bash scripts/signoff.sh
signoff-1.1: release-1.1
signoff-1.2: release-1.2
signoff-1.3: release-1.3
release-1.1:
	bash scripts/release_1_1.sh
release-1.2:
	bash scripts/release_1_2.sh
release-1.3:
	bash scripts/release_1_3.sh
release-1.4:
	bash scripts/release_1_4.sh

.PHONY: ci
ci:
	bash scripts/ci.sh

# PICTURES FOR THE README AND RUN RECORDS
.PHONY: pictures
pictures: $(TOP_DIR)/image/placed.png $(TILE_DIR)/image/placed.png $(TOP_DIR)/repair/repaired.def
	python3 scripts/small_picture.py $(TOP_DIR)/image/placed.png runs/jec_top_placed.png --width 640
	python3 scripts/small_picture.py $(TILE_DIR)/image/placed.png runs/jec_tile_placed.png --width 320
	$(TOP_VIEWS) DEF=$(TOP_DIR)/repair/repaired.def IMAGE=$(TOP_DIR)/image/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(TOP_FLOW)/routed_picture.tcl > $(TOP_DIR)/image/routed.log 2>&1
	python3 scripts/small_picture.py $(TOP_DIR)/image/routed.png runs/jec_top_routed.png --width 640
