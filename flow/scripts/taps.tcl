# ============================================================================
# taps.tcl : row cutting, end caps and well taps
# ============================================================================

source flow/scripts/load.tcl

read_db $build/2_3_pins.odb

# Row pieces too short for a tap are removed, which keeps cells out of narrow
# channels between macros and the core edge.
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width $row_min_width

set ::env(TAP_CELL_NAME)     $tap_cell
set ::env(MACRO_ROWS_HALO_X) $row_halo_x
set ::env(MACRO_ROWS_HALO_Y) $row_halo_y
source $platform_dir/openRoad/tapcell.tcl

write_db $build/2_4_taps.odb
