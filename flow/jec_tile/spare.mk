# TILE SPARES OF RELEASE 1.2
# Included by the root Makefile after release 1.1's fragments. Release 1.1's
# routed ECO tile is the start, and stays as it is: the spare stage writes a
# database of its own.

SPARE_DIR := $(BUILD)/spare
SPARE_TILE_DIR := $(SPARE_DIR)/jec_tile
SPARE_TIE_LOADS := 20
SPARE_ROOM := 3
SPARE_TILE_GRID := 4x3
SPARE_TILE_MIX := inv:2,buf:1,nand2:1,nor2:1,aoi21:1,oai21:1,xor2:1,select:1,flop:2

.PHONY: spare-release-1-1 spare-tile spare-tile-views spare-tile-equiv
spare-release-1-1: $(SPARE_DIR)/release_1_1/checked
spare-tile: $(SPARE_TILE_DIR)/spare/spare.odb $(SPARE_TILE_DIR)/spares.csv

# RELEASE 1.1
# The databases that the spare stages start from must be release 1.1's, which
# shows that release 1.1 still rebuilds.
$(SPARE_DIR)/release_1_1/checked: eco/release_1_1.sha256 $(ECO_TILE_DIR)/eco/eco.def $(ECO_TOP_DIR)/jec_top.def
	mkdir -p $(@D)
	sha256sum -c eco/release_1_1.sha256 | tee $@.new
	mv $@.new $@

# Groups and their cells, from release 1.1's routed tile
$(SPARE_TILE_DIR)/plan.inputs: $(ECO_TILE_DIR)/eco/eco.def $(SPARE_DIR)/release_1_1/checked scripts/spare_plan.py \
  $(TILE_FLOW)/spare.mk $(ECO_CELL_LEFS)
$(SPARE_TILE_DIR)/plan/spares.tcl: $(SPARE_TILE_DIR)/plan.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/spare_plan.py --def $(ECO_TILE_DIR)/eco/eco.def --lef $(ECO_CELL_LEFS) --grid $(SPARE_TILE_GRID) \
	  --mix $(SPARE_TILE_MIX) --tie-loads $(SPARE_TIE_LOADS) --room $(SPARE_ROOM) --tcl $@ | tee $(@D)/plan.log

# Spare stage: spares and tie cells into free sites with every start cell
# locked, the tie nets routed, fill, extraction, and repair only where a
# slack got worse and negative. Routing takes eight threads.
$(SPARE_TILE_DIR)/spare.inputs: $(ECO_TILE_DIR)/eco/eco.odb $(ECO_TILE_DIR)/eco/eco.spef $(SPARE_TILE_DIR)/plan/spares.tcl \
  $(TILE_CORNER_SETUP) flow/common/spare.tcl tools/routing.tcl $(TILE_FLOW)/clock.tcl flow/common/layers.tcl \
  flow/common/report.tcl constraints/jec_tile.sdc
$(SPARE_TILE_DIR)/spare/spare.odb: private TOOL_THREADS := 8
$(SPARE_TILE_DIR)/spare/spare.odb: $(SPARE_TILE_DIR)/spare.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TILE_ENV) OUT_DIR=$(@D) START_DB=$(ECO_TILE_DIR)/eco/eco.odb START_SPEF=$(ECO_TILE_DIR)/eco/eco.spef \
	  SPARES=$(SPARE_TILE_DIR)/plan/spares.tcl \
	  $(call LAYOUT,flow/common/spare.tcl,$(@D)/spare.log) || (tail -20 $(@D)/spare.log; false)
	grep -E '^(Spare|Repair|Route):' $(@D)/spare.log
	sed -n '/^Core:/,/^Worst hold/p' $(@D)/placed.rpt
$(SPARE_TILE_DIR)/spare/spare.def $(SPARE_TILE_DIR)/spare/spare.v $(SPARE_TILE_DIR)/spare/spare.spef: \
  $(SPARE_TILE_DIR)/spare/spare.odb

# Spare table: group, instance, cell and place of every spare and tie cell
$(SPARE_TILE_DIR)/spares.csv: $(SPARE_TILE_DIR)/spare/spare.def $(SPARE_TILE_DIR)/plan/spares.tcl scripts/spare_table.py
	python3 scripts/spare_table.py --def $< --plan $(SPARE_TILE_DIR)/plan/spares.tcl --csv $@.new
	mv $@.new $@

# Layout stream
$(SPARE_TILE_DIR)/gds.inputs: $(SPARE_TILE_DIR)/spare/spare.def flow/common/stream.py
$(SPARE_TILE_DIR)/gds/jec_tile.gds: $(SPARE_TILE_DIR)/gds.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	TOP=jec_tile DEF=$(SPARE_TILE_DIR)/spare/spare.def GDS=$@ TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_CELL_LEFS)" \
	  CELL_GDS="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  klayout -zz -r flow/common/stream.py > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; false)
	grep -E '^Stream:' $(@D)/stream.log

# VIEWS
# The abstract must equal release 1.0's, since the top's layout is kept.
SPARE_TILE_VIEWS := $(addprefix $(SPARE_TILE_DIR)/abstract/jec_tile,.lef .v _pwr.v $(foreach view,slow typical fast,_$(view).lib))
spare-tile-views: $(SPARE_TILE_VIEWS) $(SPARE_TILE_DIR)/abstract/lef_unchanged $(SPARE_TILE_DIR)/gds/jec_tile.gds

$(SPARE_TILE_DIR)/abstract.inputs: $(SPARE_TILE_DIR)/spare/spare.odb $(TILE_SETUP) $(TILE_FLOW)/abstract.tcl
$(SPARE_TILE_DIR)/abstract/jec_tile.lef: $(SPARE_TILE_DIR)/abstract.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TILE_ENV) OUT_DIR=$(@D) ROUTED_DB=$(SPARE_TILE_DIR)/spare/spare.odb \
	  $(call LAYOUT,$(TILE_FLOW)/abstract.tcl,$(@D)/abstract.log) || (tail -20 $(@D)/abstract.log; false)
	grep -E '^  (SIZE|PIN VDD|PIN VSS)' $@
$(SPARE_TILE_DIR)/abstract/jec_tile.v $(SPARE_TILE_DIR)/abstract/jec_tile_pwr.v: $(SPARE_TILE_DIR)/abstract/jec_tile.lef

$(SPARE_TILE_DIR)/abstract/lef_unchanged: $(SPARE_TILE_DIR)/abstract/jec_tile.lef $(TILE_DIR)/abstract/jec_tile.lef
	cmp $^ || (echo "FAIL the 1.2 tile's abstract differs from release 1.0's"; false)
	sha256sum $^ > $@

$(SPARE_TILE_DIR)/abstract/views.sdc: $(TILE_DIR)/abstract/views.sdc $(SPARE_TILE_DIR)/abstract/jec_tile.lef
	cp $< $@

$(SPARE_TILE_DIR)/model.inputs: $(SPARE_TILE_DIR)/spare/spare.odb $(TILE_CORNER_SETUP) $(TILE_FLOW)/model.tcl \
  $(TILE_FLOW)/clock.tcl flow/common/layers.tcl constraints/jec_tile.sdc
$(SPARE_TILE_DIR)/abstract/jec_tile_%.lib: $(SPARE_TILE_DIR)/model.inputs $(SPARE_TILE_DIR)/abstract/views.sdc
	$(TILE_ENV) CORNER=$(VIEW_CORNER_$*) ROUTED_DB=$(SPARE_TILE_DIR)/spare/spare.odb SPEF=$(SPARE_TILE_DIR)/spare/spare.spef \
	  SDC=$(SPARE_TILE_DIR)/abstract/views.sdc LIBRARY=jec_tile_$* LIBERTY=$@ \
	  $(call LAYOUT,$(TILE_FLOW)/model.tcl,$(@D)/model_$*.log) || (tail -20 $(@D)/model_$*.log; false)
	grep -m1 'library (' $@

# EQUIVALENCE
# The 1.2 tile must equal release 1.1's RTL, the patched copy, with scan held
# off and the chain output left out. No output reads a spare, so the spares
# need no setting of their own.
spare-tile-equiv: $(SPARE_TILE_DIR)/equiv/passed
$(SPARE_TILE_DIR)/equiv.inputs: $(SPARE_TILE_DIR)/spare/spare.odb $(ECO_TILE_RTL) tools/tools.mk tools/drop_output.py
$(SPARE_TILE_DIR)/equiv/passed: $(SPARE_TILE_DIR)/equiv.inputs
	rm -rf $(@D) && mkdir -p $(@D)/in
	tools/drop_output.py $(SPARE_TILE_DIR)/spare/spare.v $(@D)/in/net.v scan_out
	$(call REFERENCE,jec_tile,$(@D)/in/ref.v,$(ECO_TILE_RTL),$(CLOCK_GATE_LIB),scan_out) > $(@D)/reference.log 2>&1
	cp -r $(ECO_TILE_DIR)/synth/stages $(@D)/in/stages
	$(call EQUIVALENCE_JOB,$(@D)/job.yaml,jec_tile,$(SS_LIBS),scan_en: 0,clk)
	$(call EQUIVALENCE,$$(realpath $(@D)),$@) || (tail -5 $(@D)/equiv.log; false)
	cat $@
