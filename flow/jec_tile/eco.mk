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
