# ============================================================================
# handoff_sdc.tcl : hand-off constraints against the flow's final timing
# ============================================================================

source flow/settings/common.tcl

set level     $::env(LEVEL)
set mode      $::env(FLOW_MODE)
set corner    $::env(FLOW_CORNER)
set handoff   $::env(HANDOFF_DIR)
set summary   $::env(FLOW_SUMMARY)
set tolerance 0.5

# Any message while the views are read is a failure, because a name that the
# constraints do not find in the netlist is only a warning to OpenSTA.
suppress_msg 1212
sta::redirect_string_begin
set status [catch {

  # Views
  foreach lib [concat $liberty($corner) $macro_liberty] {
    read_liberty $lib
  }
  if {$level eq "msix_top"} {
    foreach part {msix_bank msix_frontend} {
      read_liberty $handoff/$part/${part}_$corner.lib
    }
  }
  read_verilog $handoff/$level/$level.v
  link_design $level
  read_spef $handoff/$level/${level}_$corner.spef
  read_sdc $handoff/$level/${level}_${mode}_$corner.sdc

} message]
set warnings [string trim [sta::redirect_string_end]]
if {$status || $warnings ne ""} {
  puts $warnings
  error "$level $mode $corner: the hand-off views did not read cleanly ($message)"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set channel [open $summary]
set text    [read $channel]
close $channel

set failures 0
foreach {key side} {setup_wns_ps max hold_wns_ps min} {
  if {![regexp -line "^$key +(-?\[0-9.\]+)$" $text -> flow]} {
    error "no $key in $summary"
  }
  set bare [format %.1f [sta::worst_slack -$side]]
  set difference [expr {round(10 * ($bare - $flow)) / 10.0}]
  set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s %-13s %-5s %-2s %-12s flow %8.1f  bare %8.1f  difference %6.1f ps" \
    $verdict $level $mode $corner $key $flow $bare $difference]
}

if {$failures > 0} {
  exit 1
}
