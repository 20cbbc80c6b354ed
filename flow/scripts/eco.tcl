# ============================================================================
# eco.tcl : post-route repair of the last timing misses
# ============================================================================

source flow/scripts/load.tcl

source flow/scripts/eco_lib.tcl

set eco_script [info script]

# ----------------------------------------------------------------------------
# True misses on the extraction, and their repair
# ----------------------------------------------------------------------------
# Shift mode is read over the functional constraints. Scan inputs are held at
# 0 in functional mode only, and scan_en is left free as in the flow's shift
# repair, so that gated flops stay timed.
proc eco_read_shift_mode {} {
  global level
  unset_case_analysis [get_ports scan_in*]
  read_sdc constraints/$level/shift.sdc
  unset_case_analysis [get_ports scan_en]
}

# Endpoints with negative slack in the session's parasitics, at any corner:
# a dict of endpoint name and worst slack (ps).
proc eco_misses {kind} {
  set delay [expr {$kind eq "hold" ? "min" : "max"}]
  set misses [dict create]
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$slack >= 0} {
      continue
    }
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
      dict set misses $name $slack
    }
  }
  return $misses
}

# Misses of one kind from a list that a miss-list session wrote
proc eco_read_misses {file kind} {
  if {![file exists $file]} {
    error "no miss list $file"
  }
  set misses [dict create]
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      error "unparsed line in $file: $line"
    }
    lassign $line line_kind name slack
    if {$line_kind eq $kind} {
      dict set misses $name $slack
    }
  }
  close $channel
  return $misses
}

# Hold repair of the listed misses alone. repair_timing and repair_hold_pin
# estimate the parasitics of a routed level from its wires, and that
# estimate read run R8's top scan hop into u_completion at +8.4 ps where
# the extraction read -0.448 ps: the repair reported the miss mended with no
# change, and sign-off then failed on it. Each miss is therefore read first
# as the repair's estimate sees it (a repair of the pin with no margin, which
# changes nothing unless the estimate also misses), and then repaired with
# the level's margin plus the amount by which the estimate reads it better
# than the extraction. That amount is taken when the pin is first repaired
# and kept for a later repair in another mode, whose estimate already holds
# the first repair's buffers.
set eco_hold_gaps [dict create]
proc eco_repair_hold_misses {misses margin} {
  global hold_buffer_percent eco_hold_gaps eco_hold_buffers_placed
  # The detailed placer that places each hold buffer is set up by a
  # placement check; without it the buffer's legalization stopped on a
  # floating-point exception. Once a first call has placed buffers, the
  # check reads their overlaps as errors (101 in a trial of 57 repairs at
  # the front end's inputs), and they are legalized with the others later.
  if {[info exists eco_hold_buffers_placed]} {
    catch {check_placement}
  } else {
    check_placement
  }
  set eco_hold_buffers_placed 1
  est::set_parasitics_src detailed_routing
  set fraction [expr {$hold_buffer_percent / 100.0}]
  dict for {name extracted} $misses {
    set pin [sta::get_port_pins_error "eco_repair_hold_misses" $name]
    rsz::repair_hold_pin $pin 0 0 0 $fraction 10
    set estimated [get_property $pin slack_min]
    if {![dict exists $eco_hold_gaps $name]} {
      dict set eco_hold_gaps $name [expr {max(0.0, $estimated - $extracted)}]
    }
    set target [expr {$margin + [dict get $eco_hold_gaps $name]}]
    rsz::repair_hold_pin $pin 0 [expr {$target * 1e-12}] 0 $fraction 10
    puts [format "ECO: hold at %s: %.3f ps extracted, %.3f ps estimated, repaired to %.3f ps of %.3f estimated" \
            $name $extracted $estimated [get_property $pin slack_min] $target]
  }
}

# ----------------------------------------------------------------------------
# Miss lists
# ----------------------------------------------------------------------------
# With FLOW_ECO_MODE set, the session only lists the routed level's true
# misses in that mode, on the extraction at the repair corners, and ends.
# The repair session runs one such session for each mode before it changes
# anything: once a repair has run, it sees estimated parasitics, and shift
# mode is read only after the functional repair. A miss is a true one: the
# scan inputs' own hold margin of the repair is not applied here.
if {[info exists ::env(FLOW_ECO_MODE)]} {
  set mode $::env(FLOW_ECO_MODE)
  set out  $::env(FLOW_ECO_MISSES)
  read_db $build/6_3_drt.odb
  read_corner_views $repair_corners
  set_flow_rc
  foreach corner $repair_corners {
    read_spef -corner $corner $build/6_3_drt.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/$level/func.sdc
  if {$mode eq "shift"} {
    eco_read_shift_mode
  } elseif {$mode ne "func"} {
    error "unknown mode $mode"
  }
  set channel [open $out.new w]
  set count 0
  foreach kind {hold setup} {
    dict for {name slack} [eco_misses $kind] {
      puts $channel [format "%s %s %.4f" $kind $name $slack]
      incr count
    }
  }
  close $channel
  file rename -force $out.new $out
  puts "ECO: $count misses in $mode mode on the extraction"
  exit
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
# The routed database is read as the router wrote it, with the parasitics
# that a session of its own extracted from it, as sign-off does. Extracted
# in this session, the wires would lose the router's patches.
read_db $build/6_3_drt.odb

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

read_corner_views $repair_corners
set_flow_rc
foreach corner $repair_corners {
  read_spef -corner $corner $build/6_3_drt.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_flow_dont_use

report_stage_slack drt $repair_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

proc copy_routed {reason} {
  global build
  puts "ECO: $reason; 6_4_eco.odb is a copy of 6_3_drt.odb"
  file copy -force $build/6_3_drt.odb $build/6_4_eco.odb
  file mtime $build/6_4_eco.odb [clock seconds]
  exit
}

set cells_before [eco_cell_states]
set nets_before  [eco_net_pins]

if {!$eco_repair} {
  copy_routed "repair is off for $level"
}

# The true misses of each mode, read on the extraction in sessions of their
# own (section Miss lists), decide what is repaired.
proc find_misses {mode} {
  global level reports eco_script
  set file $reports/6_4_misses_$mode.txt
  file delete $file
  exec env LEVEL=$level BUILD_DIR=$::env(BUILD_DIR) FLOW_VIEWS=$::env(FLOW_VIEWS) \
    FLOW_ECO_MODE=$mode FLOW_ECO_MISSES=$file PYTHONDONTWRITEBYTECODE=1 \
    openroad -exit -no_init $eco_script > $reports/6_4_misses_$mode.log 2>@1
  return $file
}
set func_misses  [find_misses func]
set shift_misses [find_misses shift]
set func_hold    [eco_read_misses $func_misses hold]
set func_setup   [eco_read_misses $func_misses setup]
set shift_hold   [eco_read_misses $shift_misses hold]
puts "ECO: on the extraction, func mode has [dict size $func_hold] hold and [dict size $func_setup]\
 setup misses, shift mode [dict size $shift_hold] hold misses"

set ::env(MIN_ROUTING_LAYER)     $min_layer
set ::env(MIN_CLK_ROUTING_LAYER) $min_clock_layer
set ::env(MAX_ROUTING_LAYER)     $max_layer
source $platform_dir/fastroute.tcl
global_route -start_incremental

# ----------------------------------------------------------------------------
# Functional repair
# ----------------------------------------------------------------------------
# Only true misses are repaired (negative slack, or a slew or capacitance
# over its limit), with the level's small hold margin; the flow's margins
# before routing cover flat timing at the top.
# Each kind of repair runs only on its own true miss, since a margin alone
# put 216 hold buffers into the top for a slew miss (run R5).
set eco_setup_margin 0
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  eco_mend_slew $max_slew_ps
} else {
  puts "ECO: no slew or capacitance miss in func mode"
}
if {[dict size $func_hold] > 0} {
  eco_repair_hold_misses $func_hold $eco_hold_margin
} else {
  puts "ECO: no hold miss in func mode"
}
# Setup repair sees the same estimate; it runs on a miss of the extraction,
# and sign-off judges the result.
if {[dict size $func_setup] > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$setup_repair_args
} else {
  puts "ECO: no setup miss in func mode"
}
report_stage_slack repaired $repair_corners

# ----------------------------------------------------------------------------
# Shift hold
# ----------------------------------------------------------------------------
# The session changes mode by reading the shift constraints over the
# functional ones (eco_read_shift_mode). The scan inputs' own margin is the
# whole margin here, so that a shift miss at a scan input does not bring
# buffers to every other shift path under the level's hold margin (44
# endpoints on the top of run R5).
eco_read_shift_mode
if {[dict size $shift_hold] > 0} {
  tighten_scan_in_hold
  eco_repair_hold_misses $shift_hold 0
} else {
  puts "ECO: no hold miss in shift mode"
}
report_stage_slack shift $repair_corners

# ----------------------------------------------------------------------------
# Placement and route of the changes
# ----------------------------------------------------------------------------
lassign [eco_cell_changes $cells_before] added resized moved
if {[llength $added] + [llength $resized] + [llength $moved] == 0 && [eco_net_pins] eq $nets_before} {
  copy_routed "nothing to repair"
}
eco_legalize [concat $added $resized $moved]
lassign [eco_cell_changes $cells_before] added resized moved
set touched [eco_touched_nets $nets_before [concat $added $resized $moved]]

global_route -end_incremental -congestion_report_file $reports/6_4_congestion.rpt

# A repair that only swaps cells for others of the same size, with the same
# pin shapes and the same obstructions on the routing and cut layers (a Vt
# swap: the kit's Vt variants differ only on their implant layers), leaves
# every wire meeting its pins as before. The repair session has lost those
# nets' wires to its incremental global route, so the swaps are made again
# on the routed database in a session of its own, which keeps every wire
# and fails if a net of a swapped cell has lost its wire. If that session
# fails, the level is routed again as below.
proc eco_box_shape {box} {
  if {[$box isVia]} {
    return [list via [[$box getTechVia] getName] [$box xMin] [$box yMin]]
  }
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
    return ""
  }
  return [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc eco_route_footprint {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [eco_box_shape $box]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set shape [eco_box_shape $box]
    if {$shape ne ""} {
      lappend shapes [list obstruction $shape]
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

# {instance master ...} of the swaps, or empty where a change is not a swap
# in place
proc eco_swaps_in_place {before resized} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set swaps {}
  foreach name $resized {
    set old [$db findMaster [lindex [dict get $before $name] 0]]
    set new [[$block findInst $name] getMaster]
    if {$old eq "NULL" || [eco_route_footprint $old] ne [eco_route_footprint $new]} {
      return {}
    }
    lappend swaps $name [$new getName]
  }
  return $swaps
}

set swaps {}
if {[llength $added] + [llength $moved] == 0 && [eco_net_pins] eq $nets_before} {
  set swaps [eco_swaps_in_place $cells_before $resized]
}
if {[llength $swaps] > 0} {
  set swap_script $reports/6_4_swaps.tcl
  set channel [open $swap_script w]
  puts $channel [string map [list @ODB@ $build/6_3_drt.odb @OUT@ $build/6_4_eco.odb @SWAPS@ [list $swaps]] {
read_db @ODB@
set block [ord::get_db_block]
foreach {name master} @SWAPS@ {
  set inst [$block findInst $name]
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "swap of $name failed"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      error "[$net getName] has no wire"
    }
  }
}
write_db @OUT@
}]
  close $channel
  if {[catch {exec openroad -exit -no_init $swap_script > $reports/6_4_swaps.log 2>@1} message]} {
    puts "ECO: the swaps in place failed ($reports/6_4_swaps.log); the level is routed again"
  } else {
    puts "ECO: [expr {[llength $swaps] / 2}] cells swapped within their footprint on the routed database; every wire kept"
    eco_report_changes $reports/6_4_eco_changes.rpt ECO $cells_before {}
    exit
  }
}

# The changed nets alone, routed in the routed database with every other
# net keeping its wires (eco_route_changed), left 840 router markers on run
# R8's top for one hold buffer, as they left 569 on revision B's bank (run
# E4). The stage therefore routes the level again along its guides, as
# revision B's patch does: the clock nets that the repair did not touch
# keep their wires, every other signal net is routed again on the routed
# level's guides, and the changed nets on those of the incremental global
# route. A route that leaves a marker is written aside and the repair is
# dropped whole, so that sign-off sees the miss.
set changed_names [dict create]
foreach name $touched {
  dict set changed_names $name 1
}
set rerouted  {}
set unguided  {}
set kept_clocks 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && ![dict exists $changed_names [$net getName]]} {
    incr kept_clocks
    continue
  }
  lappend rerouted [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
# The incremental global route gives no guide to a new net whose pins lie
# in one global-routing cell (two hold buffers side by side, run E4). Such a
# net gets guides on M1 to M3 over the cells that its pins lie in.
set tech [[ord::get_db] getTech]
set step [lindex [[$block getGCellGrid] getGridX] 1]
foreach name $unguided {
  set net [$block findNet $name]
  set x1 {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    } else {
      lassign [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                 [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]] x1 y1 x2 y2
    }
  }
  set rect [odb::new_Rect [expr {$x1 / $step * $step}] [expr {$y1 / $step * $step}] \
              [expr {($x2 + $step - 1) / $step * $step}] [expr {($y2 + $step - 1) / $step * $step}]]
  foreach {layer via} {M1 M2 M2 M3 M3 M3} {
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0]
    $guide setIsConnectedToTerm 1
  }
}
if {[llength $unguided] > 0} {
  puts "ECO: local guides given to [llength $unguided] nets: $unguided"
}
puts "ECO: [llength $touched] changed nets; [llength $rerouted] nets routed again along their guides,\
 $kept_clocks clock nets kept"
if {$route_thread_count > 0} {
  set_thread_count $route_thread_count
}
set route_start [clock seconds]
if {[catch {eco_detailed_route $reports 6_4 $route_rounds} message]} {
  copy_routed "the route stopped ($message); the repair is dropped"
}
set markers [drt::detailed_route_num_drvs]
puts "ECO: detailed route took [expr {[clock seconds] - $route_start}] s, $markers markers"
if {$markers > 0} {
  write_db $build/6_4_eco_unclean.odb
  eco_report_changes $reports/6_4_eco_changes.rpt "ECO (dropped)" $cells_before $rerouted
  copy_routed "the route left $markers router markers ($reports/6_4_drc.rpt, 6_4_eco_unclean.odb);\
 the repair is dropped"
}
eco_report_changes $reports/6_4_eco_changes.rpt ECO $cells_before $rerouted
write_db $build/6_4_eco.odb
