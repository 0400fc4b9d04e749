# FLAT TIMING
# The top is read at FLAT_STAGE with the routed tile's netlist and SPEF in all
# sixteen places. The clock tree stage has no extracted wires, so its wires
# are estimated from the placement. Each mode and corner runs in a session of
# its own, because a second corner in the session gave the fast corner slow
# delays.
FLAT_STAGE ?= repair
FLAT_STAGE_cts := cts/cts
FLAT_STAGE_route := route/routed
FLAT_STAGE_repair := repair/repaired
ifeq ($(FLAT_STAGE_$(FLAT_STAGE)),)
$(error FLAT_STAGE must be cts, route or repair)
endif
FLAT_DIR := $(TOP_DIR)/flat
FLAT_TOP := $(TOP_DIR)/$(FLAT_STAGE_$(FLAT_STAGE))
FLAT_TOP_SPEF := $(if $(filter cts,$(FLAT_STAGE)),$(FLAT_DIR)/jec_top.spef,$(FLAT_TOP).spef)
FLAT_TILE_SPEF := $(or $(wildcard $(TILE_DIR)/repair/repaired.spef),$(FLAT_DIR)/jec_tile.spef)
FLAT_SPEFS := $(filter $(FLAT_DIR)/%,$(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF))

FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SDC_func := constraints/jec_top.sdc
FLAT_SDC_shift := constraints/jec_top_shift.sdc
FLAT_TILE_SDC_func := constraints/jec_tile.sdc
FLAT_TILE_SDC_shift := constraints/jec_tile_shift.sdc
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/timing_$(mode)_$(corner).rpt))

top-flat: $(FLAT_REPORTS)

# The netlist and SPEF come out of the same session as the database.
$(FLAT_TOP).v $(FLAT_TOP).spef: $(FLAT_TOP).odb
$(TILE_DIR)/repair/repaired.spef: $(TILE_DIR)/repair/repaired.odb

$(TOP_DIR)/flat.inputs: $(FLAT_TOP).odb $(FLAT_TOP).v $(filter-out $(FLAT_SPEFS),$(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF)) \
  $(TILE_DIR)/repair/repaired.odb $(TILE_DIR)/abstract/jec_tile.v $(TOP_TILE_LIB) $(TOP_SETUP) $(TILE_FLOW)/setup.tcl \
  $(TOP_FLOW)/parasitics.tcl $(TOP_FLOW)/clock.tcl $(TILE_FLOW)/clock.tcl scripts/flat_timing.tcl \
  $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_$(mode)) $(FLAT_TILE_SDC_$(mode)))

# Wires of the top before routing, and of the tile if its SPEF is missing
$(FLAT_DIR)/jec_top.spef: $(TOP_DIR)/flat.inputs
	mkdir -p $(@D)
	$(TOP_VIEWS) LEVEL_DIR=$(TOP_FLOW) DB=$(FLAT_TOP).odb PARASITICS=-placement CLOCK_TREE_BUILT=1 SPEF=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/parasitics.tcl,$(@D)/top_spef.log) || (tail -20 $(@D)/top_spef.log; false)
$(FLAT_DIR)/jec_tile.spef: $(TOP_DIR)/flat.inputs
	mkdir -p $(@D)
	LEVEL_DIR=$(TILE_FLOW) DB=$(TILE_DIR)/repair/repaired.odb PARASITICS=-extracted CLOCK_TREE_BUILT=1 SPEF=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/parasitics.tcl,$(@D)/tile_spef.log) || (tail -20 $(@D)/tile_spef.log; false)

# A failed check keeps its report under another name, and a session that
# stops without a verdict fails too.
$(FLAT_REPORTS): $(FLAT_DIR)/timing_%.rpt: $(TOP_DIR)/flat.inputs $(FLAT_SPEFS)
	mkdir -p $(@D) && rm -f $@ $(@D)/timing_$*_failed.rpt
	$(TOP_VIEWS) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  SDC=$(FLAT_SDC_$(firstword $(subst _, ,$*))) TILE_SDC=$(FLAT_TILE_SDC_$(firstword $(subst _, ,$*))) \
	  TOP_NETLIST=$(FLAT_TOP).v TOP_SPEF=$(FLAT_TOP_SPEF) TILE_NETLIST=$(TILE_DIR)/abstract/jec_tile.v \
	  TILE_SPEF=$(FLAT_TILE_SPEF) REPORT=$@ $(call LAYOUT,scripts/flat_timing.tcl,$(@D)/timing_$*.log) \
	  || (grep -h '^FAIL' $(@D)/timing_$*.log || (tail -20 $(@D)/timing_$*.log; echo "FAIL flat $(subst _, ,$*): the session stopped without a verdict"); \
	  if [ -f $@ ]; then mv $@ $(@D)/timing_$*_failed.rpt; fi; false)
	sed -n '1,/^$$/p' $@

# Both modes at one corner
$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/timing_$(corner).rpt): $(FLAT_DIR)/timing_%.rpt: \
  $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/timing_$(mode)_%.rpt)
	sed -s -n '1,/^$$/p' $^ > $@
