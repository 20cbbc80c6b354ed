# ============================================================================
# final.tcl : fill, final database, netlist and parasitics
# ============================================================================

source flow/scripts/load.tcl

read_db $build/6_4_eco.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every free site gets a filler or a decap, so that every row is continuous.
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $build/6_final.odb
write_def $build/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]
        || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit's extraction rules have one process corner, which serves every
# timing corner.
set_signoff_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef

# ----------------------------------------------------------------------------
# Stream inputs
# ----------------------------------------------------------------------------
# The technology with the kit's layer map, every LEF, and every layout that
# the stream merges; a partition's own GDS serves the top.
set streams [open $build/6_final.streams w]
set stream_lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set stream_gds  $cell_gds
foreach part $partition_levels {
  lappend stream_lefs [file normalize $root_build/$part/views/$part.lef]
  lappend stream_gds  [file normalize $root_build/$part/6_final.gds]
}
puts $streams $klayout_tech
puts $streams $stream_lefs
puts $streams $stream_gds
close $streams
