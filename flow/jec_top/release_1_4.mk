# TOP ECO OF RELEASE 1.4
# Included by the root Makefile after release 1.3's fragment. The patches in
# eco/release_1_4/ go onto a copy of release 1.3's patched sources, whose top
# synthesis gives the changed cones, and release 1.3's ECO script edits
# release 1.3's routed top again.

R14_DIR := $(BUILD)/release_1_4
R14_SOURCE := $(R14_DIR)/source
R14_PATCHES := $(sort $(wildcard eco/release_1_4/*.patch))
R14_TOP_RTL := $(addprefix $(R14_SOURCE)/,$(TOP_RTL))
R14_TILE_RTL := $(addprefix $(R14_SOURCE)/,$(TILE_RTL))
R14_TOP_DIR := $(R14_DIR)/jec_top
R14_TOP_NETLIST := $(R14_TOP_DIR)/synth/jec_top.v
R14_TOP_DB := $(R14_TOP_DIR)/eco/eco.odb

.PHONY: release-1-4-source release-1-4-synth release-1-4-top release-1-4-top-gds release-1-3-checksums
release-1-4-source: $(R14_SOURCE)/patched
release-1-4-synth: $(R14_TOP_NETLIST)
release-1-4-top: $(R14_TOP_DB)
release-1-4-top-gds: $(R14_TOP_DIR)/gds/jec_top.gds

# RELEASE 1.3
# The ECO starts from release 1.3's routed top, which must come out with the
# checksums of run r35.
release-1-3-checksums: $(R14_DIR)/release_1_3/checked
$(R14_DIR)/release_1_3/checked: eco/release_1_3.sha256 $(RELEASE_TOP_DIR)/eco/eco.def
	mkdir -p $(@D)
	sha256sum -c eco/release_1_3.sha256 | tee $@.new
	mv $@.new $@

# Patched sources: release 1.3's copy with the 1.4 patches on top
$(R14_DIR)/source.inputs: $(RELEASE_SOURCE)/patched $(RELEASE_DIR)/source.inputs $(R14_PATCHES)
$(R14_SOURCE)/patched: $(R14_DIR)/source.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(addprefix $(RELEASE_SOURCE)/,$(ECO_COPIED)) $(@D)
	for patch in $(R14_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -d $(@D) --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done > $(@D)/patch.log
	cat $(@D)/patch.log
	touch $@
$(R14_TOP_RTL) $(R14_TILE_RTL): $(R14_SOURCE)/patched

# Synthesis of the patched top, with release 1.0's script, constraints and
# tile view
$(R14_TOP_DIR)/synth.inputs: $(R14_TOP_RTL) $(TOP_TILE_LIB) constraints/jec_top.sdc tools/synth.tcl $(TOP_SETUP)
$(R14_TOP_NETLIST): $(R14_TOP_DIR)/synth.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_VIEWS) $(call SYNTHESIZE,$(TOP_FLOW),$(@D),$(R14_TOP_RTL),$(@D)/synth.log) || (tail -20 $(@D)/synth.log; false)

# Changed cones. The patch changes when a request may rise and what a reset of
# both domains leaves in switch_check, puts a five-edge history of that reset
# in place of the quiet counter and adds the flag of a long one. The old
# netlist is the one that release 1.3's ECO wrote, whose names are the routed
# top's.
R14_SLAVE_REGISTERS := commit_request commit_switch switch_ensemble switch_check u_payload_gate.u_icg
R14_REGISTERS := $(addprefix u_ahb_slave.,$(R14_SLAVE_REGISTERS))
R14_NEW_REGISTERS := $(foreach bit,0 1 2 3 4,u_ahb_slave.reset_history[$(bit)]) u_ahb_slave.zero_taken
R14_REMOVED_REGISTERS := $(foreach bit,0 1 2,u_ahb_slave.quiet[$(bit)])

$(R14_TOP_DIR)/cones.inputs: $(RELEASE_TOP_DIR)/eco/eco.v $(R14_TOP_NETLIST) scripts/eco_cones.py scripts/netlist.py \
  $(TOP_FLOW)/release_1_4.mk
$(R14_TOP_DIR)/cones/cones.tcl: $(R14_TOP_DIR)/cones.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(RELEASE_TOP_DIR)/eco/eco.v --new $(R14_TOP_NETLIST) --top jec_top \
	  --lef $(TOP_CELL_LEFS) $(TOP_TILE_LEF) --registers $(call quoted,$(R14_REGISTERS)) \
	  --new-registers $(call quoted,$(R14_NEW_REGISTERS)) --removed-registers $(call quoted,$(R14_REMOVED_REGISTERS)) \
	  --anchors --prefix eco_1_4 --tcl $@ > $(@D)/cones.log; status=$$?; cat $(@D)/cones.log; exit $$status

# ECO stage on release 1.3's routed top, with release 1.3's script and
# settings. Routing takes eight threads.
$(R14_TOP_DIR)/eco.inputs: $(RELEASE_TOP_DB) $(RELEASE_TOP_DIR)/eco/eco.spef $(R14_TOP_DIR)/cones/cones.tcl \
  $(SPARE_TILE_VIEWS) $(TOP_SETUP) flow/common/corners.tcl $(TOP_FLOW)/eco_1_3.tcl tools/routing.tcl $(TOP_FLOW)/clock.tcl \
  $(TOP_FLOW)/fences.tcl flow/common/layers.tcl flow/common/report.tcl constraints/jec_top.sdc $(TOP_FLOW)/release_1_4.mk \
  $(R14_DIR)/release_1_3/checked
$(R14_TOP_DB): private TOOL_THREADS := 8
$(R14_TOP_DB): $(R14_TOP_DIR)/eco.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(@D) START_DB=$(RELEASE_TOP_DB) START_SPEF=$(RELEASE_TOP_DIR)/eco/eco.spef \
	  CONES=$(R14_TOP_DIR)/cones/cones.tcl SPARE_REACH_UM=$(RELEASE_SPARE_REACH_UM) HOLD_MARGIN_PS=$(RELEASE_HOLD_MARGIN_PS) \
	  $(call LAYOUT,$(TOP_FLOW)/eco_1_3.tcl,$(@D)/eco.log) || (tail -20 $(@D)/eco.log; false)
	grep -E '^(Eco|Repair|Route|Fence):' $(@D)/eco.log
	sed -n '/^Core:/,/^Worst hold/p' $(@D)/placed.rpt
$(R14_TOP_DIR)/eco/eco.def $(R14_TOP_DIR)/eco/eco.v $(R14_TOP_DIR)/eco/eco.spef: $(R14_TOP_DB)

# Layout stream with the 1.2 tile
$(R14_TOP_DIR)/gds.inputs: $(R14_TOP_DIR)/eco/eco.def $(SPARE_TILE_DIR)/gds/jec_tile.gds \
  $(SPARE_TILE_DIR)/abstract/lef_unchanged flow/common/stream.py
$(R14_TOP_DIR)/gds/jec_top.gds: $(R14_TOP_DIR)/gds.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	TOP=jec_top DEF=$(R14_TOP_DIR)/eco/eco.def GDS=$@ TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(abspath $(SPARE_TILE_DIR)/abstract/jec_tile.lef)" \
	  CELL_GDS="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  BLOCK_GDS=$(SPARE_TILE_DIR)/gds/jec_tile.gds EMPTY_CELLS=fakeram7_64x256 \
	  klayout -zz -r flow/common/stream.py > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; false)
	grep -E '^Stream:' $(@D)/stream.log

# VIEWS
# Every view of the 1.4 top, written from its database as release 1.0's were.
# Its abstract and pin list must equal release 1.0's.
R14_TOP_VIEW_DIR := $(R14_TOP_DIR)/views
.PHONY: release-1-4-top-views
release-1-4-top-views: $(addprefix $(R14_TOP_VIEW_DIR)/jec_top,.gds .lef _pins.csv .v _pwr.v \
  $(foreach view,slow typical fast,_$(view).spef _$(view).lib) $(foreach mode,func shift,_$(mode).sdc)) \
  $(addprefix $(R14_TOP_VIEW_DIR)/jec_tile,.lef .v _pwr.v $(foreach view,slow typical fast,_$(view).spef _$(view).lib)) \
  $(foreach view,slow typical fast,$(R14_TOP_VIEW_DIR)/ports_$(view).rpt) $(R14_TOP_VIEW_DIR)/abstract_unchanged

$(R14_TOP_DIR)/views.inputs: $(R14_TOP_DB) $(TOP_DIR)/floorplan/bumps.csv $(SPARE_TILE_VIEWS) $(TOP_SETUP) \
  $(TOP_FLOW)/views.tcl
$(R14_TOP_VIEW_DIR)/jec_top.lef: $(R14_TOP_DIR)/views.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(@D) ROUTED_DB=$(R14_TOP_DB) BUMPS=$(TOP_DIR)/floorplan/bumps.csv \
	  $(call LAYOUT,$(TOP_FLOW)/views.tcl,$(@D)/views.log) || (tail -20 $(@D)/views.log; false)
	grep -E '^Views:' $(@D)/views.log
$(addprefix $(R14_TOP_VIEW_DIR)/jec_top,_pins.csv .v _pwr.v): $(R14_TOP_VIEW_DIR)/jec_top.lef

$(R14_TOP_VIEW_DIR)/abstract_unchanged: $(R14_TOP_VIEW_DIR)/jec_top.lef $(R14_TOP_VIEW_DIR)/jec_top_pins.csv \
  $(TOP_VIEW_DIR)/jec_top.lef $(TOP_VIEW_DIR)/jec_top_pins.csv
	cmp $(R14_TOP_VIEW_DIR)/jec_top.lef $(TOP_VIEW_DIR)/jec_top.lef || (echo "FAIL the 1.4 top's abstract differs from release 1.0's"; false)
	cmp $(R14_TOP_VIEW_DIR)/jec_top_pins.csv $(TOP_VIEW_DIR)/jec_top_pins.csv || (echo "FAIL the 1.4 top's pins differ from release 1.0's"; false)
	sha256sum $^ > $@

$(R14_TOP_VIEW_DIR)/jec_top.gds: $(R14_TOP_DIR)/gds/jec_top.gds $(R14_TOP_VIEW_DIR)/jec_top.lef
	cp $< $@

# Each corner's view in a session of its own
$(R14_TOP_DIR)/views_model.inputs: $(R14_TOP_DB) $(SPARE_TILE_VIEWS) $(TOP_SETUP) flow/common/corners.tcl \
  $(TOP_FLOW)/views_model.tcl $(TOP_FLOW)/clock.tcl $(TOP_VIEW_SDC_func) $(TOP_VIEW_SDC_shift)
$(R14_TOP_VIEW_DIR)/jec_top.spef: $(R14_TOP_DIR)/views_model.inputs $(R14_TOP_VIEW_DIR)/jec_top.lef
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(R14_TOP_DIR) CORNER=SS ROUTED_DB=$(R14_TOP_DB) SDC=$(TOP_VIEW_SDC_func) WRITTEN_SPEF=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/spef.log) || (tail -20 $(@D)/spef.log; false)
	grep -E '^Views:' $(@D)/spef.log
$(R14_TOP_VIEW_DIR)/jec_top_%.spef: $(R14_TOP_VIEW_DIR)/jec_top.spef
	cp $< $@

$(R14_TOP_VIEW_DIR)/model.sdc: $(TOP_VIEW_DIR)/model.sdc $(R14_TOP_VIEW_DIR)/jec_top.lef
	cp $< $@
$(R14_TOP_VIEW_DIR)/jec_top_%.lib: $(R14_TOP_DIR)/views_model.inputs $(R14_TOP_VIEW_DIR)/model.sdc \
  $(R14_TOP_VIEW_DIR)/jec_top.spef
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(R14_TOP_DIR) CORNER=$(VIEW_CORNER_$*) ROUTED_DB=$(R14_TOP_DB) \
	  SPEF=$(R14_TOP_VIEW_DIR)/jec_top.spef SDC=$(R14_TOP_VIEW_DIR)/model.sdc LIBRARY=jec_top_$* LIBERTY=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/model_$*.log) || (tail -20 $(@D)/model_$*.log; false)
	grep -m1 'library (' $@
$(R14_TOP_VIEW_DIR)/ports_%.rpt: $(R14_TOP_DIR)/views_model.inputs $(R14_TOP_VIEW_DIR)/jec_top.spef
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(R14_TOP_DIR) CORNER=$(VIEW_CORNER_$*) ROUTED_DB=$(R14_TOP_DB) \
	  SPEF=$(R14_TOP_VIEW_DIR)/jec_top.spef SDC=$(TOP_VIEW_SDC_func) PORT_REPORT=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/ports_$*.log) || (tail -20 $(@D)/ports_$*.log; false)
	cat $@
$(R14_TOP_VIEW_DIR)/jec_top_%.sdc: $(R14_TOP_DIR)/views_model.inputs $(R14_TOP_VIEW_DIR)/jec_top.lef
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(R14_TOP_DIR) CORNER=SS ROUTED_DB=$(R14_TOP_DB) SDC=$(TOP_VIEW_SDC_$*) WRITTEN_SDC=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/sdc_$*.log) || (tail -20 $(@D)/sdc_$*.log; false)
	grep -m1 'create_clock' $@

$(R14_TOP_VIEW_DIR)/jec_tile.lef $(R14_TOP_VIEW_DIR)/jec_tile.v $(R14_TOP_VIEW_DIR)/jec_tile_pwr.v \
  $(foreach view,slow typical fast,$(R14_TOP_VIEW_DIR)/jec_tile_$(view).lib): $(R14_TOP_VIEW_DIR)/%: \
  $(SPARE_TILE_DIR)/abstract/% $(R14_TOP_VIEW_DIR)/jec_top.lef
	cp $< $@
$(R14_TOP_VIEW_DIR)/jec_tile_%.spef: $(SPARE_TILE_DIR)/spare/spare.spef $(R14_TOP_VIEW_DIR)/jec_top.lef
	cp $< $@

# FLAT TIMING
# The 1.4 top with the 1.2 tile's netlist and SPEF in all sixteen places,
# each mode and corner in a session of its own
R14_FLAT_DIR := $(R14_TOP_DIR)/flat
R14_FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(R14_FLAT_DIR)/timing_$(mode)_$(corner).rpt))
.PHONY: release-1-4-top-flat
release-1-4-top-flat: $(foreach corner,$(FLAT_CORNERS),$(R14_FLAT_DIR)/timing_$(corner).rpt)

$(R14_TOP_DIR)/flat.inputs: $(R14_TOP_DB) $(R14_TOP_DIR)/eco/eco.v $(R14_TOP_DIR)/eco/eco.spef \
  $(SPARE_TILE_DIR)/spare/spare.odb $(SPARE_TILE_DIR)/spare/spare.spef $(SPARE_TILE_VIEWS) \
  $(TOP_SETUP) $(TILE_FLOW)/setup.tcl $(TOP_FLOW)/clock.tcl $(TILE_FLOW)/clock.tcl scripts/flat_timing.tcl \
  $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_$(mode)) $(FLAT_TILE_SDC_$(mode)))
$(R14_FLAT_REPORTS): $(R14_FLAT_DIR)/timing_%.rpt: $(R14_TOP_DIR)/flat.inputs
	mkdir -p $(@D) && rm -f $@ $(@D)/timing_$*_failed.rpt
	$(SPARE_TOP_VIEWS) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  SDC=$(FLAT_SDC_$(firstword $(subst _, ,$*))) TILE_SDC=$(FLAT_TILE_SDC_$(firstword $(subst _, ,$*))) \
	  TOP_NETLIST=$(R14_TOP_DIR)/eco/eco.v TOP_SPEF=$(R14_TOP_DIR)/eco/eco.spef \
	  TILE_NETLIST=$(SPARE_TILE_DIR)/abstract/jec_tile.v TILE_SPEF=$(SPARE_TILE_DIR)/spare/spare.spef REPORT=$@ \
	  $(call LAYOUT,scripts/flat_timing.tcl,$(@D)/timing_$*.log) \
	  || (grep -h '^FAIL' $(@D)/timing_$*.log || (tail -20 $(@D)/timing_$*.log; echo "FAIL flat $(subst _, ,$*): the session stopped without a verdict"); \
	  if [ -f $@ ]; then mv $@ $(@D)/timing_$*_failed.rpt; fi; false)
	sed -n '1,/^$$/p' $@
$(foreach corner,$(FLAT_CORNERS),$(R14_FLAT_DIR)/timing_$(corner).rpt): $(R14_FLAT_DIR)/timing_%.rpt: \
  $(foreach mode,$(FLAT_MODES),$(R14_FLAT_DIR)/timing_$(mode)_%.rpt)
	sed -s -n '1,/^$$/p' $^ > $@

# OWN CHECKS
# Release 1.2's checks on the 1.4 sources and bench, with the 1.2 tile and the
# 1.4 top
.PHONY: release-1-4-checks
release-1-4-checks: $(R14_SOURCE)/patched $(SPARE_TILE_DIR)/spare/spare.odb $(R14_TOP_DB) $(SPARE_TILE_VIEWS)
	$(MAKE) checks CHECKS_DIR=$(R14_DIR)/checks TILE_RTL="$(R14_TILE_RTL)" TOP_RTL="$(R14_TOP_RTL)" \
	  TOP_VIEWS="$(SPARE_TOP_VIEWS)" \
	  CHECK_CONTROL_RTL=$(R14_SOURCE)/rtl/jec_tile_control.sv CHECK_BENCH_LIST=$(R14_SOURCE)/tb/jec_top_tb.f \
	  CHECK_TILE_NETLIST=$(SPARE_TILE_DIR)/spare/spare.v CHECK_TILE_DEF=$(SPARE_TILE_DIR)/spare/spare.def \
	  POWER_TILE_SPEF=$(SPARE_TILE_DIR)/spare/spare.spef \
	  CHECK_TOP_NETLIST=$(R14_TOP_DIR)/eco/eco.v CHECK_TOP_DEF=$(R14_TOP_DIR)/eco/eco.def \
	  CHECK_TILE_FLOORPLAN_DEF=$(SPARE_TILE_DIR)/spare/spare.def CHECK_TOP_ROUTED_DEF=$(R14_TOP_DIR)/eco/eco.def \
	  POWER_TOP_DB=$(R14_TOP_DB) POWER_TOP_SPEF=$(R14_TOP_DIR)/eco/eco.spef CHECK_FENCE_DB=$(R14_TOP_DB)

# SRAM WRITES ACROSS A CORE RESET
# The SRAM write watch with its check of the fabric's request, on the 1.4 RTL
.PHONY: release-1-4-commit-write
release-1-4-commit-write: $(R14_DIR)/commit_write/passed
$(R14_DIR)/commit_write/passed: $(R14_SOURCE)/patched tools/checks.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(CHECK_SIM) $(call RELEASE_WATCH_RTL,$(R14_SOURCE)) $(R14_SOURCE)/tests/jec_commit_write_tb.sv --top jec_commit_write_tb \
	  > $(@D)/watch.log 2>&1 || (grep -m5 'BENCH FAIL' $(@D)/watch.log; tail -3 $(@D)/watch.log; false)
	grep -x 'BENCH PASS' $(@D)/watch.log > $@

# POWER-UP LOAD ON RELEASE 1.3
# The bench's back-to-back load from the release of a power-up must fail on
# release 1.3's RTL, whose first commit waits for a switch to ensemble 0.
.PHONY: release-1-4-load-on-1-3
release-1-4-load-on-1-3: $(R14_DIR)/load_1_3/failed
$(R14_DIR)/load_1_3/failed: $(R14_SOURCE)/patched $(RELEASE_SOURCE)/patched tools/checks.mk
	rm -rf $(@D) && mkdir -p $(@D)
	sed 's|^$(R14_SOURCE)/rtl/|$(RELEASE_SOURCE)/rtl/|' $(R14_SOURCE)/tb/jec_top_tb.f > $(@D)/jec_top_tb.f
	$(CHECK_SIM) -f $(@D)/jec_top_tb.f --top jec_top_tb +test=power_up_load > $(@D)/bench.log 2>&1 || true
	grep -m3 'FAIL' $(@D)/bench.log
	! grep -q '^BENCH PASS' $(@D)/bench.log
	grep -c 'got ERROR' $(@D)/bench.log > $@

# PICTURE
# The routed 1.4 top with the places of the ECO's new cells ringed, for the
# README
.PHONY: release-1-4-pictures
release-1-4-pictures: $(R14_TOP_DIR)/eco/eco.def $(RELEASE_TOP_DIR)/eco/eco.def $(SPARE_TILE_VIEWS)
	mkdir -p $(R14_TOP_DIR)/image
	python3 scripts/eco_table.py --start $(RELEASE_TOP_DIR)/eco/eco.def --final $(R14_TOP_DIR)/eco/eco.def \
	  --csv $(R14_TOP_DIR)/image/eco_cells.csv
	$(SPARE_TOP_VIEWS) DEF=$(R14_TOP_DIR)/eco/eco.def IMAGE=$(R14_TOP_DIR)/image/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(TOP_FLOW)/spare_picture.tcl > $(R14_TOP_DIR)/image/routed.log 2>&1 \
	  || (tail -5 $(R14_TOP_DIR)/image/routed.log; false)
	python3 scripts/spare_picture.py $(R14_TOP_DIR)/image/routed.png runs/jec_top_1_4_routed.png \
	  --spares $(R14_TOP_DIR)/image/eco_cells.csv \
	  --die-height $$(grep -o 'Picture: die .*' $(R14_TOP_DIR)/image/routed.log | cut -d' ' -f6)
