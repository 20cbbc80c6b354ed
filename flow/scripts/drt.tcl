# ============================================================================
# drt.tcl : detailed route and antenna repair
# ============================================================================

source flow/scripts/load.tcl
if {$route_thread_count > 0} {
  set_thread_count $route_thread_count
}

read_db $build/6_2_grt.odb

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set route_args [list -droute_end_iter $route_rounds -output_drc $reports/6_3_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Each round of diodes is routed again; the rounds stop once the check is
# clean.
set round 0
while {[check_antennas] > 0 && $round < $antenna_rounds} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/6_3_antennas.rpt

if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $build/6_3_drt.odb
