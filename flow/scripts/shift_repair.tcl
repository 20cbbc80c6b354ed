# ============================================================================
# shift_repair.tcl : scan enable buffering and hold in shift mode
# ============================================================================

source flow/scripts/load.tcl

# The stage runs after the functional repair of the clock tree and of global
# routing, on that stage's parasitics.
set stage_in   $::env(STAGE_IN)
set stage_out  $::env(STAGE_OUT)
set parasitics $::env(STAGE_PARASITICS)

read_routed_stage $build/$stage_in.odb $repair_corners shift $parasitics
set_flow_dont_use
if {$parasitics eq "global_routing"} {
  set ::env(MIN_ROUTING_LAYER)     $min_layer
  set ::env(MIN_CLK_ROUTING_LAYER) $min_clock_layer
  set ::env(MAX_ROUTING_LAYER)     $max_layer
  source $platform_dir/fastroute.tcl
}

estimate_parasitics -$parasitics
report_stage_slack shift $repair_corners
if {$parasitics eq "global_routing"} {
  global_route -start_incremental
}

# The scan enable is held by case analysis in both modes, which hides its
# fanout of every flop from repair. It also stays free for hold repair: held
# at 1 on the clock gates' SE pins, it passes no clock edge in OpenSTA, which
# leaves every gated flop untimed, while sign-off times them.
unset_case_analysis [get_ports scan_en]
tighten_scan_in_hold
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin

# Shift paths are chain hops, timed at 100 MHz, so only hold is repaired; a
# buffer goes on the scan input alone and leaves the functional paths as
# they are.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Scan hops into gated registers lose more hold between this estimate and
# the routed level than the level's margin covers. Where the level sets a
# margin of its own for them, a second repair sees only the scan inputs,
# and the stage's closing report then shows their hold alone.
if {[info exists scan_hop_hold_margin]} {
  set other_ends {}
  foreach pin [all_registers -data_pins] {
    if {![string match */SI [get_full_name $pin]]} {
      lappend other_ends $pin
    }
  }
  set_false_path -hold -to $other_ends
  set_false_path -hold -to [all_outputs]
  repair_timing -hold -hold_margin $scan_hop_hold_margin -max_buffer_percent $hold_buffer_percent
}
adopt_fence_cells
detailed_placement
check_placement -verbose
if {$parasitics eq "global_routing"} {
  global_route -end_incremental
}
global_connect

estimate_parasitics -$parasitics
report_stage_slack shift $repair_corners

write_db $build/$stage_out.odb
