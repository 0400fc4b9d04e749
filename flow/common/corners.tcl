# LIBRARIES BY CORNER
# The session times the corners named in $corners, each with its own cell
# libraries.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
