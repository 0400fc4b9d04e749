# TOP VIEWS
# Included by the root Makefile after flow/jec_top/jec_top.mk. Every view of
# the routed top for the chip that takes it in, all in one folder.

TOP_VIEW_DIR := $(TOP_DIR)/views
TOP_VIEW_DB := $(TOP_DIR)/repair/repaired.odb
TOP_VIEW_SDC_func := constraints/jec_top.sdc
TOP_VIEW_SDC_shift := constraints/jec_top_shift.sdc

.PHONY: top-views
top-views: $(addprefix $(TOP_VIEW_DIR)/jec_top,.gds .lef _pins.csv .v _pwr.v \
  $(foreach view,slow typical fast,_$(view).spef _$(view).lib) $(foreach mode,func shift,_$(mode).sdc)) \
  $(addprefix $(TOP_VIEW_DIR)/jec_tile,.lef .v _pwr.v $(foreach view,slow typical fast,_$(view).spef _$(view).lib)) \
  $(foreach view,slow typical fast,$(TOP_VIEW_DIR)/ports_$(view).rpt)

# Abstract of the L with its supply pins at the bumps, the pin list and the
# netlists
$(TOP_DIR)/views.inputs: $(TOP_VIEW_DB) $(TOP_DIR)/floorplan/bumps.csv $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_SETUP) \
  $(TOP_FLOW)/views.tcl
$(TOP_VIEW_DIR)/jec_top.lef: $(TOP_DIR)/views.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_LAYOUT)/views ROUTED_DB=$(TOP_VIEW_DB) BUMPS=$(TOP_DIR)/floorplan/bumps.csv \
	  $(call LAYOUT,$(TOP_FLOW)/views.tcl,$(@D)/views.log) || (tail -20 $(@D)/views.log; false)
	grep -E '^Views:' $(@D)/views.log
$(addprefix $(TOP_VIEW_DIR)/jec_top,_pins.csv .v _pwr.v): $(TOP_VIEW_DIR)/jec_top.lef

# Layout stream, as the top's GDS stage merged it
$(TOP_DIR)/views_gds.inputs: $(TOP_DIR)/gds/jec_top.gds
$(TOP_VIEW_DIR)/jec_top.gds: $(TOP_DIR)/views_gds.inputs $(TOP_VIEW_DIR)/jec_top.lef
	cp $(TOP_DIR)/gds/jec_top.gds $@

# Extracted wires, which stop the target where extraction refuses the layout
$(TOP_VIEW_DIR)/jec_top.spef: $(TOP_DIR)/views_model.inputs $(TOP_VIEW_DIR)/jec_top.lef
	$(TOP_LAYOUT)/views CORNER=SS ROUTED_DB=$(TOP_VIEW_DB) SDC=$(TOP_VIEW_SDC_func) WRITTEN_SPEF=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/spef.log) || (tail -20 $(@D)/spef.log; false)
	grep -E '^Views:' $(@D)/spef.log

# The kit's extraction rules hold one model, so each corner's file is a copy
# of the one extraction
$(TOP_VIEW_DIR)/jec_top_%.spef: $(TOP_VIEW_DIR)/jec_top.spef
	cp $< $@

# Timing models, one session a corner on the extracted wires, from the
# functional constraints without their port drivers, which the model would
# otherwise count into every arc
$(TOP_VIEW_DIR)/model.sdc: $(TOP_VIEW_SDC_func) $(TOP_VIEW_DIR)/jec_top.lef
	sed '/^set_driving_cell/d' $< > $@
	! grep -n 'set_driving_cell' $@ || (rm $@; false)

$(TOP_DIR)/views_model.inputs: $(TOP_VIEW_DB) $(TOP_TILE_LIB) $(TOP_CORNER_VIEWS) $(TOP_SETUP) flow/common/corners.tcl \
  $(TOP_FLOW)/views_model.tcl $(TOP_FLOW)/clock.tcl $(TOP_VIEW_SDC_func) $(TOP_VIEW_SDC_shift)
$(TOP_VIEW_DIR)/jec_top_%.lib: $(TOP_DIR)/views_model.inputs $(TOP_VIEW_DIR)/model.sdc $(TOP_VIEW_DIR)/jec_top.spef
	$(TOP_LAYOUT)/views CORNER=$(VIEW_CORNER_$*) ROUTED_DB=$(TOP_VIEW_DB) SPEF=$(TOP_VIEW_DIR)/jec_top.spef \
	  SDC=$(TOP_VIEW_DIR)/model.sdc LIBRARY=jec_top_$* LIBERTY=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/model_$*.log) || (tail -20 $(@D)/model_$*.log; false)
	grep -m1 'library (' $@

# Worst slack of each group of ports, one session a corner
$(TOP_VIEW_DIR)/ports_%.rpt: $(TOP_DIR)/views_model.inputs $(TOP_VIEW_DIR)/jec_top.spef
	$(TOP_LAYOUT)/views CORNER=$(VIEW_CORNER_$*) ROUTED_DB=$(TOP_VIEW_DB) SPEF=$(TOP_VIEW_DIR)/jec_top.spef \
	  SDC=$(TOP_VIEW_SDC_func) PORT_REPORT=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/ports_$*.log) || (tail -20 $(@D)/ports_$*.log; false)
	cat $@

# Constraints of each mode as the layout resolves them
$(TOP_VIEW_DIR)/jec_top_%.sdc: $(TOP_DIR)/views_model.inputs $(TOP_VIEW_DIR)/jec_top.lef
	$(TOP_LAYOUT)/views CORNER=SS ROUTED_DB=$(TOP_VIEW_DB) SDC=$(TOP_VIEW_SDC_$*) WRITTEN_SDC=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/sdc_$*.log) || (tail -20 $(@D)/sdc_$*.log; false)
	grep -m1 'create_clock' $@

# The tile's views, beside the top's so that the netlists link from one folder
TOP_VIEW_TILE := $(TILE_DIR)/abstract
$(TOP_VIEW_DIR)/jec_tile.lef $(TOP_VIEW_DIR)/jec_tile.v $(TOP_VIEW_DIR)/jec_tile_pwr.v: \
  $(TOP_VIEW_DIR)/jec_tile%: $(TOP_VIEW_TILE)/jec_tile% $(TOP_VIEW_DIR)/jec_top.lef
	cp $< $@
$(TOP_VIEW_DIR)/jec_tile_%.lib: $(TOP_VIEW_TILE)/jec_tile_%.lib $(TOP_VIEW_DIR)/jec_top.lef
	cp $< $@
$(TOP_VIEW_DIR)/jec_tile_%.spef: $(TILE_DIR)/repair/repaired.spef $(TOP_VIEW_DIR)/jec_top.lef
	cp $< $@
