# ============================================================================
# report.tcl : final timing and electrical reports of one mode and corner
# ============================================================================

source flow/scripts/load.tcl

# One corner is loaded in each session, as at sign-off, because several in
# one session mix their clock latencies.
set mode    $::env(FLOW_MODE)
set corner  $::env(FLOW_CORNER)
set reports $build/reports
file mkdir $reports

read_routed_stage $build/6_final.odb [list $corner] $mode $build/6_final.spef

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set prefix $reports/6_final_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
  > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
  > ${prefix}_hold.rpt
report_clock_skew -digits 1 > ${prefix}_clock.rpt
report_clock_latency -digits 1 >> ${prefix}_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# The largest slew at a register, clock gate or SRAM clock pin
set clock_slew 0.0
set clock_slew_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew} {
    set clock_slew $slew
    set clock_slew_pin [get_full_name $pin]
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open ${prefix}_summary.txt w]
puts $summary [format "%-24s %s %s" corner $mode $corner]
puts $summary [format "%-24s %.1f" setup_wns_ps [sta::worst_slack -max]]
puts $summary [format "%-24s %.1f" setup_tns_ps [sta::total_negative_slack -max]]
puts $summary [format "%-24s %.1f" hold_wns_ps [sta::worst_slack -min]]
puts $summary [format "%-24s %.1f" hold_tns_ps [sta::total_negative_slack -min]]
puts $summary [format "%-24s %.1f %s" clock_pin_slew_ps $clock_slew $clock_slew_pin]
puts $summary [format "%-24s %d" slew_violations [sta::max_slew_violation_count]]
close $summary
puts [exec cat ${prefix}_summary.txt]
