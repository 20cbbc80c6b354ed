# ============================================================================
# eco.tcl : post-route repair of the last timing misses
# ============================================================================

source flow/scripts/load.tcl

read_db $build/6_3_drt.odb

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Extraction rewrites every wire in the database and drops the router's
# patches, so the database of this session is never written as it stands.
# With nothing to repair the input is copied, and otherwise every net is
# routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_4_eco_drt.spef

read_corner_views $repair_corners
foreach corner $repair_corners {
  read_spef -corner $corner $build/6_4_eco_drt.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_flow_rc
set_flow_dont_use

report_stage_slack drt $repair_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# ----------------------------------------------------------------------------
# Cells and nets before repair
# ----------------------------------------------------------------------------
# The repair has changed the block when a cell was added, resized or moved,
# or a pin was connected to another net.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend names [list {} [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_states]
set nets_before  [net_pins]

# A level whose detailed route is too long to run twice in a build lists
# its last misses instead.
if {!$eco_repair} {
  puts "ECO: repair is off for $level; 6_4_eco.odb is a copy of 6_3_drt.odb"
  file copy -force $build/6_3_drt.odb $build/6_4_eco.odb
  exit
}

set ::env(MIN_ROUTING_LAYER)     $min_layer
set ::env(MIN_CLK_ROUTING_LAYER) $min_clock_layer
set ::env(MAX_ROUTING_LAYER)     $max_layer
source $platform_dir/fastroute.tcl
global_route -start_incremental

# ----------------------------------------------------------------------------
# Functional repair
# ----------------------------------------------------------------------------
# Any change here costs a whole detailed route, because the router takes the
# block again (6,729 violations in its first round on the bank, about
# 50 minutes). Only true misses are repaired, with a small hold margin; the
# flow's margins before routing cover flat timing at the top. The hold
# margin is the level's (eco_hold_margin).
# A mode is repaired only where it has a true miss (negative slack, or a
# slew or capacitance over its limit); the repair then keeps the margins. A
# margin alone would start a whole second route for a block that meets its
# limits.
set eco_setup_margin 0
proc true_misses {} {
  set misses 0
  if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    set misses 1
  }
  if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    set misses 1
  }
  return $misses
}

if {[true_misses]} {
  repair_design
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent $hold_buffer_percent
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$setup_repair_args
} else {
  puts "ECO: no true miss in func mode"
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

read_shift_mode
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
} else {
  puts "ECO: no hold miss in shift mode"
}
report_stage_slack shift $repair_corners

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------
set cells_after [cell_states]
set changed_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    lappend changed_cells $name
  }
}

if {[llength $changed_cells] == 0 && [net_pins] eq $nets_before} {
  puts "ECO: nothing to repair; 6_4_eco.odb is a copy of 6_3_drt.odb"
  file copy -force $build/6_3_drt.odb $build/6_4_eco.odb
  exit
}
puts "ECO: [llength $changed_cells] cells added or resized"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Every cell that the repair left as it was is locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_cells [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Where the locked rows leave a new cell no site, the other cells may move
# too, since the top's ring column fills up at its south end; their nets are
# routed again. The clock tree's cells stay locked, and the displacement
# grows only as far as needed: allowed 60 um at once (run R4), the legalizer
# stretched the hold chains in the top's port columns and pulled clock
# buffers away from their sinks (clock slew 187.9 ps).
adopt_fence_cells
set legalized [expr {![catch {detailed_placement}]}]
foreach inst $locked {
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {!$clock_cell || $legalized} {
    $inst setPlacementStatus PLACED
  }
}
if {!$legalized} {
  foreach displacement {{5 1} {20 4} {60 12}} {
    puts "ECO: no site for every new cell among locked rows; other cells may move by up to $displacement um"
    if {![catch {detailed_placement -max_displacement $displacement}]} {
      set legalized 1
      break
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$legalized} {
    error "ECO: no legal placement for the repaired cells"
  }
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The changed nets get new guides, and then every wire is removed and the
# block routed again from its guides. Started on the routed block with only
# the changed nets open, the router kept about 530 violations through its
# first passes and then stopped on a pin of an untouched net (DRT-1231).
global_route -end_incremental -congestion_report_file $reports/6_4_congestion.rpt
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net destroyParasitics
}

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set route_args [list -droute_end_iter $route_rounds -output_drc $reports/6_4_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set round 0
while {[check_antennas] > 0 && $round < $antenna_rounds} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/6_4_antennas.rpt

if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $build/6_4_1_route.odb

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The routed database is extracted again and timed in both modes. A miss is
# reported and left to sign-off: the stage stopped on the top's trial route
# (run R5) for 0.1 ps of hold at FF, which left no database to sign off.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_4_eco.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build/6_4_eco.spef
}
read_sdc constraints/$level/func.sdc
report_stage_slack eco $repair_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/6_4_eco_hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/6_4_eco_setup.rpt

read_shift_mode
report_stage_slack eco_shift $repair_corners
if {[sta::worst_slack -min] < 0} {
  puts "ECO: shift mode misses hold by [format %.1f [expr {-[sta::worst_slack -min]}]] ps, left to sign-off"
}

file rename -force $build/6_4_1_route.odb $build/6_4_eco.odb
