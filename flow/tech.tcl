# ASAP7 views read by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Layout views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L SL}
# RVT is read only for the SDC's port driver; layout never uses it.
set cell_lefs {}
foreach vt [concat $vt_tags R] {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set cell_gds {}
foreach vt $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# SRAM views
# The release withdrew fakeram_256x128, so its LEF and Liberty are never read and
# only the 256x64 shape can be linked.
set sram_masters {fakeram_256x64}
set withdrawn_masters {fakeram_256x128}
set sram_lefs {}
set sram_libs {}
foreach sram $sram_masters {
  lappend sram_lefs $platform_dir/lef/$sram.lef
  lappend sram_libs $platform_dir/lib/NLDM/$sram.lib
}

# Liberty by corner
# The SRAM views exist only at the typical corner; the SDC derates them by 10%.
set corners {SS TT FF}
set corner_role(SS) setup
set corner_role(FF) hold
set corner_role(TT) typical
foreach corner $corners {
  set liberty($corner) {}
  foreach vt {LVT SLVT} {
    set dir $platform_dir/lib/NLDM
    lappend liberty($corner) \
      $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The port driver in the SDC is an RVT buffer, so that library is read as well.
  lappend liberty($corner) $dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  lappend liberty($corner) {*}$sram_libs
}

# Synthesis maps to LVT at the slow corner only
set synth_liberty {}
foreach file $liberty(SS) {
  if {[string match *_LVT_* $file] || [string match *fakeram* $file]} {
    lappend synth_liberty $file
  }
}
set synth_flop_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN for the SDFH swap.
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* SDFL*}
set dont_use_synth [concat $dont_use_common {SDF* ICG*}]
set dont_use_layout [concat $dont_use_common {*_ASAP7_75t_R}]

# Special cells
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
# Taps 25 um apart in alternate rows keep every cell within the kit's 30 um of one.
set tap_distance 25
set flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$}
set register_pattern {^(SDF|DFF)[A-Z]*x[0-9]+_ASAP7_75t_}
set scan_flop_format {SDFHx%s_ASAP7_75t_%s}

# Clock tree
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set sram_clock_pin clk
set sram_clock_buffer BUFx4_ASAP7_75t_L

# Fill: plain fillers only, since decaps added after routing can come too close to its wires
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Parasitics and tracks
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
# Via resistance (ohms a cut) for extraction, from the kit's estimates: the rules hold none.
array set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# Stream-out
set klayout_tech $platform_dir/KLayout/asap7.lyt
set empty_gds_pattern {^fakeram}
