# ============================================================================
# eco_lib.tcl : placement and routing of changes on a routed database
# ============================================================================

# A change is a cell added, resized or moved, or a pin connected to another
# net. Only the changed cells are legalized, and only the nets that they
# touch lose their wires; every other cell and wire stays as routed.

proc eco_cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc eco_net_pins {} {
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

# Cells added, resized and moved since a snapshot
proc eco_cell_changes {before} {
  set added   {}
  set resized {}
  set moved   {}
  dict for {name state} [eco_cell_states] {
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $before $name] master location orient
    if {[lindex $state 0] ne $master} {
      lappend resized $name
    }
    if {[lindex $state 1] ne $location || [lindex $state 2] ne $orient} {
      lappend moved $name
    }
  }
  return [list $added $resized $moved]
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The design repair sees no parasitics from a SPEF and falls back to wire-load
# models (EST-0027), so it passed over a slew miss of 330 ps on the top
# (run R5). Every net with a pin within 10% of the limit instead gets the
# next stronger buffer of its driver's family, up to three steps; a net with
# another kind of driver is reported.
set eco_buffer_steps {BUFx2 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}

# A partition's or a macro's pin has no slew limit of its own, so only the
# cells' pins count.
proc eco_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc eco_mend_slew {limit} {
  global eco_buffer_steps
  set block  [ord::get_db_block]
  set bound  [expr {0.9 * $limit}]
  for {set round 0} {$round < 3} {incr round} {
    set mended 0
    foreach net [get_nets *] {
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} {
        continue
      }
      set slew [eco_net_slew $net]
      if {$slew <= $bound} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        puts [format "ECO: %s reads %.1f ps of slew and has no single driving pin" [get_full_name $net] $slew]
        continue
      }
      set inst   [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {![regexp {^(BUFx[0-9]+f?)(_.*)$} $master -> size suffix] || [lsearch -exact $eco_buffer_steps $size] < 0 ||
          $size eq [lindex $eco_buffer_steps end]} {
        puts [format "ECO: %s reads %.1f ps of slew behind %s, which has no stronger step" [get_full_name $net] $slew $master]
        continue
      }
      set stronger [lindex $eco_buffer_steps [expr {[lsearch -exact $eco_buffer_steps $size] + 1}]]$suffix
      replace_cell $inst $stronger
      puts [format "ECO: %s at %.1f ps of slew, %s from %s to %s" [get_full_name $net] $slew \
        [get_full_name $inst] $master $stronger]
      incr mended
    }
    if {$mended == 0} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Every unchanged cell is locked, so that only new and resized cells move.
# Where the locked rows leave a new cell no site, the other cells may move
# too, by as little as will do; the clock tree's cells stay locked.
proc eco_legalize {changed} {
  set block  [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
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
    foreach displacement {{5 1} {20 4}} {
      puts "ECO: no site for every changed cell among locked rows; other cells may move by up to $displacement um"
      if {![catch {detailed_placement -max_displacement $displacement}]} {
        set legalized 1
        break
      }
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {!$legalized} {
      error "ECO: no legal placement for the changed cells"
    }
  }
  check_placement -verbose
  global_connect
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The nets to route again: those whose pins changed, and every net on a
# cell that was added, resized or moved.
proc eco_touched_nets {nets_before cells} {
  set block   [ord::get_db_block]
  set touched [dict create]
  dict for {name pins} [eco_net_pins] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  return [dict keys $touched]
}

proc eco_destroy_wires {net_names} {
  set block [ord::get_db_block]
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Detailed route of the open nets, then antennas. Nets with wires are kept.
# The router takes the whole block in its first round, however small the
# change, and on the top of run R5 it then held about 420 spacing markers on
# M1 and M2 through its later rounds. A route that is not clean after
# rounds rounds is given up, so that the caller can route the block again.
proc eco_detailed_route {reports label rounds} {
  global min_layer max_layer min_clock_layer antenna_rounds
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  set route_args [list -droute_end_iter $rounds -output_drc $reports/${label}_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  set markers [drt::detailed_route_num_drvs]
  if {$markers > 0} {
    error "$markers router markers after $rounds rounds"
  }
  set round 0
  while {[check_antennas] > 0 && $round < $antenna_rounds} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file $reports/${label}_antennas.rpt
  if {![design_is_routed]} {
    error "ECO: unrouted nets remain"
  }
}

# Nets named in the router's marker report
proc eco_marker_nets {report} {
  if {![file exists $report]} {
    return {}
  }
  set channel [open $report]
  set text    [read $channel]
  close $channel
  set names [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names [string map {\\ {}} $name] 1
  }
  return [dict keys $names]
}

proc eco_report_changes {file label cells_before net_names} {
  lassign [eco_cell_changes $cells_before] added resized moved
  set channel [open $file w]
  puts $channel [format "%-16s %6d" cells_added [llength $added]]
  puts $channel [format "%-16s %6d" cells_resized [llength $resized]]
  puts $channel [format "%-16s %6d" cells_moved [llength $moved]]
  puts $channel [format "%-16s %6d" nets_rerouted [llength $net_names]]
  puts $channel ""
  foreach {kind names} [list added $added resized $resized moved $moved] {
    foreach name [lsort $names] {
      puts $channel "$kind $name"
    }
  }
  foreach name [lsort $net_names] {
    puts $channel "rerouted $name"
  }
  close $channel
  puts [format "%s: %d cells added, %d resized, %d moved, %d nets rerouted" $label \
    [llength $added] [llength $resized] [llength $moved] [llength $net_names]]
}
