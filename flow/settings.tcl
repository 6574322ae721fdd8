# Woldgate-TAP flow settings

# Design and kit
set design woldgate_tap
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters { file join $platform_dir lef $master.lef }]
set macro_libs [lmap master $macro_masters { file join $lib_dir $master.lib }]
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

proc corner_libs {corner} {
  global lib_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  return $files
}

# Constraints
set func_sdc constraints/woldgate_tap_func.sdc
set shift_sdc constraints/woldgate_tap_shift.sdc
set crossing_bound 678

# Cells
# Flops, clock gates and latches stay LVT
set dont_use_cells {*DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* DHL* DLL* SDFL* DFFL*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Floorplan
set core_margin 1.08
set west_column_width 25.0
set macro_halo 2.0
set macro_channel 10.0
set macro_east_margin 16.0
set macro_west_limit 70.0
set east_register_depth 12.0
set east_region_margin 2.0
set gray_region_size {14.0 8.0}

# Spare cell groups
# Groups stand on a staggered grid, down each SRAM pin channel and along each
# macro row's open edge, at twice the density where the merge, configuration
# and time records are placed (every run since r15). More are added until every
# free site lies within spare_site_reach of a group, which leaves 1 um of the
# 15 um reach for cell widths.
set spare_pitch 13.0
set spare_dense_pitch 9.2
set spare_dense_area {150.0 62.0 232.0 128.0}
set spare_edge_offset 1.5
set spare_min_spacing 6.0
set spare_site_reach 14.0
set spare_reach 15.0
set spare_search 4.0
set spare_west_input_depth 8.0
set spare_high_roles {nor2_0 nor2_1 or2 oai22}
set spare_rows {
  {flop buf}
  {aoi22 oai22 xor2 tielo tiehi}
  {nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 and2 or2}
}

# Power grid
set rail_width 0.018
set strap_m5 {0.12 5.4 0.300}
set strap_m6 {0.288 5.4 0.513}
set strap_m7 {0.544 5.4 2.0}
set mesh_m8 {1.6 10.8 4.0}
set mesh_m9 {1.6 10.8 4.0}
set macro_strap_m5 {0.12 1.08 0.200}

# Scan
set lane_chains {0 1 2 3}
set core_chains {4 5 6 7 8 9 10 11}
set scan_flop SDFHx1_ASAP7_75t_L
set scan_en_buffer BUFx4_ASAP7_75t_L
set scan_en_fanout 32

# Placement
set place_density 0.70
set tracks {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
}
set m2_track_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set core_skew 60
# Register clock gates are copied for clusters of at most 24 registers within
# 45 um (half perimeter), so that each copy drives its cluster directly. The
# tree builder sizes the copies; left the largest gates, it took ICGx8DC for
# most, which cost 1.5 mW more than ICGx1 to ICGx4 (flow run r19).
set clone_gate ICGx4_ASAP7_75t_L
set clone_size 24
set clone_span 45.0
set clone_dont_use {ICGx5* ICGx6* ICGx8* ICGx*DC_*}
# Copies beyond this many ps of their free siblings are sized again after the
# tree and after routing; the clock report allows 10. Each cell is tried at
# low and regular threshold, since the sizes alone step by about 6 ps.
set clone_trim 4.0
proc both_thresholds {names} {
  concat {*}[lmap name $names { list ${name}_ASAP7_75t_L ${name}_ASAP7_75t_R }]
}
set clone_sizes [both_thresholds {ICGx1 ICGx2 ICGx3 ICGx4}]
set clone_below_buffers [both_thresholds {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}]
set clone_delay_buffers [both_thresholds {BUFx2 BUFx3 BUFx4}]
set lane_skew 60
set hold_margin 10
# Routing and the shift-mode hold buffers take about 15 ps of setup after the tree
set setup_margin 15

# Routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set route_adjustment {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
# Global routing holds back less of M2 and M3 than placement assumes. At 0.5
# one M2 gcell edge stayed over its adjusted capacity (flow run r16), and at
# 0.45 one other edge did. With M3 at 0.4 one M4 edge near x 148, y 156 um
# stayed a track over (flow run r24), which M4 at 0.25 did not cure. With
# the spare groups in, one M4 edge west of the north macro row stood a track
# over (flow run r28), which M4 at 0.25 cures (trial t6).
set groute_adjustment {M2 0.4 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}

# Routed repair
# Sign-off must keep 5 ps of hold, for the top's flat timing, and 10 ps of
# setup. The routed repair aims 2 ps above each, the agreement between the
# last report here and sign-off.
set routed_hold_target 7
set port_buffer_cell BUFx2_ASAP7_75t_R
set routed_setup_target 12
# Slew and load repair keeps this share, in percent, under Liberty's limits,
# which give every standard-cell pin 320 ps
set routed_slew_margin 10
set liberty_max_slew 320
