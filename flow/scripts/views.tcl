# ============================================================================
# views.tcl : abstract LEF and timing model of a placed partition
# ============================================================================

source flow/scripts/load.tcl

# One corner is loaded in each session, because a session with several gives
# the fast view the slow clock-to-output.
set corner $::env(FLOW_CORNER)
read_db $build/5_dplace.odb
read_timing_views $corner

# The model must not fold the input driver into its arcs, or the top would
# see every input path one driver too slow and hold one driver too good. The
# constraints are read with set_driving_cell turned into a no-op.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/$level/func.sdc
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

source $rc_script
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib

# Every layer that the partition uses is blocked whole in its abstract.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
