# ============================================================================
# drc_markers.tcl : the router's own design-rule markers on a routed database
# ============================================================================
# The post-route ECO compares the markers on its result with those on the
# routed database that it started from, each read as it was written to disk.

source flow/scripts/load.tcl

set odb_file $::env(MARKER_DB)
set out      $::env(MARKER_FILE)

file delete -force $out
read_db $odb_file
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
drt::check_drc -output_file $out
if {![file exists $out]} {
  error "drc_markers: no marker report written for $odb_file"
}
