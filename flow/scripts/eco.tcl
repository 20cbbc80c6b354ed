# ============================================================================
# eco.tcl : post-route repair of the last timing misses
# ============================================================================

source flow/scripts/load.tcl

source flow/scripts/eco_lib.tcl

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
# The routed database is read as the router wrote it, with the parasitics
# that a session of its own extracted from it, as sign-off does. Extracted
# in this session, the wires would lose the router's patches.
read_db $build/6_3_drt.odb

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

read_corner_views $repair_corners
set_flow_rc
foreach corner $repair_corners {
  read_spef -corner $corner $build/6_3_drt.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_flow_dont_use

report_stage_slack drt $repair_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

proc copy_routed {reason} {
  global build
  puts "ECO: $reason; 6_4_eco.odb is a copy of 6_3_drt.odb"
  file copy -force $build/6_3_drt.odb $build/6_4_eco.odb
  file mtime $build/6_4_eco.odb [clock seconds]
  exit
}

set cells_before [eco_cell_states]
set nets_before  [eco_net_pins]

if {!$eco_repair} {
  copy_routed "repair is off for $level"
}

set ::env(MIN_ROUTING_LAYER)     $min_layer
set ::env(MIN_CLK_ROUTING_LAYER) $min_clock_layer
set ::env(MAX_ROUTING_LAYER)     $max_layer
source $platform_dir/fastroute.tcl
global_route -start_incremental

# ----------------------------------------------------------------------------
# Functional repair
# ----------------------------------------------------------------------------
# Only true misses are repaired (negative slack, or a slew or capacitance
# over its limit), with the level's small hold margin; the flow's margins
# before routing cover flat timing at the top.
# Each kind of repair runs only on its own true miss, since a margin alone
# put 216 hold buffers into the top for a slew miss (run R5).
set eco_setup_margin 0
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  eco_mend_slew $max_slew_ps
} else {
  puts "ECO: no slew or capacitance miss in func mode"
}
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent $hold_buffer_percent
} else {
  puts "ECO: no hold miss in func mode"
}
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$setup_repair_args
} else {
  puts "ECO: no setup miss in func mode"
}
report_stage_slack repaired $repair_corners

# ----------------------------------------------------------------------------
# Shift hold
# ----------------------------------------------------------------------------
# The session changes mode by reading the shift constraints over the
# functional ones. Scan inputs are held at 0 in functional mode only, and
# scan_en is left free as in the flow's shift repair, so that gated flops stay
# timed.
proc read_shift_mode {} {
  global level
  unset_case_analysis [get_ports scan_in*]
  read_sdc constraints/$level/shift.sdc
  unset_case_analysis [get_ports scan_en]
}

# The scan inputs' own margin is the whole margin here, so that a shift
# miss at a scan input does not bring buffers to every other shift path
# under the level's hold margin (44 endpoints on the top of run R5).
read_shift_mode
if {[sta::worst_slack -min] < 0} {
  tighten_scan_in_hold
  repair_timing -hold -hold_margin 0 -max_buffer_percent $hold_buffer_percent
} else {
  puts "ECO: no hold miss in shift mode"
}
report_stage_slack shift $repair_corners

# ----------------------------------------------------------------------------
# Placement and route of the changes
# ----------------------------------------------------------------------------
lassign [eco_cell_changes $cells_before] added resized moved
if {[llength $added] + [llength $resized] + [llength $moved] == 0 && [eco_net_pins] eq $nets_before} {
  copy_routed "nothing to repair"
}
eco_legalize [concat $added $resized $moved]
lassign [eco_cell_changes $cells_before] added resized moved
set touched [eco_touched_nets $nets_before [concat $added $resized $moved]]

global_route -end_incremental -congestion_report_file $reports/6_4_congestion.rpt
eco_destroy_wires $touched

# Only the changed nets are routed, and the result is judged by the
# router's markers that the routed database did not have. On a new marker
# the repair is dropped whole and the routed database goes on as it was, so
# that sign-off sees the miss.
# The router can also stop on a pin that it finds no access point for
# (DRT-1231, run R7's front end, on a net that the change did not touch);
# the repair is then dropped in the same way.
if {[catch {eco_route_changed $reports 6_4 $touched [concat $added $resized $moved] \
              $build/6_3_drt.odb $build/6_4_eco_routed.odb $eco_route_rounds} new_markers]} {
  copy_routed "the route of the changed nets stopped ($new_markers); the repair is dropped"
}
set touched $::eco_rerouted
if {[llength $new_markers] > 0} {
  eco_report_changes $reports/6_4_eco_changes.rpt "ECO (dropped)" $cells_before $touched
  copy_routed "the route of the changed nets left [llength $new_markers] new markers\
 ($reports/6_4_new_markers.rpt); the repair is dropped"
}
eco_report_changes $reports/6_4_eco_changes.rpt ECO $cells_before $touched
write_db $build/6_4_eco.odb
