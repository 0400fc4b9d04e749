set scan_enable scan_en
set scan_input scan_in
set scan_output scan_out
set scan_output_buffer BUFx2_ASAP7_75t_L

# The chain runs through bands of ten rows, down the west half and back up the
# east half, so that it starts and ends near the scan pins in the middle.
set scan_band_height [expr {10 * $row_height}]
