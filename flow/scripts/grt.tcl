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
# Late registers
# ----------------------------------------------------------------------------
# A register or clock gate that misses setup, but whose own outputs and whose
# input's hold have room, gets one delay buffer ahead of its clock pin: a
# useful skew of about 25 ps at SS. In the front end (run R5), the reset
# port's paths into the sixteen event-ready flops missed by up to 23 ps
# after global route, and setup repair could not get below -17.7 ps on them
# in 200 rounds, while the flops' outputs had 70 to 95 ps and their inputs'
# hold 35 to 66 ps to spare. The path ends are read first, since a slack
# query invalidates them.
proc delay_late_registers {step} {
  global clock_delay_buffer
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  set clocks {}
  foreach end $ends {
    lassign $end pin slack
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst  [get_cells [get_full_name [$pin instance]]]
    set clock [get_pins -quiet -of_objects $inst -filter "is_clock"]
    if {[llength $clock] != 1 || [get_property $pin is_clock]} {
      continue
    }
    set room {}
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      lappend room [get_property $output slack_max]
    }
    if {[llength $room] == 0 || [tcl::mathfunc::min {*}$room] < 2 * $step - $slack
        || [get_property $pin slack_min] < $step} {
      continue
    }
    lappend clocks [get_full_name $clock]
  }
  # The buffers go in on placement parasitics: on global-route parasitics,
  # insert_buffer stopped with a floating-point exception, and buffers made
  # through OpenDB left a state that repair_design refused (EST-0104).
  estimate_parasitics -placement
  set delayed 0
  foreach clock $clocks {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $clock] \
      -buffer_name latedelay_${delayed}_ -net_name latedelay_net_${delayed}_
    incr delayed
  }
  puts "Late registers delayed: $delayed"
  return $delayed
}

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
# The delay buffers are legalized and the block routed again before the
# incremental repair.
if {$late_register_delay && [delay_late_registers $clock_balance_step] > 0} {
  adopt_fence_cells
  detailed_placement
  pin_access
  global_route -congestion_report_file $reports/6_2_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage_slack skewed $repair_corners
}
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_repair_args
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent

# A level may give the partitions' inputs a hold margin of their own. The
# second repair sees only those inputs, and the exceptions that hide the
# other ends go again before the stage's reports.
if {$partition_input_hold_margin > 0 && [llength $partition_levels] > 0} {
  set other_ends [all_outputs]
  foreach pin [all_registers -data_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName] ni $partition_levels} {
      lappend other_ends $pin
    }
  }
  set_false_path -hold -to $other_ends
  repair_timing -hold -hold_margin $partition_input_hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent
  unset_path_exceptions -hold -to $other_ends
}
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
