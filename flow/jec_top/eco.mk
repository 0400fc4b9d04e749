# TOP OF RELEASE 1.1
# Included by the root Makefile after the top's views. The top's layout is
# release 1.0's, and only the tile's views change: its GDS is merged again,
# and its timing models, flat timing and the own checks read the ECO tile.

ECO_TOP_DIR := $(ECO_DIR)/jec_top
ECO_TOP_VIEWS := TILE_LEF=$(abspath $(ECO_TILE_DIR)/abstract/jec_tile.lef) \
  TILE_LIB=$(abspath $(ECO_TILE_DIR)/abstract/jec_tile_slow.lib)

.PHONY: eco-release-1-0 eco-top-gds eco-top-views eco-top-flat eco-checks
eco-release-1-0: $(ECO_DIR)/release_1_0/checked
eco-top-gds: $(ECO_TOP_DIR)/gds/jec_top.gds $(ECO_TOP_DIR)/jec_top.def

# RELEASE 1.0
# The databases that the ECO starts from must be release 1.0's, which shows
# that release 1.0 still rebuilds.
$(ECO_DIR)/release_1_0/checked: eco/release_1_0.sha256 $(TILE_DIR)/repair/repaired.def $(TOP_DIR)/repair/repaired.def
	mkdir -p $(@D)
	sha256sum -c eco/release_1_0.sha256 | tee $@.new
	mv $@.new $@
$(ECO_TILE_DIR)/eco.inputs: $(ECO_DIR)/release_1_0/checked

# The 1.1 top is release 1.0's database, which its checksum shows
$(ECO_TOP_DIR)/jec_top.def: $(TOP_DIR)/repair/repaired.def $(ECO_DIR)/release_1_0/checked
	mkdir -p $(@D)
	cp $< $@.new
	grep ' $<$$' eco/release_1_0.sha256 | sed 's| $<$$| $@.new|' | sha256sum -c
	mv $@.new $@

# Layout stream with the ECO tile
$(ECO_TOP_DIR)/gds.inputs: $(ECO_TOP_DIR)/jec_top.def $(ECO_TILE_DIR)/gds/jec_tile.gds $(ECO_TILE_DIR)/abstract/lef_unchanged \
  flow/common/stream.py
$(ECO_TOP_DIR)/gds/jec_top.gds: $(ECO_TOP_DIR)/gds.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	TOP=jec_top DEF=$(ECO_TOP_DIR)/jec_top.def GDS=$@ TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(abspath $(ECO_TILE_DIR)/abstract/jec_tile.lef)" \
	  CELL_GDS="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  BLOCK_GDS=$(ECO_TILE_DIR)/gds/jec_tile.gds EMPTY_CELLS=fakeram7_64x256 \
	  klayout -zz -r flow/common/stream.py > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; false)
	grep -E '^Stream:' $(@D)/stream.log

# VIEWS
# The top's abstract, netlists, SPEF and constraints are release 1.0's. Its
# timing models and port slacks are written again over the ECO tile's models.
ECO_TOP_VIEW_DIR := $(ECO_TOP_DIR)/views
ECO_TOP_KEPT_VIEWS := jec_top.lef jec_top_pins.csv jec_top.v jec_top_pwr.v jec_top_slow.spef jec_top_typical.spef \
  jec_top_fast.spef jec_top_func.sdc jec_top_shift.sdc
eco-top-views: $(addprefix $(ECO_TOP_VIEW_DIR)/,jec_top.gds $(ECO_TOP_KEPT_VIEWS) \
  $(foreach view,slow typical fast,jec_top_$(view).lib ports_$(view).rpt)) \
  $(addprefix $(ECO_TOP_VIEW_DIR)/jec_tile,.lef .v _pwr.v $(foreach view,slow typical fast,_$(view).spef _$(view).lib))

$(addprefix $(ECO_TOP_VIEW_DIR)/,$(ECO_TOP_KEPT_VIEWS)): $(ECO_TOP_VIEW_DIR)/%: $(TOP_VIEW_DIR)/%
	mkdir -p $(@D)
	cp $< $@
$(ECO_TOP_VIEW_DIR)/jec_top.gds: $(ECO_TOP_DIR)/gds/jec_top.gds
	mkdir -p $(@D)
	cp $< $@
$(ECO_TOP_VIEW_DIR)/jec_tile.lef $(ECO_TOP_VIEW_DIR)/jec_tile.v $(ECO_TOP_VIEW_DIR)/jec_tile_pwr.v \
  $(foreach view,slow typical fast,$(ECO_TOP_VIEW_DIR)/jec_tile_$(view).lib): $(ECO_TOP_VIEW_DIR)/%: $(ECO_TILE_DIR)/abstract/%
	mkdir -p $(@D)
	cp $< $@
$(ECO_TOP_VIEW_DIR)/jec_tile_%.spef: $(ECO_TILE_DIR)/eco/eco.spef
	mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_DIR)/views_model.inputs: $(TOP_VIEW_DB) $(ECO_TILE_VIEWS) $(TOP_SETUP) flow/common/corners.tcl \
  $(TOP_FLOW)/views_model.tcl $(TOP_FLOW)/clock.tcl $(TOP_VIEW_SDC_func)
$(ECO_TOP_VIEW_DIR)/jec_top_%.lib: $(ECO_TOP_DIR)/views_model.inputs $(TOP_VIEW_DIR)/model.sdc $(TOP_VIEW_DIR)/jec_top.spef
	mkdir -p $(@D)
	LEVEL_DIR=$(TOP_FLOW) $(ECO_TOP_VIEWS) OUT_DIR=$(ECO_TOP_DIR) CORNER=$(VIEW_CORNER_$*) ROUTED_DB=$(TOP_VIEW_DB) \
	  SPEF=$(TOP_VIEW_DIR)/jec_top.spef SDC=$(TOP_VIEW_DIR)/model.sdc LIBRARY=jec_top_$* LIBERTY=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/model_$*.log) || (tail -20 $(@D)/model_$*.log; false)
	grep -m1 'library (' $@
$(ECO_TOP_VIEW_DIR)/ports_%.rpt: $(ECO_TOP_DIR)/views_model.inputs $(TOP_VIEW_DIR)/jec_top.spef
	mkdir -p $(@D)
	LEVEL_DIR=$(TOP_FLOW) $(ECO_TOP_VIEWS) OUT_DIR=$(ECO_TOP_DIR) CORNER=$(VIEW_CORNER_$*) ROUTED_DB=$(TOP_VIEW_DB) \
	  SPEF=$(TOP_VIEW_DIR)/jec_top.spef SDC=$(TOP_VIEW_SDC_func) PORT_REPORT=$@ \
	  $(call LAYOUT,$(TOP_FLOW)/views_model.tcl,$(@D)/ports_$*.log) || (tail -20 $(@D)/ports_$*.log; false)
	cat $@

# FLAT TIMING
# The routed top with the ECO tile's netlist and SPEF in all sixteen places,
# each mode and corner in a session of its own
ECO_FLAT_DIR := $(ECO_TOP_DIR)/flat
ECO_FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(ECO_FLAT_DIR)/timing_$(mode)_$(corner).rpt))
eco-top-flat: $(foreach corner,$(FLAT_CORNERS),$(ECO_FLAT_DIR)/timing_$(corner).rpt)

$(ECO_TOP_DIR)/flat.inputs: $(TOP_DIR)/repair/repaired.odb $(TOP_DIR)/repair/repaired.v $(TOP_DIR)/repair/repaired.spef \
  $(ECO_TILE_DIR)/eco/eco.odb $(ECO_TILE_DIR)/eco/eco.spef $(ECO_TILE_DIR)/abstract/jec_tile.v $(ECO_TILE_VIEWS) \
  $(TOP_SETUP) $(TILE_FLOW)/setup.tcl $(TOP_FLOW)/clock.tcl $(TILE_FLOW)/clock.tcl scripts/flat_timing.tcl \
  $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_$(mode)) $(FLAT_TILE_SDC_$(mode)))
$(ECO_FLAT_REPORTS): $(ECO_FLAT_DIR)/timing_%.rpt: $(ECO_TOP_DIR)/flat.inputs
	mkdir -p $(@D) && rm -f $@ $(@D)/timing_$*_failed.rpt
	$(ECO_TOP_VIEWS) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  SDC=$(FLAT_SDC_$(firstword $(subst _, ,$*))) TILE_SDC=$(FLAT_TILE_SDC_$(firstword $(subst _, ,$*))) \
	  TOP_NETLIST=$(TOP_DIR)/repair/repaired.v TOP_SPEF=$(TOP_DIR)/repair/repaired.spef \
	  TILE_NETLIST=$(ECO_TILE_DIR)/abstract/jec_tile.v TILE_SPEF=$(ECO_TILE_DIR)/eco/eco.spef REPORT=$@ \
	  $(call LAYOUT,scripts/flat_timing.tcl,$(@D)/timing_$*.log) \
	  || (grep -h '^FAIL' $(@D)/timing_$*.log || (tail -20 $(@D)/timing_$*.log; echo "FAIL flat $(subst _, ,$*): the session stopped without a verdict"); \
	  if [ -f $@ ]; then mv $@ $(@D)/timing_$*_failed.rpt; fi; false)
	sed -n '1,/^$$/p' $@
$(foreach corner,$(FLAT_CORNERS),$(ECO_FLAT_DIR)/timing_$(corner).rpt): $(ECO_FLAT_DIR)/timing_%.rpt: \
  $(foreach mode,$(FLAT_MODES),$(ECO_FLAT_DIR)/timing_$(mode)_%.rpt)
	sed -s -n '1,/^$$/p' $^ > $@

# OWN CHECKS
# The same checks as release 1.0's, on the patched sources and bench, the
# ECO tile's netlist, DEF and SPEF, and release 1.0's top
eco-checks: $(ECO_SOURCE)/patched $(ECO_TILE_DIR)/eco/eco.odb
	$(MAKE) checks CHECKS_DIR=$(ECO_DIR)/checks TILE_RTL="$(ECO_TILE_RTL)" \
	  CHECK_CONTROL_RTL=$(ECO_SOURCE)/rtl/jec_tile_control.sv CHECK_BENCH_LIST=$(ECO_SOURCE)/tb/jec_top_tb.f \
	  CHECK_TILE_NETLIST=$(ECO_TILE_DIR)/eco/eco.v CHECK_TILE_DEF=$(ECO_TILE_DIR)/eco/eco.def \
	  POWER_TILE_SPEF=$(ECO_TILE_DIR)/eco/eco.spef
