source flow/jec_tile/setup.tcl

# With several corners loaded, every view gets the slow corner's clock to
# output, so a session loads its own corner alone.
set corners [list $::env(CORNER)]
source flow/common/corners.tcl
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
source flow/common/checks.tcl
read_checked_sdc $::env(SDC)
source flow/common/settings.tcl
source flow/common/layers.tcl
source flow/jec_tile/clock.tcl
read_spef $::env(SPEF)

# TIMING MODEL
write_timing_model -library_name $::env(LIBRARY) -cell_name $design $::env(LIBERTY)
