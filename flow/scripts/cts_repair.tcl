# ============================================================================
# cts_repair.tcl : late clock gates, setup and hold after the tree
# ============================================================================

source flow/scripts/load.tcl

read_routed_stage $build/6_1_1_tree.odb $repair_corners func placement
set_max_transition -clock_path $clock_slew_max [all_clocks]
set_flow_rc
set_flow_dont_use

set block   [ord::get_db_block]
set reports $build/reports

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/6_1_cts_skew.rpt
report_stage_slack tree $repair_corners

# ----------------------------------------------------------------------------
# Late clock gates
# ----------------------------------------------------------------------------
# A clock gate sits a gate and a subtree ahead of its flops, so its enable
# has that much less time than a flop. Where the enable misses setup, the
# gate's clock is delayed by one buffer, which moves its flops by the same.
set delayed 0
foreach inst [$block getInsts] {
  if {![clock_gate_master [[$inst getMaster] getName]]} {
    continue
  }
  set enable [get_pins -quiet [$inst getName]/ENA]
  if {[llength $enable] == 0 || [get_property $enable slack_max] >= $setup_margin} {
    continue
  }
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$inst getName]/CLK] \
    -buffer_name clkdelay_$delayed -net_name clkdelay_net_$delayed
  incr delayed
}
puts "Clock gates delayed: $delayed"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Scan chains are stitched by location across the gated branches, whose
# arrivals differ by more than the flops' clock-to-output, so most scan
# inputs take one hold buffer. Hold buffers on high-fanout inputs such as the
# reset can cost setup, so setup is repaired again after them.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_repair_args
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_repair_args
adopt_fence_cells
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_slack repaired $repair_corners
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/6_1_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/6_1_cts_hold.rpt

write_db $build/6_1_2_repair.odb
