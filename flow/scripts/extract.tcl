# ============================================================================
# extract.tcl : parasitics of a routed stage, in a session of its own
# ============================================================================

source flow/scripts/load.tcl

# Extraction rewrites the wires that it reads and drops the router's patches,
# so it runs on a copy in memory that is never written back.
set stage_in $::env(STAGE_IN)

read_db $build/$stage_in.odb
set_signoff_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$stage_in.spef
