# ============================================================================
# common.tcl : kit files and run settings for every level
# ============================================================================

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# Every stage runs on a fixed thread count, so that placement repeats.
set thread_count      4

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform_dir      $::env(FLOW_HOME)/platforms/asap7
set site_name         asap7sc7p5t
set row_height        0.270
set site_width        0.054
set vt_tags           {R L SL}

set tech_lef          $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs         {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set macro_lefs        {}
foreach name {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
  lappend macro_lefs $platform_dir/lef/$name.lef
}

# Liberty by corner: SS 0.63 V 100 C, TT 0.70 V 0 C, FF 0.77 V 25 C
set corners           {SS TT FF}
foreach corner $corners {
  set liberty($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend liberty($corner) $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
}

# The SRAM views are typical only; the same file serves every corner.
set macro_liberty     {}
foreach name {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
  lappend macro_liberty $platform_dir/lib/NLDM/$name.lib
}

# The platform's own list, and every flop and latch that has no scan twin
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1* DHL* DLL*}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows run up to the macros' pin edges, where hold buffers will go, and stop
# 1.08 um above and below each macro, which removes the rows in the gaps of a
# macro column. A row piece under row_min_width could hold no tap.
set tap_cell          TAPCELL_ASAP7_75t_R
set row_halo_x        0.0
set row_halo_y        1.08
set row_min_width     4.0

# ----------------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------------
set scan_flop_from    DFFHQNx1_ASAP7_75t
set scan_flop_to      SDFHx1_ASAP7_75t
set scan_chain_max    1200
set sync_first_stage  *first_stage*

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------
set rc_script         $platform_dir/setRC.tcl
