# TILE ECO OF RELEASE 1.1
# Included by the root Makefile after the tile's stages. Release 1.0's
# sources stay as they are: the patches in eco/ are applied to a copy, whose
# synthesis gives the changed cones, and the ECO stage edits release 1.0's
# routed, repaired tile.

ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests models
ECO_TILE_DIR := $(ECO_DIR)/jec_tile
ECO_TILE_RTL := $(addprefix $(ECO_SOURCE)/,$(TILE_RTL))
ECO_TILE_NETLIST := $(ECO_TILE_DIR)/synth/jec_tile.v

.PHONY: eco-source eco-synth
eco-source: $(ECO_SOURCE)/patched
eco-synth: $(ECO_TILE_NETLIST)

# Patched sources
$(ECO_DIR)/source.inputs: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f)
$(ECO_SOURCE)/patched: $(ECO_DIR)/source.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(ECO_COPIED) $(@D)
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -d $(@D) --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done > $(@D)/patch.log
	cat $(@D)/patch.log
	touch $@
$(ECO_TILE_RTL): $(ECO_SOURCE)/patched

# Synthesis of the patched tile, with release 1.0's script and constraints
$(ECO_TILE_DIR)/synth.inputs: $(ECO_TILE_RTL) constraints/jec_tile.sdc tools/synth.tcl $(TILE_FLOW)/setup.tcl tools/tools.mk
$(ECO_TILE_NETLIST): $(ECO_TILE_DIR)/synth.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(call SYNTHESIZE,$(TILE_FLOW),$(@D),$(ECO_TILE_RTL)) || (tail -20 $(@D)/synth.log; false)

# Changed cones: the registers whose next state the patch changes, with their
# cones from the patched synthesis
ECO_REGISTERS := u_accumulate.context_force u_accumulate.context_tau
ECO_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(ECO_TILE_DIR)/cones.inputs: $(TILE_NETLIST) $(ECO_TILE_NETLIST) scripts/eco_cones.py scripts/netlist.py
$(ECO_TILE_DIR)/cones/cones.tcl: $(ECO_TILE_DIR)/cones.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(TILE_NETLIST) --new $(ECO_TILE_NETLIST) --top jec_tile --lef $(ECO_CELL_LEFS) \
	  --registers $(ECO_REGISTERS) --tcl $@ | tee $(@D)/cones.log

# ECO stage on release 1.0's routed, repaired tile: the new cones in, dead
# logic out, new cells placed with the start cells locked, touched nets
# routed, then repair on extracted wires and fill. Routing takes eight
# threads.
.PHONY: eco-tile
eco-tile: $(ECO_TILE_DIR)/eco/eco.odb
$(ECO_TILE_DIR)/eco.inputs: $(TILE_DIR)/repair/repaired.odb $(ECO_TILE_DIR)/cones/cones.tcl $(TILE_CORNER_SETUP) \
  $(TILE_FLOW)/eco.tcl tools/routing.tcl $(TILE_FLOW)/clock.tcl flow/common/layers.tcl flow/common/report.tcl \
  constraints/jec_tile.sdc
$(ECO_TILE_DIR)/eco/eco.odb: private TOOL_THREADS := 8
$(ECO_TILE_DIR)/eco/eco.odb: $(ECO_TILE_DIR)/eco.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TILE_ENV) OUT_DIR=$(@D) REPAIRED_DB=$(TILE_DIR)/repair/repaired.odb CONES=$(ECO_TILE_DIR)/cones/cones.tcl \
	  $(call LAYOUT,$(TILE_FLOW)/eco.tcl,$(@D)/eco.log) || (tail -20 $(@D)/eco.log; false)
	grep -E '^(Eco|Repair|Route):' $(@D)/eco.log
	sed -n '/^Core:/,/^Worst hold/p' $(@D)/placed.rpt
$(ECO_TILE_DIR)/eco/eco.def $(ECO_TILE_DIR)/eco/eco.v $(ECO_TILE_DIR)/eco/eco.spef: $(ECO_TILE_DIR)/eco/eco.odb

# Layout stream of the ECO tile
$(ECO_TILE_DIR)/gds.inputs: $(ECO_TILE_DIR)/eco/eco.def flow/common/stream.py
$(ECO_TILE_DIR)/gds/jec_tile.gds: $(ECO_TILE_DIR)/gds.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	TOP=jec_tile DEF=$(ECO_TILE_DIR)/eco/eco.def GDS=$@ TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_CELL_LEFS)" \
	  CELL_GDS="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  klayout -zz -r flow/common/stream.py > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; false)
	grep -E '^Stream:' $(@D)/stream.log

# Views for the top. The abstract must equal release 1.0's, since the top's
# layout is kept.
ECO_TILE_VIEWS := $(addprefix $(ECO_TILE_DIR)/abstract/jec_tile,.lef .v _pwr.v $(foreach view,slow typical fast,_$(view).lib))
.PHONY: eco-tile-gds eco-tile-views
eco-tile-gds: $(ECO_TILE_DIR)/gds/jec_tile.gds
eco-tile-views: $(ECO_TILE_VIEWS) $(ECO_TILE_DIR)/abstract/lef_unchanged

$(ECO_TILE_DIR)/abstract.inputs: $(ECO_TILE_DIR)/eco/eco.odb $(TILE_SETUP) $(TILE_FLOW)/abstract.tcl
$(ECO_TILE_DIR)/abstract/jec_tile.lef: $(ECO_TILE_DIR)/abstract.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TILE_ENV) OUT_DIR=$(@D) ROUTED_DB=$(ECO_TILE_DIR)/eco/eco.odb \
	  $(call LAYOUT,$(TILE_FLOW)/abstract.tcl,$(@D)/abstract.log) || (tail -20 $(@D)/abstract.log; false)
	grep -E '^  (SIZE|PIN VDD|PIN VSS)' $@
$(ECO_TILE_DIR)/abstract/jec_tile.v $(ECO_TILE_DIR)/abstract/jec_tile_pwr.v: $(ECO_TILE_DIR)/abstract/jec_tile.lef

$(ECO_TILE_DIR)/abstract/lef_unchanged: $(ECO_TILE_DIR)/abstract/jec_tile.lef $(TILE_DIR)/abstract/jec_tile.lef
	cmp $^ || (echo "FAIL the ECO tile's abstract differs from release 1.0's"; false)
	sha256sum $^ > $@

$(ECO_TILE_DIR)/abstract/views.sdc: $(TILE_DIR)/abstract/views.sdc $(ECO_TILE_DIR)/abstract/jec_tile.lef
	cp $< $@

$(ECO_TILE_DIR)/model.inputs: $(ECO_TILE_DIR)/eco/eco.odb $(TILE_CORNER_SETUP) $(TILE_FLOW)/model.tcl $(TILE_FLOW)/clock.tcl \
  flow/common/layers.tcl constraints/jec_tile.sdc
$(ECO_TILE_DIR)/abstract/jec_tile_%.lib: $(ECO_TILE_DIR)/model.inputs $(ECO_TILE_DIR)/abstract/views.sdc
	$(TILE_ENV) CORNER=$(VIEW_CORNER_$*) ROUTED_DB=$(ECO_TILE_DIR)/eco/eco.odb SPEF=$(ECO_TILE_DIR)/eco/eco.spef \
	  SDC=$(ECO_TILE_DIR)/abstract/views.sdc \
	  LIBRARY=jec_tile_$* LIBERTY=$@ $(call LAYOUT,$(TILE_FLOW)/model.tcl,$(@D)/model_$*.log) || (tail -20 $(@D)/model_$*.log; false)
	grep -m1 'library (' $@

# EQUIVALENCE OF THE ECO TILE
# The edited netlist must equal the patched RTL and must differ from release
# 1.0's, with scan held off and the chain output left out.
.PHONY: eco-tile-equiv
eco-tile-equiv: $(ECO_TILE_DIR)/equiv/passed $(ECO_TILE_DIR)/equiv_release_1_0/differs

$(ECO_TILE_DIR)/equiv.inputs: $(ECO_TILE_DIR)/eco/eco.odb $(ECO_TILE_RTL) tools/tools.mk tools/drop_output.py
$(ECO_TILE_DIR)/equiv/passed: $(ECO_TILE_DIR)/equiv.inputs
	rm -rf $(@D) && mkdir -p $(@D)/in
	tools/drop_output.py $(ECO_TILE_DIR)/eco/eco.v $(@D)/in/net.v scan_out
	$(call REFERENCE,jec_tile,$(@D)/in/ref.v,$(ECO_TILE_RTL),$(CLOCK_GATE_LIB),scan_out) > $(@D)/reference.log 2>&1
	cp -r $(ECO_TILE_DIR)/synth/stages $(@D)/in/stages
	$(call EQUIVALENCE_JOB,$(@D)/job.yaml,jec_tile,$(SS_LIBS),scan_en: 0,clk)
	$(call EQUIVALENCE,$$(realpath $(@D)),$@) || (tail -5 $(@D)/equiv.log; false)
	cat $@

$(ECO_TILE_DIR)/equiv_release_1_0.inputs: $(ECO_TILE_DIR)/eco/eco.odb $(TILE_RTL) tools/tools.mk tools/drop_output.py
$(ECO_TILE_DIR)/equiv_release_1_0/differs: $(ECO_TILE_DIR)/equiv_release_1_0.inputs
	rm -rf $(@D) && mkdir -p $(@D)/in
	tools/drop_output.py $(ECO_TILE_DIR)/eco/eco.v $(@D)/in/net.v scan_out
	$(call REFERENCE,jec_tile,$(@D)/in/ref.v,$(TILE_RTL),$(CLOCK_GATE_LIB),scan_out) > $(@D)/reference.log 2>&1
	cp -r $(TILE_DIR)/synth/stages $(@D)/in/stages
	$(call EQUIVALENCE_JOB,$(@D)/job.yaml,jec_tile,$(SS_LIBS),scan_en: 0,clk)
	$(call PROOF_DIFFERS,$$(realpath $(@D)),$@) || (tail -5 $(@D)/equiv.log; false)
	cat $@

# PATCHED BENCH ON RELEASE 1.0
# The patched bench with release 1.0's tile in place of the patched one must
# fail its overflow run.
.PHONY: eco-bench-on-1-0
eco-bench-on-1-0: $(ECO_DIR)/bench_on_1_0/failed
$(ECO_DIR)/bench_on_1_0/failed: $(ECO_SOURCE)/patched rtl/jec_tile.sv tools/checks.mk
	rm -rf $(@D) && mkdir -p $(@D)
	sed 's|^$(ECO_SOURCE)/rtl/jec_tile.sv$$|rtl/jec_tile.sv|' $(ECO_SOURCE)/tb/jec_top_tb.f > $(@D)/bench.f
	grep -qx 'rtl/jec_tile.sv' $(@D)/bench.f
	$(CHECK_SIM) -f $(@D)/bench.f --top jec_top_tb +test=overflow +period_ns=0.941 > $(@D)/overflow.log 2>&1 || true
	grep -m3 'BENCH FAIL' $(@D)/overflow.log
	! grep -q '^BENCH PASS' $(@D)/overflow.log
	grep -c 'BENCH FAIL' $(@D)/overflow.log > $@
