# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
# The M5 straps are also the tile's supply pins, which the top joins from M6.
# Most of the drop lies along the M1 and M2 rails between straps, where the
# hold and port buffers crowd the north rows. At a pitch of 10.8 um the drop
# was 4.8 mV against the tile's 3.5 mV share, so the pitch is halved.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen
