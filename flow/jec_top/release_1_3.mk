# TOP ECO OF RELEASE 1.3
# Included by the root Makefile after the spare fragments. Release 1.2's
# sources and databases stay as they are: the patches in eco/release_1_3/ go
# onto a copy of release 1.1's patched sources, whose top synthesis gives the
# changed cones, and the ECO stage edits release 1.2's routed top.

RELEASE_DIR := $(BUILD)/release_1_3
RELEASE_SOURCE := $(RELEASE_DIR)/source
RELEASE_PATCHES := $(sort $(wildcard eco/release_1_3/*.patch))
RELEASE_TOP_RTL := $(addprefix $(RELEASE_SOURCE)/,$(TOP_RTL))
RELEASE_TILE_RTL := $(addprefix $(RELEASE_SOURCE)/,$(TILE_RTL))
RELEASE_TOP_DIR := $(RELEASE_DIR)/jec_top
RELEASE_TOP_NETLIST := $(RELEASE_TOP_DIR)/synth/jec_top.v
RELEASE_TOP_DB := $(RELEASE_TOP_DIR)/eco/eco.odb

.PHONY: release-source release-synth release-top release-top-gds release-top-views release-top-flat \
  release-top-equiv release-checks
release-source: $(RELEASE_SOURCE)/patched
release-synth: $(RELEASE_TOP_NETLIST)
release-top: $(RELEASE_TOP_DB)
release-top-gds: $(RELEASE_TOP_DIR)/gds/jec_top.gds

# RELEASE 1.2
# The databases that the ECO starts from must be release 1.2's, which shows
# that release 1.2 still rebuilds. The checksums are those of run r33.
.PHONY: release-1-2-checksums
release-1-2-checksums: $(RELEASE_DIR)/release_1_2/checked
$(RELEASE_DIR)/release_1_2/checked: eco/release_1_2.sha256 $(SPARE_TILE_DIR)/spare/spare.def $(SPARE_TOP_DIR)/spare/spare.def
	mkdir -p $(@D)
	sha256sum -c eco/release_1_2.sha256 | tee $@.new
	mv $@.new $@

# Patched sources: release 1.1's copy with the 1.3 patches on top
$(RELEASE_DIR)/source.inputs: $(ECO_SOURCE)/patched $(RELEASE_PATCHES) $(shell find $(ECO_COPIED) -type f)
$(RELEASE_SOURCE)/patched: $(RELEASE_DIR)/source.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $(@D)
	for patch in $(RELEASE_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -d $(@D) --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done > $(@D)/patch.log
	cat $(@D)/patch.log
	touch $@
$(RELEASE_TOP_RTL) $(RELEASE_TILE_RTL): $(RELEASE_SOURCE)/patched

# Synthesis of the patched top, with release 1.0's script, constraints and
# tile view
$(RELEASE_TOP_DIR)/synth.inputs: $(RELEASE_TOP_RTL) $(TOP_TILE_LIB) constraints/jec_top.sdc tools/synth.tcl $(TOP_SETUP)
$(RELEASE_TOP_NETLIST): $(RELEASE_TOP_DIR)/synth.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_VIEWS) $(call SYNTHESIZE,$(TOP_FLOW),$(@D),$(RELEASE_TOP_RTL),$(@D)/synth.log) || (tail -20 $(@D)/synth.log; false)

# Changed cones. The patch changes the next state of these registers and
# ports, adds seven registers and drops IN_USE's synchronizer.
RELEASE_SLAVE_REGISTERS := commit_request releasing full[0] full[1] write_buffer serve_buffer active \
  commit_buffer commit_macro[0] commit_macro[1] $(foreach bit,0 1 2 3 4 5,commit_address[$(bit)]) \
  ahb_hreadyout ahb_hresp $(foreach bit,0 1 2 3,read_select[$(bit)]) data_tree_write error[3] u_payload_gate.u_icg
RELEASE_REGISTERS := $(addprefix u_ahb_slave.,$(RELEASE_SLAVE_REGISTERS)) \
  u_rotation.write_strobe u_rotation.commit_acknowledge u_rotation.in_use u_rotation.u_sync_active.stage1
RELEASE_NEW_REGISTERS := $(addprefix u_ahb_slave.,commit_switch in_use switch_check switch_ensemble quiet[0] quiet[1] quiet[2])
RELEASE_REMOVED_REGISTERS := u_core_status.u_sync_in_use.stage1 u_core_status.u_sync_in_use.stage2
RELEASE_PORTS := ahb_hrdata[0] ahb_hrdata[1]
quoted = $(foreach word,$(1),'$(word)')

$(RELEASE_TOP_DIR)/cones.inputs: $(TOP_NETLIST) $(RELEASE_TOP_NETLIST) scripts/eco_cones.py scripts/netlist.py \
  $(TOP_FLOW)/release_1_3.mk
$(RELEASE_TOP_DIR)/cones/cones.tcl: $(RELEASE_TOP_DIR)/cones.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(TOP_NETLIST) --new $(RELEASE_TOP_NETLIST) --top jec_top \
	  --lef $(TOP_CELL_LEFS) $(TOP_TILE_LEF) --registers $(call quoted,$(RELEASE_REGISTERS)) \
	  --new-registers $(call quoted,$(RELEASE_NEW_REGISTERS)) --removed-registers $(call quoted,$(RELEASE_REMOVED_REGISTERS)) \
	  --ports $(call quoted,$(RELEASE_PORTS)) --anchors --tcl $@ | tee $(@D)/cones.log

# ECO stage on release 1.2's routed top: renamed registers, the new
# registers on spare flops within reach, the new cones in, dead logic out,
# new cells placed with the start cells locked, touched nets routed, hold
# repair on extracted wires and fill. Routing takes eight threads.
RELEASE_SPARE_REACH_UM := 30
RELEASE_HOLD_MARGIN_PS := 5
$(RELEASE_TOP_DIR)/eco.inputs: $(SPARE_TOP_DB) $(SPARE_TOP_DIR)/spare/spare.spef $(RELEASE_TOP_DIR)/cones/cones.tcl \
  $(SPARE_TILE_VIEWS) $(TOP_SETUP) flow/common/corners.tcl $(TOP_FLOW)/eco_1_3.tcl tools/routing.tcl $(TOP_FLOW)/clock.tcl \
  $(TOP_FLOW)/fences.tcl flow/common/layers.tcl flow/common/report.tcl constraints/jec_top.sdc $(TOP_FLOW)/release_1_3.mk \
  $(RELEASE_DIR)/release_1_2/checked
$(RELEASE_TOP_DB): private TOOL_THREADS := 8
$(RELEASE_TOP_DB): $(RELEASE_TOP_DIR)/eco.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(@D) START_DB=$(SPARE_TOP_DB) START_SPEF=$(SPARE_TOP_DIR)/spare/spare.spef \
	  CONES=$(RELEASE_TOP_DIR)/cones/cones.tcl SPARE_REACH_UM=$(RELEASE_SPARE_REACH_UM) HOLD_MARGIN_PS=$(RELEASE_HOLD_MARGIN_PS) \
	  $(call LAYOUT,$(TOP_FLOW)/eco_1_3.tcl,$(@D)/eco.log) || (tail -20 $(@D)/eco.log; false)
	grep -E '^(Eco|Repair|Route|Fence):' $(@D)/eco.log
	sed -n '/^Core:/,/^Worst hold/p' $(@D)/placed.rpt
$(RELEASE_TOP_DIR)/eco/eco.def $(RELEASE_TOP_DIR)/eco/eco.v $(RELEASE_TOP_DIR)/eco/eco.spef: $(RELEASE_TOP_DB)

# Layout stream with the 1.2 tile
$(RELEASE_TOP_DIR)/gds.inputs: $(RELEASE_TOP_DIR)/eco/eco.def $(SPARE_TILE_DIR)/gds/jec_tile.gds \
  $(SPARE_TILE_DIR)/abstract/lef_unchanged flow/common/stream.py
$(RELEASE_TOP_DIR)/gds/jec_top.gds: $(RELEASE_TOP_DIR)/gds.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	TOP=jec_top DEF=$(RELEASE_TOP_DIR)/eco/eco.def GDS=$@ TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(abspath $(SPARE_TILE_DIR)/abstract/jec_tile.lef)" \
	  CELL_GDS="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  BLOCK_GDS=$(SPARE_TILE_DIR)/gds/jec_tile.gds EMPTY_CELLS=fakeram7_64x256 \
	  klayout -zz -r flow/common/stream.py > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; false)
	grep -E '^Stream:' $(@D)/stream.log

# VIEWS
# Every view of the 1.3 top, written from its database as release 1.0's were.
# Its abstract and pin list must equal release 1.0's.
RELEASE_TOP_VIEW_DIR := $(RELEASE_TOP_DIR)/views
release-top-views: $(addprefix $(RELEASE_TOP_VIEW_DIR)/jec_top,.gds .lef _pins.csv .v _pwr.v \
  $(foreach view,slow typical fast,_$(view).spef _$(view).lib) $(foreach mode,func shift,_$(mode).sdc)) \
  $(addprefix $(RELEASE_TOP_VIEW_DIR)/jec_tile,.lef .v _pwr.v $(foreach view,slow typical fast,_$(view).spef _$(view).lib)) \
  $(foreach view,slow typical fast,$(RELEASE_TOP_VIEW_DIR)/ports_$(view).rpt) $(RELEASE_TOP_VIEW_DIR)/abstract_unchanged

$(RELEASE_TOP_DIR)/views.inputs: $(RELEASE_TOP_DB) $(TOP_DIR)/floorplan/bumps.csv $(SPARE_TILE_VIEWS) $(TOP_SETUP) \
  $(TOP_FLOW)/views.tcl
$(RELEASE_TOP_VIEW_DIR)/jec_top.lef: $(RELEASE_TOP_DIR)/views.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(@D) ROUTED_DB=$(RELEASE_TOP_DB) BUMPS=$(TOP_DIR)/floorplan/bumps.csv \
	  $(call LAYOUT,$(TOP_FLOW)/views.tcl,$(@D)/views.log) || (tail -20 $(@D)/views.log; false)
	grep -E '^Views:' $(@D)/views.log
$(addprefix $(RELEASE_TOP_VIEW_DIR)/jec_top,_pins.csv .v _pwr.v): $(RELEASE_TOP_VIEW_DIR)/jec_top.lef

$(RELEASE_TOP_VIEW_DIR)/abstract_unchanged: $(RELEASE_TOP_VIEW_DIR)/jec_top.lef $(RELEASE_TOP_VIEW_DIR)/jec_top_pins.csv \
  $(TOP_VIEW_DIR)/jec_top.lef $(TOP_VIEW_DIR)/jec_top_pins.csv
	cmp $(RELEASE_TOP_VIEW_DIR)/jec_top.lef $(TOP_VIEW_DIR)/jec_top.lef || (echo "FAIL the 1.3 top's abstract differs from release 1.0's"; false)
	cmp $(RELEASE_TOP_VIEW_DIR)/jec_top_pins.csv $(TOP_VIEW_DIR)/jec_top_pins.csv || (echo "FAIL the 1.3 top's pins differ from release 1.0's"; false)
	sha256sum $^ > $@

$(RELEASE_TOP_VIEW_DIR)/jec_top.gds: $(RELEASE_TOP_DIR)/gds/jec_top.gds $(RELEASE_TOP_VIEW_DIR)/jec_top.lef
	cp $< $@

$(RELEASE_TOP_DIR)/views_model.inputs: $(RELEASE_TOP_DB) $(SPARE_TILE_VIEWS) $(TOP_SETUP) flow/common/corners.tcl \
  $(TOP_FLOW)/views_model.tcl $(TOP_FLOW)/clock.tcl $(TOP_VIEW_SDC_func) $(TOP_VIEW_SDC_shift)
$(RELEASE_TOP_VIEW_DIR)/jec_top.spef: $(RELEASE_TOP_DIR)/views_model.inputs $(RELEASE_TOP_VIEW_DIR)/jec_top.lef
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(RELEASE_TOP_DIR) CORNER=SS ROUTED_DB=$(RELEASE_TOP_DB) SDC=$(TOP_VIEW_SDC_func) WRITTEN_SPEF=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/spef.log) || (tail -20 $(@D)/spef.log; false)
	grep -E '^Views:' $(@D)/spef.log
$(RELEASE_TOP_VIEW_DIR)/jec_top_%.spef: $(RELEASE_TOP_VIEW_DIR)/jec_top.spef
	cp $< $@

$(RELEASE_TOP_VIEW_DIR)/model.sdc: $(TOP_VIEW_DIR)/model.sdc $(RELEASE_TOP_VIEW_DIR)/jec_top.lef
	cp $< $@
$(RELEASE_TOP_VIEW_DIR)/jec_top_%.lib: $(RELEASE_TOP_DIR)/views_model.inputs $(RELEASE_TOP_VIEW_DIR)/model.sdc \
  $(RELEASE_TOP_VIEW_DIR)/jec_top.spef
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(RELEASE_TOP_DIR) CORNER=$(VIEW_CORNER_$*) ROUTED_DB=$(RELEASE_TOP_DB) \
	  SPEF=$(RELEASE_TOP_VIEW_DIR)/jec_top.spef SDC=$(RELEASE_TOP_VIEW_DIR)/model.sdc LIBRARY=jec_top_$* LIBERTY=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/model_$*.log) || (tail -20 $(@D)/model_$*.log; false)
	grep -m1 'library (' $@
$(RELEASE_TOP_VIEW_DIR)/ports_%.rpt: $(RELEASE_TOP_DIR)/views_model.inputs $(RELEASE_TOP_VIEW_DIR)/jec_top.spef
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(RELEASE_TOP_DIR) CORNER=$(VIEW_CORNER_$*) ROUTED_DB=$(RELEASE_TOP_DB) \
	  SPEF=$(RELEASE_TOP_VIEW_DIR)/jec_top.spef SDC=$(TOP_VIEW_SDC_func) PORT_REPORT=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/ports_$*.log) || (tail -20 $(@D)/ports_$*.log; false)
	cat $@
$(RELEASE_TOP_VIEW_DIR)/jec_top_%.sdc: $(RELEASE_TOP_DIR)/views_model.inputs $(RELEASE_TOP_VIEW_DIR)/jec_top.lef
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(RELEASE_TOP_DIR) CORNER=SS ROUTED_DB=$(RELEASE_TOP_DB) SDC=$(TOP_VIEW_SDC_$*) WRITTEN_SDC=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/sdc_$*.log) || (tail -20 $(@D)/sdc_$*.log; false)
	grep -m1 'create_clock' $@

$(RELEASE_TOP_VIEW_DIR)/jec_tile.lef $(RELEASE_TOP_VIEW_DIR)/jec_tile.v $(RELEASE_TOP_VIEW_DIR)/jec_tile_pwr.v \
  $(foreach view,slow typical fast,$(RELEASE_TOP_VIEW_DIR)/jec_tile_$(view).lib): $(RELEASE_TOP_VIEW_DIR)/%: \
  $(SPARE_TILE_DIR)/abstract/% $(RELEASE_TOP_VIEW_DIR)/jec_top.lef
	cp $< $@
$(RELEASE_TOP_VIEW_DIR)/jec_tile_%.spef: $(SPARE_TILE_DIR)/spare/spare.spef $(RELEASE_TOP_VIEW_DIR)/jec_top.lef
	cp $< $@

# FLAT TIMING
# The 1.3 top with the 1.2 tile's netlist and SPEF in all sixteen places,
# each mode and corner in a session of its own
RELEASE_FLAT_DIR := $(RELEASE_TOP_DIR)/flat
RELEASE_FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(RELEASE_FLAT_DIR)/timing_$(mode)_$(corner).rpt))
release-top-flat: $(foreach corner,$(FLAT_CORNERS),$(RELEASE_FLAT_DIR)/timing_$(corner).rpt)

$(RELEASE_TOP_DIR)/flat.inputs: $(RELEASE_TOP_DB) $(RELEASE_TOP_DIR)/eco/eco.v $(RELEASE_TOP_DIR)/eco/eco.spef \
  $(SPARE_TILE_DIR)/spare/spare.odb $(SPARE_TILE_DIR)/spare/spare.spef $(SPARE_TILE_VIEWS) \
  $(TOP_SETUP) $(TILE_FLOW)/setup.tcl $(TOP_FLOW)/clock.tcl $(TILE_FLOW)/clock.tcl scripts/flat_timing.tcl \
  $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_$(mode)) $(FLAT_TILE_SDC_$(mode)))
$(RELEASE_FLAT_REPORTS): $(RELEASE_FLAT_DIR)/timing_%.rpt: $(RELEASE_TOP_DIR)/flat.inputs
	mkdir -p $(@D) && rm -f $@ $(@D)/timing_$*_failed.rpt
	$(SPARE_TOP_VIEWS) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  SDC=$(FLAT_SDC_$(firstword $(subst _, ,$*))) TILE_SDC=$(FLAT_TILE_SDC_$(firstword $(subst _, ,$*))) \
	  TOP_NETLIST=$(RELEASE_TOP_DIR)/eco/eco.v TOP_SPEF=$(RELEASE_TOP_DIR)/eco/eco.spef \
	  TILE_NETLIST=$(SPARE_TILE_DIR)/abstract/jec_tile.v TILE_SPEF=$(SPARE_TILE_DIR)/spare/spare.spef REPORT=$@ \
	  $(call LAYOUT,scripts/flat_timing.tcl,$(@D)/timing_$*.log) \
	  || (grep -h '^FAIL' $(@D)/timing_$*.log || (tail -20 $(@D)/timing_$*.log; echo "FAIL flat $(subst _, ,$*): the session stopped without a verdict"); \
	  if [ -f $@ ]; then mv $@ $(@D)/timing_$*_failed.rpt; fi; false)
	sed -n '1,/^$$/p' $@
$(foreach corner,$(FLAT_CORNERS),$(RELEASE_FLAT_DIR)/timing_$(corner).rpt): $(RELEASE_FLAT_DIR)/timing_%.rpt: \
  $(foreach mode,$(FLAT_MODES),$(RELEASE_FLAT_DIR)/timing_$(mode)_%.rpt)
	sed -s -n '1,/^$$/p' $^ > $@

# OWN CHECKS
# Release 1.2's checks on the 1.3 sources and bench, with the 1.2 tile and the
# 1.3 top
release-checks: $(RELEASE_SOURCE)/patched $(SPARE_TILE_DIR)/spare/spare.odb $(RELEASE_TOP_DB) $(SPARE_TILE_VIEWS)
	$(MAKE) checks CHECKS_DIR=$(RELEASE_DIR)/checks TILE_RTL="$(RELEASE_TILE_RTL)" TOP_RTL="$(RELEASE_TOP_RTL)" \
	  TOP_VIEWS="$(SPARE_TOP_VIEWS)" \
	  CHECK_CONTROL_RTL=$(RELEASE_SOURCE)/rtl/jec_tile_control.sv CHECK_BENCH_LIST=$(RELEASE_SOURCE)/tb/jec_top_tb.f \
	  CHECK_TILE_NETLIST=$(SPARE_TILE_DIR)/spare/spare.v CHECK_TILE_DEF=$(SPARE_TILE_DIR)/spare/spare.def \
	  POWER_TILE_SPEF=$(SPARE_TILE_DIR)/spare/spare.spef \
	  CHECK_TOP_NETLIST=$(RELEASE_TOP_DIR)/eco/eco.v CHECK_TOP_DEF=$(RELEASE_TOP_DIR)/eco/eco.def \
	  CHECK_TILE_FLOORPLAN_DEF=$(SPARE_TILE_DIR)/spare/spare.def CHECK_TOP_ROUTED_DEF=$(RELEASE_TOP_DIR)/eco/eco.def \
	  POWER_TOP_DB=$(RELEASE_TOP_DB) POWER_TOP_SPEF=$(RELEASE_TOP_DIR)/eco/eco.spef CHECK_FENCE_DB=$(RELEASE_TOP_DB)

# SRAM WRITES ACROSS A CORE RESET
# The SRAM write watch with its check of the fabric's request, on the 1.3 RTL,
# where it must pass, and on release 1.2's RTL, where it must fail.
RELEASE_WATCH := $(RELEASE_SOURCE)/tests/jec_commit_write_tb.sv
RELEASE_WATCH_RTL = $(filter %.sv,$(shell grep -v '^models/' $(1)/tb/jec_top_tb.f | sed 's|^build/[a-z_0-9]*/source/|$(1)/|')) \
  models/ICGx1_ASAP7_75t_R.sv models/fakeram7_64x256.sv
.PHONY: release-commit-write release-commit-write-on-1-2
release-commit-write: $(RELEASE_DIR)/commit_write/passed
release-commit-write-on-1-2: $(RELEASE_DIR)/commit_write_1_2/failed

$(RELEASE_DIR)/commit_write/passed: $(RELEASE_SOURCE)/patched tools/checks.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(CHECK_SIM) $(call RELEASE_WATCH_RTL,$(RELEASE_SOURCE)) $(RELEASE_WATCH) --top jec_commit_write_tb \
	  > $(@D)/watch.log 2>&1 || (grep -m5 'BENCH FAIL' $(@D)/watch.log; tail -3 $(@D)/watch.log; false)
	grep -x 'BENCH PASS' $(@D)/watch.log > $@

$(RELEASE_DIR)/commit_write_1_2/failed: $(RELEASE_SOURCE)/patched $(ECO_SOURCE)/patched tools/checks.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(CHECK_SIM) $(call RELEASE_WATCH_RTL,$(ECO_SOURCE)) $(RELEASE_WATCH) --top jec_commit_write_tb \
	  > $(@D)/watch.log 2>&1 || true
	grep -m3 'BENCH FAIL' $(@D)/watch.log
	! grep -q '^BENCH PASS' $(@D)/watch.log
	grep -c 'BENCH FAIL at' $(@D)/watch.log > $@

# PICTURE
# The routed 1.3 top with the places of the ECO's new cells ringed, for the
# README
.PHONY: release-pictures
release-pictures: $(RELEASE_TOP_DIR)/eco/eco.def $(SPARE_TOP_DIR)/spare/spare.def $(SPARE_TILE_VIEWS)
	mkdir -p $(RELEASE_TOP_DIR)/image
	python3 scripts/eco_table.py --start $(SPARE_TOP_DIR)/spare/spare.def --final $(RELEASE_TOP_DIR)/eco/eco.def \
	  --csv $(RELEASE_TOP_DIR)/image/eco_cells.csv
	$(SPARE_TOP_VIEWS) DEF=$(RELEASE_TOP_DIR)/eco/eco.def IMAGE=$(RELEASE_TOP_DIR)/image/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(TOP_FLOW)/spare_picture.tcl > $(RELEASE_TOP_DIR)/image/routed.log 2>&1 \
	  || (tail -5 $(RELEASE_TOP_DIR)/image/routed.log; false)
	python3 scripts/spare_picture.py $(RELEASE_TOP_DIR)/image/routed.png runs/jec_top_1_3_routed.png \
	  --spares $(RELEASE_TOP_DIR)/image/eco_cells.csv \
	  --die-height $$(grep -o 'Picture: die .*' $(RELEASE_TOP_DIR)/image/routed.log | cut -d' ' -f6)
