# ============================================================================
# flat_parasitics.tcl : netlist and parasitics of one level
# ============================================================================

source flow/scripts/load.tcl

set stage  $::env(FLAT_STAGE)
set output $root_build/flat/$stage
file mkdir $output

read_stage $build/$stage.odb
source $rc_script

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fill and other cells without a timing view stay out of the netlist.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $output/$level.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The placement estimate with the kit's layer values, as the flow's own
# stages use it. The kit has one set of values for every corner.
estimate_parasitics -placement -spef_file $output/$level.spef
