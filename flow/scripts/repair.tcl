# ============================================================================
# repair.tcl : slew, capacitance and fanout repair after stitching
# ============================================================================

source flow/scripts/load.tcl

read_stage $build/4_2_scan.odb
source $rc_script
set_flow_dont_use

estimate_parasitics -placement
repair_design
foreach tie_pin [get_lib_pins -quiet {*/TIELOx1_ASAP7_75t_*/L */TIEHIx1_ASAP7_75t_*/H}] {
  repair_tie_fanout -separation 2 $tie_pin
}
global_connect

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
# An endpoint without a clock or a required time would pass every later
# report unseen, so the stage stops on one.
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  error "unconstrained endpoints or unclocked registers"
}

report_design_area
report_worst_slack -max -digits 1

write_db $build/4_gplace.odb
