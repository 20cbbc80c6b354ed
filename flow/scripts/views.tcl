# ============================================================================
# views.tcl : abstract, timing model and hand-off files of a level
# ============================================================================

source flow/scripts/load.tcl

# One corner is loaded in each session, because a session with several gives
# the fast view the slow clock-to-output.
set corner $::env(FLOW_CORNER)
set stage  $::env(FLOW_VIEW_STAGE)
set out    $build/$::env(FLOW_VIEW_DIR)
file mkdir $out

read_db $build/$stage.odb
read_timing_views $corner

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A placed level is estimated and seen with its ideal tree; a routed one reads
# its extraction and propagates the tree that it was built with.
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
}

# The model must not fold the input driver into its arcs, or the top would
# see every input path one driver too slow and hold one driver too good.
set ::writing_timing_views 1
read_sdc constraints/$level/func.sdc

if {$stage eq "6_final"} {
  read_spef $build/6_final.spef
} else {
  source $rc_script
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# Every layer that the level uses is blocked whole in its abstract.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
