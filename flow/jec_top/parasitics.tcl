source $::env(LEVEL_DIR)/setup.tcl
source flow/common/kit.tcl
read_db $::env(DB)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $sdc_file
source flow/common/settings.tcl
source $::env(LEVEL_DIR)/clock.tcl

# Wires of one level for the flat timing: extracted from a routed database,
# else as that level's own flow estimates them at its stage
if {$::env(PARASITICS) eq "-extracted"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF)
} else {
  estimate_parasitics $::env(PARASITICS) -spef_file $::env(SPEF)
}
