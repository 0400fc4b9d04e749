set design jec_top
set sdc_file constraints/jec_top.sdc
set shift_sdc_file constraints/jec_top_shift.sdc

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_file $platform_dir/setRC.tcl
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t

# LVT comes first, so its cells are the default of every step.
set cell_lefs {}
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  set tag [string map {VT {}} $vt]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach group {INVBUF SIMPLE AO OA} {
    lappend liberty_files [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
  }
  lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# MACROS
# The tile's views come from its own flow, and the SRAM's from the platform.
# Macro views are read last, since the first Liberty sets the time unit.
set sram_master fakeram7_64x256
set tile_master jec_tile
lappend cell_lefs $platform_dir/lef/$sram_master.lef $::env(TILE_LEF)
lappend liberty_files $lib_dir/$sram_master.lib $::env(TILE_LIB)

# LIBRARIES BY CORNER
# The SRAM has a typical view only, which serves every corner. The tile's
# views of the other corners lie beside its slow one.
set corner_liberty_files {}
foreach corner {SS TT FF} view {slow typical fast} {
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      dict lappend corner_liberty_files $corner \
        [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    dict lappend corner_liberty_files $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  dict lappend corner_liberty_files $corner $lib_dir/$sram_master.lib \
    [string map [list _slow.lib _$view.lib] $::env(TILE_LIB)]
}

# CELLS
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_*
  DHL* DLL*
}
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set port_buffer BUFx2_ASAP7_75t_L

# FLOOR PLAN
set row_height 0.27
set site_width 0.054
set core_margin 1.08
set x_grid 0.432                ;# sites, M1, M3 and M5 tracks
set y_grid 0.54                 ;# row pairs
set west_band 45.0
set band_channel 10.0
set column_channel 12.0
set south_margin 10.0
set north_margin 10.0
set lower_channel 12.0
set middle_channel 10.0
set upper_channel 12.0
set notch_width 0.4             ;# share of the die width
set notch_height 0.5            ;# share of the die height
set macro_halo 0.54
set sram_west_gap 10.8          ;# input register strip west of the SRAMs

# PINS
set horizontal_pin_layer M4
set vertical_pin_layer M5

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set tile_top_layer M5

# PLACEMENT
set place_density 0.50
