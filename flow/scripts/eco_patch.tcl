# ============================================================================
# eco_patch.tcl : functional ECO of revision B on the routed bank
# ============================================================================

source flow/scripts/load.tcl

source flow/scripts/eco_lib.tcl

set eco_build  $root_build/$level-eco
set reports    $eco_build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Functional patch
# ----------------------------------------------------------------------------
# The patch runs in a Python session of its own on the base database and
# writes the patched copy, its new cells and the nets that it touched.
set patch_start [clock seconds]
exec openroad -python -exit flow/scripts/eco_patch.py \
  $build/6_4_eco.odb $build/1_synth.v $eco_build/1_synth.v $eco_build/6_4_1_patch.odb $reports \
  >@ stdout 2>@ stderr
puts "ECO: patch took [expr {[clock seconds] - $patch_start}] s"

read_db $eco_build/6_4_1_patch.odb
set block [ord::get_db_block]

proc read_names {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return $names
}
set new_cells   [read_names $reports/eco_patch_cells.txt]
set patch_nets  [read_names $reports/eco_patch_nets.txt]
set cells_after_patch [eco_cell_states]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
set ::env(MIN_ROUTING_LAYER)     $min_layer
set ::env(MIN_CLK_ROUTING_LAYER) $min_clock_layer
set ::env(MAX_ROUTING_LAYER)     $max_layer
source $platform_dir/fastroute.tcl
global_route -start_incremental

set place_start [clock seconds]
eco_legalize $new_cells
lassign [eco_cell_changes $cells_after_patch] added resized moved
set moved_old {}
foreach name $moved {
  if {[lsearch -exact $new_cells $name] < 0} {
    lappend moved_old $name
  }
}
puts "ECO: legalized in [expr {[clock seconds] - $place_start}] s, [llength $moved_old] unchanged cells moved"

set touched [eco_touched_nets [eco_net_pins] [concat $new_cells $moved_old]]
set touched [lsort -unique [concat $touched $patch_nets]]
global_route -end_incremental -congestion_report_file $reports/6_4_eco_congestion.rpt
eco_destroy_wires $touched
write_db $eco_build/6_4_2_placed.odb

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------
# The changed nets and the nets across the new cells are routed (see
# eco_route_changed). A route with new markers is written aside for
# inspection, not as the revision's database.
# With ECO_ROUTE=whole, every wire is removed instead and the block is
# routed again from its guides, as in the flow's own route: the route of the
# changed nets alone did not come clean (runs R6 and R7).
set route_mode changed
if {[info exists ::env(ECO_ROUTE)]} {
  set route_mode $::env(ECO_ROUTE)
}
set rounds $eco_route_rounds
if {[info exists ::env(ECO_ROUTE_ROUNDS)]} {
  set rounds $::env(ECO_ROUTE_ROUNDS)
}
set route_start [clock seconds]
if {$route_mode eq "whole"} {
  set touched {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend touched [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  # The incremental global route left a new two-pin net of the patch without
  # a guide (eco_cell_59_y, run R7), so the whole block is routed globally
  # again before its detailed route.
  set_thread_count $eco_route_thread_count
  global_route -congestion_report_file $reports/6_4_eco_congestion_whole.rpt
  eco_detailed_route $reports 6_4_eco $route_rounds
  set markers [drt::detailed_route_num_drvs]
  set routed [expr {$markers == 0}]
  set new_markers [expr {$routed ? {} : [list "$markers router markers after the whole route"]}]
  write_db $eco_build/6_4_eco_routed.odb
} elseif {$route_mode eq "changed"} {
  set new_markers [eco_route_changed $reports 6_4_eco $touched [concat $new_cells $moved_old] \
                     $build/6_4_eco.odb $eco_build/6_4_eco_routed.odb $rounds]
  set touched $::eco_rerouted
  set routed [expr {[llength $new_markers] == 0}]
} else {
  error "ECO_ROUTE is changed or whole, not $route_mode"
}
puts "ECO: detailed route ($route_mode) took [expr {[clock seconds] - $route_start}] s"
eco_report_changes $reports/6_4_eco_changes.rpt ECO $cells_after_patch $touched
if {$routed} {
  file rename -force $eco_build/6_4_eco_routed.odb $eco_build/6_4_eco.odb
  set result $eco_build/6_4_eco.odb
} else {
  file rename -force $eco_build/6_4_eco_routed.odb $eco_build/6_4_eco_unclean.odb
  set result $eco_build/6_4_eco_unclean.odb
}

# ----------------------------------------------------------------------------
# Frozen items against the base
# ----------------------------------------------------------------------------
exec openroad -python -exit flow/scripts/eco_patch.py compare \
  $build/6_4_eco.odb $result $reports/6_4_eco_frozen.rpt >@ stdout 2>@ stderr
if {!$routed} {
  error "ECO: the $route_mode route left markers: [lindex $new_markers 0]"
}
