# ============================================================================
# gplace.tcl : timing- and routability-driven global placement
# ============================================================================

source flow/scripts/load.tcl

read_stage $build/3_pdn.odb
source $rc_script
set_flow_dont_use

set ::env(MIN_ROUTING_LAYER)     M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER)     $max_layer
source $platform_dir/fastroute.tcl

# Synthesis buffered without wire lengths; repair_design buffers again once
# the cells are placed.
remove_buffers

# The target density follows the floorplan: the movable cells' share of the
# free row area, plus a margin that sets how tightly they cluster.
set block    [ord::get_db_block]
set free     0.0
set movable  0.0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set free [expr {$free + [$box dx] * double([$box dy])}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$inst isFixed]} {
    set free [expr {$free - $area}]
  } else {
    set movable [expr {$movable + $area}]
  }
}
set density [expr {min(0.90, $movable / $free + $place_density_margin)}]
puts [format "Placement density %.2f: cells fill %.1f%% of the free rows" $density [expr {100.0 * $movable / $free}]]

global_placement -timing_driven -routability_driven -density $density

write_db $build/4_1_gplace.odb
