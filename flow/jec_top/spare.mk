# TOP SPARES OF RELEASE 1.2
# Included by the root Makefile after the tile's spare fragment. Release
# 1.1's top is release 1.0's routed database, which stays as it is.

SPARE_TOP_DIR := $(SPARE_DIR)/jec_top
SPARE_TOP_COVER_UM := 25
SPARE_TOP_MIX := inv:1,buf:1,nand2:1,nor2:1,aoi21:1,oai22:1,xor2:1,select:1,flop:2
SPARE_TOP_VIEWS := TILE_LEF=$(abspath $(SPARE_TILE_DIR)/abstract/jec_tile.lef) \
  TILE_LIB=$(abspath $(SPARE_TILE_DIR)/abstract/jec_tile_slow.lib)
SPARE_TOP_LAYOUT := LEVEL_DIR=$(TOP_FLOW) $(SPARE_TOP_VIEWS)

.PHONY: spare-top spare-top-gds spare-top-views spare-top-flat spare-checks
spare-top: $(SPARE_TOP_DIR)/spare/spare.odb $(SPARE_TOP_DIR)/spares.csv
spare-top-gds: $(SPARE_TOP_DIR)/gds/jec_top.gds

# Groups and their cells, from release 1.1's top
$(SPARE_TOP_DIR)/plan.inputs: $(ECO_TOP_DIR)/jec_top.def $(SPARE_DIR)/release_1_1/checked scripts/spare_plan.py \
  $(TOP_FLOW)/spare.mk $(TILE_FLOW)/spare.mk $(TOP_CELL_LEFS) $(SPARE_TILE_DIR)/abstract/jec_tile.lef
$(SPARE_TOP_DIR)/plan/spares.tcl: $(SPARE_TOP_DIR)/plan.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/spare_plan.py --def $(ECO_TOP_DIR)/jec_top.def --lef $(TOP_CELL_LEFS) $(SPARE_TILE_DIR)/abstract/jec_tile.lef \
	  --cover $(SPARE_TOP_COVER_UM) --mix $(SPARE_TOP_MIX) --tie-loads $(SPARE_TIE_LOADS) --room $(SPARE_ROOM) --tcl $@ \
	  | tee $(@D)/plan.log

# Spare stage on release 1.1's top, which is release 1.0's routed database
# (the DEF checksums show it), timed with the 1.2 tile's views
$(SPARE_TOP_DIR)/spare.inputs: $(TOP_DIR)/repair/repaired.odb $(TOP_DIR)/repair/repaired.spef $(SPARE_TOP_DIR)/plan/spares.tcl \
  $(SPARE_TILE_VIEWS) $(TOP_SETUP) flow/common/corners.tcl flow/common/spare.tcl tools/routing.tcl $(TOP_FLOW)/clock.tcl \
  $(TOP_FLOW)/fences.tcl flow/common/layers.tcl flow/common/report.tcl constraints/jec_top.sdc
$(SPARE_TOP_DIR)/spare/spare.odb: private TOOL_THREADS := 8
$(SPARE_TOP_DIR)/spare/spare.odb: $(SPARE_TOP_DIR)/spare.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(@D) START_DB=$(TOP_DIR)/repair/repaired.odb START_SPEF=$(TOP_DIR)/repair/repaired.spef \
	  SPARES=$(SPARE_TOP_DIR)/plan/spares.tcl \
	  $(call LAYOUT,flow/common/spare.tcl,$(@D)/spare.log) || (tail -20 $(@D)/spare.log; false)
	grep -E '^(Spare|Repair|Route|Fence):' $(@D)/spare.log
	sed -n '/^Core:/,/^Worst hold/p' $(@D)/placed.rpt
$(SPARE_TOP_DIR)/spare/spare.def $(SPARE_TOP_DIR)/spare/spare.v $(SPARE_TOP_DIR)/spare/spare.spef: \
  $(SPARE_TOP_DIR)/spare/spare.odb

$(SPARE_TOP_DIR)/spares.csv: $(SPARE_TOP_DIR)/spare/spare.def $(SPARE_TOP_DIR)/plan/spares.tcl scripts/spare_table.py
	python3 scripts/spare_table.py --def $< --plan $(SPARE_TOP_DIR)/plan/spares.tcl --csv $@.new
	mv $@.new $@

# Layout stream with the 1.2 tile
$(SPARE_TOP_DIR)/gds.inputs: $(SPARE_TOP_DIR)/spare/spare.def $(SPARE_TILE_DIR)/gds/jec_tile.gds \
  $(SPARE_TILE_DIR)/abstract/lef_unchanged flow/common/stream.py
$(SPARE_TOP_DIR)/gds/jec_top.gds: $(SPARE_TOP_DIR)/gds.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	TOP=jec_top DEF=$(SPARE_TOP_DIR)/spare/spare.def GDS=$@ TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(abspath $(SPARE_TILE_DIR)/abstract/jec_tile.lef)" \
	  CELL_GDS="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  BLOCK_GDS=$(SPARE_TILE_DIR)/gds/jec_tile.gds EMPTY_CELLS=fakeram7_64x256 \
	  klayout -zz -r flow/common/stream.py > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; false)
	grep -E '^Stream:' $(@D)/stream.log

# VIEWS
# Every view of the 1.2 top, written from its database as release 1.0's were.
# Its abstract and pin list must equal release 1.0's.
SPARE_TOP_VIEW_DIR := $(SPARE_TOP_DIR)/views
SPARE_TOP_DB := $(SPARE_TOP_DIR)/spare/spare.odb
spare-top-views: $(addprefix $(SPARE_TOP_VIEW_DIR)/jec_top,.gds .lef _pins.csv .v _pwr.v \
  $(foreach view,slow typical fast,_$(view).spef _$(view).lib) $(foreach mode,func shift,_$(mode).sdc)) \
  $(addprefix $(SPARE_TOP_VIEW_DIR)/jec_tile,.lef .v _pwr.v $(foreach view,slow typical fast,_$(view).spef _$(view).lib)) \
  $(foreach view,slow typical fast,$(SPARE_TOP_VIEW_DIR)/ports_$(view).rpt) $(SPARE_TOP_VIEW_DIR)/abstract_unchanged

$(SPARE_TOP_DIR)/views.inputs: $(SPARE_TOP_DB) $(TOP_DIR)/floorplan/bumps.csv $(SPARE_TILE_VIEWS) $(TOP_SETUP) \
  $(TOP_FLOW)/views.tcl
$(SPARE_TOP_VIEW_DIR)/jec_top.lef: $(SPARE_TOP_DIR)/views.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(@D) ROUTED_DB=$(SPARE_TOP_DB) BUMPS=$(TOP_DIR)/floorplan/bumps.csv \
	  $(call LAYOUT,$(TOP_FLOW)/views.tcl,$(@D)/views.log) || (tail -20 $(@D)/views.log; false)
	grep -E '^Views:' $(@D)/views.log
$(addprefix $(SPARE_TOP_VIEW_DIR)/jec_top,_pins.csv .v _pwr.v): $(SPARE_TOP_VIEW_DIR)/jec_top.lef

$(SPARE_TOP_VIEW_DIR)/abstract_unchanged: $(SPARE_TOP_VIEW_DIR)/jec_top.lef $(SPARE_TOP_VIEW_DIR)/jec_top_pins.csv \
  $(TOP_VIEW_DIR)/jec_top.lef $(TOP_VIEW_DIR)/jec_top_pins.csv
	cmp $(SPARE_TOP_VIEW_DIR)/jec_top.lef $(TOP_VIEW_DIR)/jec_top.lef || (echo "FAIL the 1.2 top's abstract differs from release 1.0's"; false)
	cmp $(SPARE_TOP_VIEW_DIR)/jec_top_pins.csv $(TOP_VIEW_DIR)/jec_top_pins.csv || (echo "FAIL the 1.2 top's pins differ from release 1.0's"; false)
	sha256sum $^ > $@

$(SPARE_TOP_VIEW_DIR)/jec_top.gds: $(SPARE_TOP_DIR)/gds/jec_top.gds $(SPARE_TOP_VIEW_DIR)/jec_top.lef
	cp $< $@

$(SPARE_TOP_DIR)/views_model.inputs: $(SPARE_TOP_DB) $(SPARE_TILE_VIEWS) $(TOP_SETUP) flow/common/corners.tcl \
  $(TOP_FLOW)/views_model.tcl $(TOP_FLOW)/clock.tcl $(TOP_VIEW_SDC_func) $(TOP_VIEW_SDC_shift)
$(SPARE_TOP_VIEW_DIR)/jec_top.spef: $(SPARE_TOP_DIR)/views_model.inputs $(SPARE_TOP_VIEW_DIR)/jec_top.lef
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(SPARE_TOP_DIR) CORNER=SS ROUTED_DB=$(SPARE_TOP_DB) SDC=$(TOP_VIEW_SDC_func) WRITTEN_SPEF=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/spef.log) || (tail -20 $(@D)/spef.log; false)
	grep -E '^Views:' $(@D)/spef.log
$(SPARE_TOP_VIEW_DIR)/jec_top_%.spef: $(SPARE_TOP_VIEW_DIR)/jec_top.spef
	cp $< $@

$(SPARE_TOP_VIEW_DIR)/model.sdc: $(TOP_VIEW_DIR)/model.sdc $(SPARE_TOP_VIEW_DIR)/jec_top.lef
	cp $< $@
$(SPARE_TOP_VIEW_DIR)/jec_top_%.lib: $(SPARE_TOP_DIR)/views_model.inputs $(SPARE_TOP_VIEW_DIR)/model.sdc \
  $(SPARE_TOP_VIEW_DIR)/jec_top.spef
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(SPARE_TOP_DIR) CORNER=$(VIEW_CORNER_$*) ROUTED_DB=$(SPARE_TOP_DB) \
	  SPEF=$(SPARE_TOP_VIEW_DIR)/jec_top.spef SDC=$(SPARE_TOP_VIEW_DIR)/model.sdc LIBRARY=jec_top_$* LIBERTY=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/model_$*.log) || (tail -20 $(@D)/model_$*.log; false)
	grep -m1 'library (' $@
$(SPARE_TOP_VIEW_DIR)/ports_%.rpt: $(SPARE_TOP_DIR)/views_model.inputs $(SPARE_TOP_VIEW_DIR)/jec_top.spef
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(SPARE_TOP_DIR) CORNER=$(VIEW_CORNER_$*) ROUTED_DB=$(SPARE_TOP_DB) \
	  SPEF=$(SPARE_TOP_VIEW_DIR)/jec_top.spef SDC=$(TOP_VIEW_SDC_func) PORT_REPORT=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/ports_$*.log) || (tail -20 $(@D)/ports_$*.log; false)
	cat $@
$(SPARE_TOP_VIEW_DIR)/jec_top_%.sdc: $(SPARE_TOP_DIR)/views_model.inputs $(SPARE_TOP_VIEW_DIR)/jec_top.lef
	$(SPARE_TOP_LAYOUT) OUT_DIR=$(SPARE_TOP_DIR) CORNER=SS ROUTED_DB=$(SPARE_TOP_DB) SDC=$(TOP_VIEW_SDC_$*) WRITTEN_SDC=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/sdc_$*.log) || (tail -20 $(@D)/sdc_$*.log; false)
	grep -m1 'create_clock' $@

$(SPARE_TOP_VIEW_DIR)/jec_tile.lef $(SPARE_TOP_VIEW_DIR)/jec_tile.v $(SPARE_TOP_VIEW_DIR)/jec_tile_pwr.v \
  $(foreach view,slow typical fast,$(SPARE_TOP_VIEW_DIR)/jec_tile_$(view).lib): $(SPARE_TOP_VIEW_DIR)/%: \
  $(SPARE_TILE_DIR)/abstract/% $(SPARE_TOP_VIEW_DIR)/jec_top.lef
	cp $< $@
$(SPARE_TOP_VIEW_DIR)/jec_tile_%.spef: $(SPARE_TILE_DIR)/spare/spare.spef $(SPARE_TOP_VIEW_DIR)/jec_top.lef
	cp $< $@

# FLAT TIMING
# The 1.2 top with the 1.2 tile's netlist and SPEF in all sixteen places,
# each mode and corner in a session of its own
SPARE_FLAT_DIR := $(SPARE_TOP_DIR)/flat
SPARE_FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(SPARE_FLAT_DIR)/timing_$(mode)_$(corner).rpt))
spare-top-flat: $(foreach corner,$(FLAT_CORNERS),$(SPARE_FLAT_DIR)/timing_$(corner).rpt)

$(SPARE_TOP_DIR)/flat.inputs: $(SPARE_TOP_DB) $(SPARE_TOP_DIR)/spare/spare.v $(SPARE_TOP_DIR)/spare/spare.spef \
  $(SPARE_TILE_DIR)/spare/spare.odb $(SPARE_TILE_DIR)/spare/spare.spef $(SPARE_TILE_VIEWS) \
  $(TOP_SETUP) $(TILE_FLOW)/setup.tcl $(TOP_FLOW)/clock.tcl $(TILE_FLOW)/clock.tcl scripts/flat_timing.tcl \
  $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_$(mode)) $(FLAT_TILE_SDC_$(mode)))
$(SPARE_FLAT_REPORTS): $(SPARE_FLAT_DIR)/timing_%.rpt: $(SPARE_TOP_DIR)/flat.inputs
	mkdir -p $(@D) && rm -f $@ $(@D)/timing_$*_failed.rpt
	$(SPARE_TOP_VIEWS) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  SDC=$(FLAT_SDC_$(firstword $(subst _, ,$*))) TILE_SDC=$(FLAT_TILE_SDC_$(firstword $(subst _, ,$*))) \
	  TOP_NETLIST=$(SPARE_TOP_DIR)/spare/spare.v TOP_SPEF=$(SPARE_TOP_DIR)/spare/spare.spef \
	  TILE_NETLIST=$(SPARE_TILE_DIR)/abstract/jec_tile.v TILE_SPEF=$(SPARE_TILE_DIR)/spare/spare.spef REPORT=$@ \
	  $(call LAYOUT,scripts/flat_timing.tcl,$(@D)/timing_$*.log) \
	  || (grep -h '^FAIL' $(@D)/timing_$*.log || (tail -20 $(@D)/timing_$*.log; echo "FAIL flat $(subst _, ,$*): the session stopped without a verdict"); \
	  if [ -f $@ ]; then mv $@ $(@D)/timing_$*_failed.rpt; fi; false)
	sed -n '1,/^$$/p' $@
$(foreach corner,$(FLAT_CORNERS),$(SPARE_FLAT_DIR)/timing_$(corner).rpt): $(SPARE_FLAT_DIR)/timing_%.rpt: \
  $(foreach mode,$(FLAT_MODES),$(SPARE_FLAT_DIR)/timing_$(mode)_%.rpt)
	sed -s -n '1,/^$$/p' $^ > $@

# OWN CHECKS
# Release 1.1's checks on the patched sources and bench, with the netlists,
# DEFs and SPEFs of both 1.2 levels. The spares count with the design's cells.
spare-checks: $(ECO_SOURCE)/patched $(SPARE_TILE_DIR)/spare/spare.odb $(SPARE_TOP_DIR)/spare/spare.odb $(SPARE_TILE_VIEWS)
	$(MAKE) checks CHECKS_DIR=$(SPARE_DIR)/checks TILE_RTL="$(ECO_TILE_RTL)" TOP_VIEWS="$(SPARE_TOP_VIEWS)" \
	  CHECK_CONTROL_RTL=$(ECO_SOURCE)/rtl/jec_tile_control.sv CHECK_BENCH_LIST=$(ECO_SOURCE)/tb/jec_top_tb.f \
	  CHECK_TILE_NETLIST=$(SPARE_TILE_DIR)/spare/spare.v CHECK_TILE_DEF=$(SPARE_TILE_DIR)/spare/spare.def \
	  POWER_TILE_SPEF=$(SPARE_TILE_DIR)/spare/spare.spef \
	  CHECK_TOP_NETLIST=$(SPARE_TOP_DIR)/spare/spare.v CHECK_TOP_DEF=$(SPARE_TOP_DIR)/spare/spare.def \
	  CHECK_TILE_FLOORPLAN_DEF=$(SPARE_TILE_DIR)/spare/spare.def CHECK_TOP_ROUTED_DEF=$(SPARE_TOP_DIR)/spare/spare.def \
	  POWER_TOP_DB=$(SPARE_TOP_DB) POWER_TOP_SPEF=$(SPARE_TOP_DIR)/spare/spare.spef CHECK_FENCE_DB=$(SPARE_TOP_DB)

# PICTURE
# The routed 1.2 top with its spare groups ringed, for the README
.PHONY: spare-pictures
spare-pictures: $(SPARE_TOP_DIR)/spare/spare.def $(SPARE_TOP_DIR)/spares.csv $(SPARE_TILE_VIEWS)
	mkdir -p $(SPARE_TOP_DIR)/image
	$(SPARE_TOP_VIEWS) DEF=$(SPARE_TOP_DIR)/spare/spare.def IMAGE=$(SPARE_TOP_DIR)/image/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(TOP_FLOW)/spare_picture.tcl > $(SPARE_TOP_DIR)/image/routed.log 2>&1 \
	  || (tail -5 $(SPARE_TOP_DIR)/image/routed.log; false)
	python3 scripts/spare_picture.py $(SPARE_TOP_DIR)/image/routed.png runs/jec_top_1_2_routed.png \
	  --spares $(SPARE_TOP_DIR)/spares.csv --die-height $$(grep -o 'Picture: die .*' $(SPARE_TOP_DIR)/image/routed.log | cut -d' ' -f6)
