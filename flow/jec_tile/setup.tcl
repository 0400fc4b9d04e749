set design jec_tile
set sdc_file constraints/jec_tile.sdc

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_file $platform_dir/setRC.tcl
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t

# LVT comes first, so its cells are the default of every step. The kit gives
# the FF library of the RVT SIMPLE group under two names.
set cell_lefs {}
set corner_liberty_files {}
foreach vt {LVT RVT SLVT} {
  set tag [string map {VT {}} $vt]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach corner {SS TT FF} {
    foreach group {INVBUF SIMPLE AO OA} {
      dict lappend corner_liberty_files $corner \
        [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    dict lappend corner_liberty_files $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}
set liberty_files [dict get $corner_liberty_files SS]

# CELLS
# The fractional-drive cells crowd M1 pin access. Every flop must be a
# rising-edge DFFHQN, whose scan twin has the same pins and output, so the
# other flops and the latches are barred.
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
set port_buffer BUFx2_ASAP7_75t_L

# FLOOR PLAN
set utilization 0.58
set row_height 0.27
set site_width 0.054
set core_margin 1.08
set tap_distance 25
set pin_layers {M5 M3}

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4

# PLACEMENT
set place_density 0.70
