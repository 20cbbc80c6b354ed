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
# next stronger buffer of its driver's family, and a gate the next stronger
# cell of its function and Vt, up to three steps. Where a gate has no
# stronger step, a BUFx4 of its Vt drives its loads; a register's net is
# reported.
set eco_buffer_steps {BUFx2 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}

# An SRAM's pin has no slew limit of its own, so only the cells' and the
# partitions' pins count.
proc eco_net_slew {net} {
  global partition_levels
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master isBlock] && [$master getName] ni $partition_levels} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The next stronger cell of a gate's function and Vt, by the drive in its
# name (xp33, xp5, x1, x1p5, x2 ...), among the cells that the flow may use
proc eco_drive_value {drive} {
  set drive [string trimright $drive f]
  if {[string index $drive 0] eq "p"} {
    set drive "0$drive"
  }
  return [string map {p .} $drive]
}

proc eco_stronger_cell {master} {
  global dont_use_cells
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_(ASAP7_75t_[A-Z]+)$} $master -> function drive suffix]} {
    return {}
  }
  set own  [eco_drive_value $drive]
  set best {}
  foreach cell [get_lib_cells -quiet */${function}x*_$suffix] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $function]x(p?\[0-9\]+(?:p\[0-9\]+)?f?)_$suffix\$" $name -> other]} {
      continue
    }
    set skip 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    set value [eco_drive_value $other]
    if {$skip || $value <= $own} {
      continue
    }
    if {$best eq "" || $value < [lindex $best 0]} {
      set best [list $value $name]
    }
  }
  return [lindex $best 1]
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
      if {[regexp {^(BUFx[0-9]+f?)(_.*)$} $master -> size suffix] && [lsearch -exact $eco_buffer_steps $size] >= 0} {
        set stronger {}
        if {$size ne [lindex $eco_buffer_steps end]} {
          set stronger [lindex $eco_buffer_steps [expr {[lsearch -exact $eco_buffer_steps $size] + 1}]]$suffix
        }
      } elseif {![regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
        set stronger [eco_stronger_cell $master]
      } else {
        set stronger {}
      }
      if {$stronger eq "" && [regexp {_(ASAP7_75t_[A-Z]+)$} $master -> suffix] && $round == 0} {
        # No stronger step: a buffer drives the loads instead
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set name  [get_full_name $net]
        insert_buffer -buffer_cell BUFx4_$suffix -load_pins $loads \
          -buffer_name ecoslew_ -net_name ecoslew_net_
        puts [format "ECO: %s at %.1f ps of slew behind %s, which has no stronger step: a BUFx4 drives its %d loads" \
          $name $slew $master [llength $loads]]
        incr mended
        continue
      }
      if {$stronger eq ""} {
        puts [format "ECO: %s reads %.1f ps of slew behind %s, which has no stronger step" [get_full_name $net] $slew $master]
        continue
      }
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

# Detailed route of the open nets, then antennas. The router's marker count
# is reported, not judged: see eco_route_changed.
proc eco_detailed_route {reports label rounds} {
  global min_layer max_layer min_clock_layer antenna_rounds
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  set route_args [list -droute_end_iter $rounds -output_drc $reports/${label}_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  puts "ECO: router's own count after $rounds rounds: [drt::detailed_route_num_drvs] markers"
  set round 0
  while {[check_antennas] > 0 && $round < $antenna_rounds} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file $reports/${label}_antennas.rpt
  if {![design_is_routed]} {
    set open {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open [$net getName]
      }
    }
    error "ECO: unrouted nets remain: [lrange $open 0 9]"
  }
}

# The router's markers on a database as read from disk, by a session of its
# own
proc eco_check_markers {odb_file marker_file log_file} {
  global level
  exec env LEVEL=$level BUILD_DIR=$::env(BUILD_DIR) FLOW_VIEWS=$::env(FLOW_VIEWS) \
    MARKER_DB=$odb_file MARKER_FILE=$marker_file \
    openroad -exit -no_init flow/scripts/drc_markers.tcl > $log_file 2>@1
}

# Route of the changed nets, and of the nets whose wires cross a changed
# cell on M1, V1 or M2 within eco_neighbour_margin (their wires would stand
# on its pins or bar their access). Every other net gives up its guides, so
# that the router keeps its wires as they are; the result is written and
# read back, and its markers are compared with those of the routed database
# that the ECO started from. Returns the markers that are new, and leaves
# the rerouted nets in ::eco_rerouted.
proc eco_route_changed {reports label touched cells base_odb work_odb rounds} {
  global build eco_neighbour_margin
  set cell_file $reports/${label}_changed_cells.txt
  set channel [open $cell_file w]
  puts $channel [join $cells \n]
  close $channel
  write_db $work_odb
  exec openroad -python -exit flow/scripts/eco_neighbours.py $work_odb $cell_file \
    $reports/${label}_neighbour_nets.txt $eco_neighbour_margin > $reports/${label}_neighbours.log 2>@1
  set channel [open $reports/${label}_neighbour_nets.txt]
  set neighbours [split [string trim [read $channel]] \n]
  close $channel
  eco_destroy_wires $neighbours
  set ::eco_rerouted [lsort -unique [concat $touched $neighbours]]
  puts "ECO: [llength $touched] changed nets and [llength $neighbours] nets across changed cells are routed again"
  set keep [dict create]
  foreach name $::eco_rerouted {
    dict set keep $name 1
  }
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $keep [$net getName]]} {
      incr guided
    } else {
      $net clearGuides
    }
  }
  puts "ECO: $guided nets keep their guides; every other net keeps its wires"
  eco_detailed_route $reports $label $rounds
  write_db $work_odb
  eco_check_markers $base_odb $reports/${label}_markers_base.rpt $reports/${label}_markers_base.log
  eco_check_markers $work_odb $reports/${label}_markers.rpt $reports/${label}_markers.log
  set new [eco_new_markers $reports/${label}_markers_base.rpt $reports/${label}_markers.rpt]
  set channel [open $reports/${label}_new_markers.rpt w]
  puts $channel "markers on the result that the starting database does not have: [llength $new]"
  foreach marker $new {
    puts $channel $marker
  }
  close $channel
  puts "ECO: [llength $new] markers that the starting database does not have"
  return $new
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

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------
# The router's check reads markers on a routed database as it is read back
# from disk (226 on run R6's routed bank, all of one net each: end-of-line
# keep-out, corner spacing and notches on M2 and M3) that its own session
# did not report, and its rounds cannot clear them on nets that have no
# guide. The ECO judges its route by the markers that are not on the routed
# database it started from.
proc eco_read_markers {file} {
  if {![file exists $file]} {
    error "ECO: no marker report $file"
  }
  set channel [open $file]
  set lines   [split [read $channel] \n]
  close $channel
  set markers [dict create]
  set type    {}
  set sources {}
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                 -> x1 y1 x2 y2 layer]} {
      if {$type eq ""} {
        error "ECO: marker without a type in $file: $line"
      }
      dict set markers [list $type $layer $x1 $y1 $x2 $y2] [string trim $sources]
      set type {}
    } elseif {[string trim $line] ne ""} {
      error "ECO: unread line in $file: $line"
    }
  }
  return $markers
}

# Markers of the ECO's result that the starting database does not have
proc eco_new_markers {base_file after_file} {
  set base  [eco_read_markers $base_file]
  set after [eco_read_markers $after_file]
  set new {}
  dict for {key sources} $after {
    if {![dict exists $base $key]} {
      lappend new [concat $key $sources]
    }
  }
  return $new
}

