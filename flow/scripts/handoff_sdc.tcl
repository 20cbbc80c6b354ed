# ============================================================================
# handoff_sdc.tcl : resolved constraints of one mode and corner
# ============================================================================

source flow/scripts/load.tcl

set mode    $::env(FLOW_MODE)
set corner  $::env(FLOW_CORNER)
set sdc     $build/views/${level}_${mode}_$corner.sdc
file mkdir $build/views

# One corner for each file, because the register nearest the mean clock
# arrival differs by corner: one file for SS and FF missed by up to 5.8 ps on
# run R10's levels.
read_routed_stage $build/6_final.odb [list $corner] $mode $build/6_final.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_sdc gives every value in the session's units and names none. They
# are stated after the design line, so that a tool with other units scales
# the values, and OpenSTA warns where a library's units differ.
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  error "session units are not ps and fF"
}
write_sdc -no_timestamp $sdc

set channel [open $sdc]
set text    [read $channel]
close $channel
if {[regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF" text] != 1} {
  error "no current_design line in $sdc"
}
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
puts "Written $sdc"
