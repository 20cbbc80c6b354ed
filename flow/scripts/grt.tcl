# ============================================================================
# grt.tcl : global route, repair on its parasitics, antennas
# ============================================================================

source flow/scripts/load.tcl

read_routed_stage $build/6_1_cts.odb $repair_corners func placement
set_flow_rc
set_flow_dont_use

set reports $build/reports
file mkdir $reports

set ::env(MIN_ROUTING_LAYER)     $min_layer
set ::env(MIN_CLK_ROUTING_LAYER) $min_clock_layer
set ::env(MAX_ROUTING_LAYER)     $max_layer
source $platform_dir/fastroute.tcl

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
pin_access
global_route -congestion_report_file $reports/6_2_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_slack routed $repair_corners

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_repair_args
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
adopt_fence_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/6_2_congestion_repair.rpt
global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations $antenna_rounds
check_placement -verbose
check_antennas -report_file $reports/6_2_antennas.rpt

estimate_parasitics -global_routing
report_stage_slack repaired $repair_corners
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/6_2_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/6_2_grt_hold.rpt

write_db $build/6_2_1_grt.odb
