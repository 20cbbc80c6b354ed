# ============================================================================
# common.tcl : kit files and run settings for every level
# ============================================================================

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# Every stage runs on a fixed thread count, so that placement repeats.
set thread_count      4
# Detailed routing may run on a fixed count of its own (0: the level's).
set route_thread_count 0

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

# Liberty by corner: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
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

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock buffers come from LVT, the Vt of the flops. The tree is built against
# the slow corner's slew, so that the clock pins stay under the typical limit
# of 60 ps with room. The tree's wires are estimated on M5, where they run.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_slew_max    60
set clock_wire_layer  M5
set sram_clock_pins   {clk wclk rclk}
set clock_gate_cells  {ICG*}
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_stages 2
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_tree_args   {}
# A level with clock gates can balance its leaves after the tree, to the
# latest leaf (1 or latest) or to the registers' mean arrival (mean), and a
# top balances its partitions against its registers (see the tree stage). The
# balance's delay cell is a lightly loaded SLVT BUFx16f, whose delay scales
# least with the corner.
set clock_leaf_balance 0
set clock_balance_step 20
set clock_root_delay_buffer BUFx16f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one, in one
# session with both loaded. The hold margin covers the difference between
# estimated and extracted parasitics and the flat timing at the top, which
# read hold inside a partition a few picoseconds worse.
set repair_corners    {SS FF}
set report_corners    {SS TT FF}
set setup_margin      10
set hold_margin       8
set hold_buffer_percent 40
# Extra options of every setup repair; a level may skip a move that breaks
# on its netlist.
set setup_repair_args {}
# A level may give registers that miss setup after global route a delay
# buffer ahead of their clock pin where their outputs have room (see the
# global-route stage).
set late_register_delay 0
# Slew and capacitance margin, in percent of the limits, of the design repair
# on global-route parasitics (see the level's settings).
set route_slew_margin 0
# Hold margin of the scan inputs in shift mode, beyond hold_margin (see the
# top's settings).
set scan_in_hold_margin 0
# Hold margin of the partitions' inputs at global route, in place of
# hold_margin (see the top's settings).
set partition_input_hold_margin 0
# Slew limit of the cells' Liberty, which every level's constraints keep
set max_slew_ps       320
# Hold margin of the post-route repair. Its second whole route moved the top's
# worst hold by 3.8 ps (run R5), past a margin of 2 ps.
set eco_hold_margin   2

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
set min_layer         M2
set min_clock_layer   M4
set antenna_rounds    3
set eco_repair        1
set route_rounds      64
# Rounds of the post-route repair's route of its changed nets alone. The
# router reads markers on any routed database read back from disk, which
# its rounds cannot clear on nets without a guide (run R6), so the rounds
# are few and the route is judged by the markers that are new.
set eco_route_rounds  2
# Nets whose wires come within this distance (um) of a cell that the ECO
# added, resized or moved, on M1, V1 or M2, are routed again with it.
set eco_neighbour_margin 0.1
# The filler keeps the implant of its neighbours, so every Vt has its own.
set fill_cells        {}
foreach vt $vt_tags {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
set rcx_rules         $platform_dir/rcx_patterns.rules
set klayout_tech      $platform_dir/KLayout/asap7.lyt
set cell_gds          {}
foreach vt $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
