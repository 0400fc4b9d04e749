# TOP
# Included by the root Makefile after its content hashes and the tile. Every
# stage follows the tile's pattern: a .inputs file of hashes, then the stage.

TOP_DIR := $(BUILD)/jec_top
TOP_FLOW := flow/jec_top
TOP_RTL := rtl/jec_pkg.sv rtl/jec_clock_gate.sv rtl/jec_sync_bit.sv \
  rtl/jec_input_stage.sv rtl/jec_result_sched.sv rtl/jec_stream_window.sv \
  rtl/jec_rotation.sv rtl/jec_tree_ram.sv rtl/jec_stream_reg.sv \
  rtl/jec_trunk_gate.sv rtl/jec_half_hub.sv rtl/jec_output_stage.sv \
  rtl/jec_core_status.sv rtl/jec_ahb_slave.sv rtl/jec_top.sv
TOP_SETUP := $(TOP_FLOW)/setup.tcl flow/common/kit.tcl flow/common/settings.tcl \
  flow/common/checks.tcl flow/common/layers.tcl flow/common/session.tcl tools/tools.mk
TOP_NETLIST := $(TOP_DIR)/synth/jec_top.v
TOP_CELL_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef)

# TILE VIEWS
# The tile's abstract and slow timing view come from its own flow, which
# rebuilds them whenever the tile changes.
TOP_TILE_LEF := $(TILE_DIR)/abstract/jec_tile.lef
TOP_TILE_LIB := $(TILE_DIR)/abstract/jec_tile_slow.lib
TOP_VIEWS := TILE_LEF=$(abspath $(TOP_TILE_LEF)) TILE_LIB=$(abspath $(TOP_TILE_LIB))
TOP_LAYOUT := LEVEL_DIR=$(TOP_FLOW) $(TOP_VIEWS) OUT_DIR=$(TOP_DIR)

.PHONY: top-synth top-floorplan top-place top-cts top-shift top-ir top-groute top-route top-repair top-gds top-flat
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_DIR)/floorplan/floorplan.odb
top-place: $(TOP_DIR)/place/placed.odb $(TOP_DIR)/place/timing.rpt $(TOP_DIR)/check/floorplan.rpt \
  $(TOP_DIR)/image/placed.png
top-cts: $(TOP_DIR)/cts/cts.odb
top-route: $(TOP_DIR)/route/routed.odb
top-repair: $(TOP_DIR)/repair/repaired.odb
top-gds: $(TOP_DIR)/gds/jec_top.gds
top-shift: $(TOP_DIR)/shift/timing.rpt
top-ir: $(TOP_DIR)/ir/ir.rpt
top-groute: $(TOP_DIR)/groute/groute.odb $(TOP_DIR)/groute/congestion.png $(TOP_DIR)/groute/routed
top-flat: $(TOP_DIR)/flat/timing_SS.rpt $(TOP_DIR)/flat/timing_FF.rpt

# Synthesis, with the tile and the SRAM as Liberty cells
$(TOP_DIR)/synth.inputs: $(TOP_RTL) $(TOP_TILE_LIB) constraints/jec_top.sdc tools/synth.tcl $(TOP_SETUP)
$(TOP_NETLIST): $(TOP_DIR)/synth.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_VIEWS) $(call SYNTHESIZE,$(TOP_FLOW),$(@D),$(TOP_RTL),$(@D)/synth.log) || (tail -20 $(@D)/synth.log; false)

# Outline, tiles, SRAMs, fences, taps, pins, power grid and bumps
$(TOP_DIR)/floorplan.inputs: $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_SETUP) constraints/jec_top.sdc \
  $(addprefix $(TOP_FLOW)/,floorplan.tcl pins.tcl pdn.tcl rail_check.tcl scan.tcl fences.tcl) flow/common/scan.tcl
$(TOP_DIR)/floorplan/floorplan.odb: $(TOP_DIR)/floorplan.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_LAYOUT)/floorplan NETLIST=$(TOP_NETLIST) \
	  $(call LAYOUT,$(TOP_FLOW)/floorplan.tcl,$(@D)/floorplan.log) || (tail -20 $(@D)/floorplan.log; false)
	grep -E '^(Floorplan|Fence|Bumps|Scan):' $(@D)/floorplan.log

# Timing-driven global placement, and the constraint, macro and supply checks
$(TOP_DIR)/global.inputs: $(TOP_DIR)/floorplan/floorplan.odb $(TOP_SETUP) constraints/jec_top.sdc \
  $(TOP_FLOW)/place.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/scan.tcl
$(TOP_DIR)/global/global.odb: $(TOP_DIR)/global.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_LAYOUT)/global FLOORPLAN_DB=$(TOP_DIR)/floorplan/floorplan.odb \
	  $(call LAYOUT,$(TOP_FLOW)/place.tcl,$(@D)/global.log) || (tail -20 $(@D)/global.log; false)
	grep -E '^(Scan|Macros):' $(@D)/global.log

# Repair, legalization, timing repair and timing at SS
$(TOP_DIR)/place.inputs: $(TOP_DIR)/global/global.odb $(TOP_SETUP) constraints/jec_top.sdc \
  $(TOP_FLOW)/detail.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/scan.tcl flow/common/report.tcl \
  $(TOP_FLOW)/fences.tcl
$(TOP_DIR)/place/placed.odb: $(TOP_DIR)/place.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_LAYOUT)/place GLOBAL_DB=$(TOP_DIR)/global/global.odb \
	  $(call LAYOUT,$(TOP_FLOW)/detail.tcl,$(@D)/place.log) || (tail -20 $(@D)/place.log; false)
	grep -E '^Scan:' $(@D)/place.log
	sed -n '/^Worst setup/,/^Worst hold/p' $(@D)/placed.rpt

$(TOP_DIR)/report.inputs: $(TOP_DIR)/place/placed.odb $(TOP_SETUP) constraints/jec_top.sdc \
  $(TOP_FLOW)/report.tcl $(TOP_FLOW)/clock.tcl
$(TOP_DIR)/place/timing.rpt: $(TOP_DIR)/report.inputs
	$(TOP_LAYOUT)/place PLACED_DB=$(TOP_DIR)/place/placed.odb \
	  $(call LAYOUT,$(TOP_FLOW)/report.tcl,$(TOP_DIR)/place/report.log) || (tail -20 $(TOP_DIR)/place/report.log; false)
	head -1 $@

# Shift mode on the placed top
$(TOP_DIR)/shift.inputs: $(TOP_DIR)/place/placed.odb $(TOP_SETUP) flow/common/mode.tcl $(TOP_FLOW)/clock.tcl \
  constraints/jec_top_shift.sdc
$(TOP_DIR)/shift/timing.rpt: $(TOP_DIR)/shift.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_LAYOUT)/shift PLACED_DB=$(TOP_DIR)/place/placed.odb SDC=constraints/jec_top_shift.sdc \
	  $(call LAYOUT,flow/common/mode.tcl,$(@D)/shift.log) || (tail -20 $(@D)/shift.log; false)
	head -2 $@

# Clock trees, port budgets from the trees, setup repair at SS and hold repair
# at FF, with the tiles' views of both corners
TOP_CORNER_VIEWS := $(TILE_DIR)/abstract/jec_tile_fast.lib $(TILE_DIR)/abstract/jec_tile_typical.lib
$(TOP_DIR)/cts.inputs: $(TOP_DIR)/place/placed.odb $(TOP_CORNER_VIEWS) $(TOP_SETUP) flow/common/corners.tcl \
  constraints/jec_top.sdc $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/scan.tcl flow/common/report.tcl \
  $(TOP_FLOW)/fences.tcl
$(TOP_DIR)/cts/cts.odb: $(TOP_DIR)/cts.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_LAYOUT)/cts PLACED_DB=$(TOP_DIR)/place/placed.odb \
	  $(call LAYOUT,$(TOP_FLOW)/cts.tcl,$(@D)/cts.log) || (tail -20 $(@D)/cts.log; false)
	grep -E '^(Clock|Hold|Scan):' $(@D)/cts.log
	sed -n '/^Worst setup/,/^Worst hold/p' $(@D)/placed.rpt

# Global route on M2 to M7 over the tiles' abstracts, with the congestion by
# region of the floor plan. The picture is drawn before the overflow fails
# the target.
$(TOP_DIR)/groute.inputs: $(TOP_DIR)/cts/cts.odb $(TOP_CORNER_VIEWS) $(TOP_SETUP) flow/common/corners.tcl \
  constraints/jec_top.sdc $(TOP_FLOW)/groute.tcl $(TOP_FLOW)/clock.tcl flow/common/report.tcl \
  $(TOP_FLOW)/fences.tcl
$(TOP_DIR)/groute/groute.odb: $(TOP_DIR)/groute.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_LAYOUT)/groute CTS_DB=$(TOP_DIR)/cts/cts.odb \
	  $(call LAYOUT,$(TOP_FLOW)/groute.tcl,$(@D)/groute.log) || (tail -20 $(@D)/groute.log; false)
	sed -n '/Final congestion report/,/^Total/p' $(@D)/groute.log
	grep -E '^(Route|Timing):' $(@D)/groute.log

$(TOP_DIR)/congestion.inputs: $(TOP_DIR)/groute/groute.odb $(TOP_FLOW)/congestion_image.tcl
$(TOP_DIR)/groute/congestion.png: $(TOP_DIR)/congestion.inputs
	$(TOP_VIEWS) DEF=$(TOP_DIR)/groute/groute.def GCELLS=$(TOP_DIR)/groute/gcells.csv IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit $(TOP_FLOW)/congestion_image.tcl > $(@D)/image.log 2>&1 || (tail $(@D)/image.log; false)
	test -s $@

$(TOP_DIR)/groute/routed: $(TOP_DIR)/groute/groute.odb $(TOP_DIR)/groute/congestion.png
	grep -E '^Route: no overflow' $(@D)/groute.log > $@ || (cat $(@D)/congestion.rpt; false)

include flow/jec_top/flat.mk

# Static drop over the bump array, with the tile's power estimated
$(TOP_DIR)/floorplan/bumps.csv: $(TOP_DIR)/floorplan/floorplan.odb
$(TOP_DIR)/ir.inputs: $(TOP_DIR)/place/placed.odb $(TOP_DIR)/floorplan/bumps.csv $(TOP_SETUP) $(TOP_FLOW)/ir.tcl
$(TOP_DIR)/ir/ir.rpt: $(TOP_DIR)/ir.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_LAYOUT)/ir PLACED_DB=$(TOP_DIR)/place/placed.odb BUMPS=$(TOP_DIR)/floorplan/bumps.csv \
	  $(call LAYOUT,$(TOP_FLOW)/ir.tcl,$(@D)/ir.log) || (tail -20 $(@D)/ir.log; false)
	grep -E 'Worstcase IR drop|Percentage drop' $(@D)/ir.log | tee $@

# Picture of the placed top
$(TOP_DIR)/image.inputs: $(TOP_DIR)/place/placed.odb $(TOP_FLOW)/picture.tcl
$(TOP_DIR)/image/placed.png: $(TOP_DIR)/image.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_VIEWS) DEF=$(TOP_DIR)/place/placed.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(@D)/image.log 2>&1 || (tail $(@D)/image.log; false)
	test -s $@

# Floor plan targets
$(TOP_DIR)/check.inputs: $(TOP_DIR)/place/placed.odb $(TOP_TILE_LEF) $(TOP_FLOW)/setup.tcl scripts/check_top_floorplan.py
$(TOP_DIR)/check/floorplan.rpt: $(TOP_DIR)/check.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/check_top_floorplan.py --def $(TOP_DIR)/place/placed.def \
	  --lef $(TOP_CELL_LEFS) $(TOP_TILE_LEF) > $@ || (grep FAIL $@; false)
	cat $@

# Fillers, detailed route on M2 to M7 and the route checks, then hold repair
# on extracted wires. Routing takes eight threads, and only routing, so that
# the earlier stages run at four whichever target asks for them.
# The route starts from the global route even where it left overflow, which
# top-groute reports and fails on, so that a first layout and its sign-off
# show every miss.
$(TOP_DIR)/route.inputs: $(TOP_DIR)/groute/groute.odb $(TOP_CORNER_VIEWS) $(TOP_SETUP) flow/common/corners.tcl \
  constraints/jec_top.sdc $(TOP_FLOW)/route.tcl tools/routing.tcl $(TOP_FLOW)/clock.tcl flow/common/report.tcl
$(TOP_DIR)/route/routed.odb: private TOOL_THREADS := 8
$(TOP_DIR)/route/routed.odb: $(TOP_DIR)/route.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_LAYOUT)/route GROUTE_DB=$(TOP_DIR)/groute/groute.odb \
	  $(call LAYOUT,$(TOP_FLOW)/route.tcl,$(@D)/route.log) || (tail -20 $(@D)/route.log; false)
	grep -E '^Route:' $(@D)/route.log
	sed -n '/^Worst setup/,/^Worst hold/p' $(@D)/placed.rpt

$(TOP_DIR)/repair.inputs: $(TOP_DIR)/route/routed.odb $(TOP_CORNER_VIEWS) $(TOP_SETUP) flow/common/corners.tcl \
  constraints/jec_top.sdc $(TOP_FLOW)/repair.tcl $(TOP_FLOW)/long_wires.tcl tools/routing.tcl tools/eco.tcl \
  $(TOP_FLOW)/clock.tcl flow/common/report.tcl \
  $(TOP_FLOW)/fences.tcl
$(TOP_DIR)/repair/repaired.odb: private TOOL_THREADS := 8
$(TOP_DIR)/repair/repaired.odb: $(TOP_DIR)/repair.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_LAYOUT)/repair ROUTED_DB=$(TOP_DIR)/route/routed.odb ROUTED_SPEF=$(TOP_DIR)/route/routed.spef \
	  $(call LAYOUT,$(TOP_FLOW)/repair.tcl,$(@D)/repair.log) || (tail -20 $(@D)/repair.log; false)
	grep -E '^(Repair|Route):' $(@D)/repair.log
	sed -n '/^Worst setup/,/^Worst hold/p' $(@D)/placed.rpt
$(TOP_DIR)/repair/repaired.def: $(TOP_DIR)/repair/repaired.odb

# Layout stream: the routed DEF with the cells' and the tile's layouts. The
# SRAM is a black box with no layout of its own and stays an empty cell.
$(TOP_DIR)/gds.inputs: $(TOP_DIR)/repair/repaired.def $(TILE_DIR)/gds/jec_tile.gds flow/common/stream.py
$(TOP_DIR)/gds/jec_top.gds: $(TOP_DIR)/gds.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	TOP=jec_top DEF=$(TOP_DIR)/repair/repaired.def GDS=$@ TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(abspath $(TOP_TILE_LEF))" \
	  CELL_GDS="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" BLOCK_GDS=$(TILE_DIR)/gds/jec_tile.gds \
	  EMPTY_CELLS=fakeram7_64x256 \
	  klayout -zz -r flow/common/stream.py > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; false)
	grep -E '^Stream:' $(@D)/stream.log
