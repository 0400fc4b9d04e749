# CELLS
set_dont_use $dont_use_cells

# Repairs keep each cell's threshold voltage, so SLVT stays where synthesis
# put it.
set_opt_config -keep_sizing_vt 1

# WIRES
source $rc_file
