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

# The patch's nets were made before the incremental global route started,
# so each is connected again at one pin, which marks it for that route (run
# E3 left a two-pin net of the patch without a guide).
foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}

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
# The patched bank is routed again whole: every wire is removed and the
# block is routed globally and in detail, as in the flow's own route. Two
# ways of routing the changed nets alone are kept, and neither came clean
# (run E4). ECO_ROUTE=changed routes them in the patched database itself,
# where the router also works on the markers that it reads on every
# database read back from disk. ECO_ROUTE=held routes them in a scratch
# design with every other net held as fixed shapes (eco_route_held.py),
# against which the router does not check corner spacing, and splices their
# wires into the patched database. A route with markers is written aside
# for inspection, not as the revision's database.
set route_mode whole
set held_rounds 20
set held_passes 4
set keepout_margin 0.01
if {[info exists ::env(ECO_ROUTE)]} {
  set route_mode $::env(ECO_ROUTE)
}
set rounds $eco_route_rounds
if {[info exists ::env(ECO_ROUTE_ROUNDS)]} {
  set rounds $::env(ECO_ROUTE_ROUNDS)
}
set route_start [clock seconds]
if {$route_mode eq "whole"} {
  # The clock nets that the patch did not touch keep their wires, and every
  # other net is routed again along its guides: the base's, and the
  # incremental global route's for the changed nets. A fresh global route
  # of the whole block moved a port path into a clock gate by 7 ps and
  # eight pins over the slew limit (run E4).
  set changed_names [dict create]
  foreach name $touched {
    dict set changed_names $name 1
  }
  set touched {}
  set unguided {}
  set kept_clocks 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && ![dict exists $changed_names [$net getName]]} {
      incr kept_clocks
      continue
    }
    lappend touched [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  }
  # The incremental global route gives no guide to a new net whose pins
  # lie in one global-routing cell (two hold buffers side by side, run E4).
  # Such a net gets guides on M1 to M3 over the cells that its pins lie in.
  set tech [[ord::get_db] getTech]
  set step [lindex [[$block getGCellGrid] getGridX] 1]
  foreach name $unguided {
    set net [$block findNet $name]
    set x1 {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      foreach {bx1 by1 bx2 by2} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {}
      if {$x1 eq ""} {
        lassign [list $bx1 $by1 $bx2 $by2] x1 y1 x2 y2
      } else {
        lassign [list [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}] [expr {max($x2, $bx2)}] \
                   [expr {max($y2, $by2)}]] x1 y1 x2 y2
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
  puts "ECO: [llength $touched] nets routed again along their guides, $kept_clocks clock nets kept"
  set_thread_count $eco_route_thread_count
  eco_detailed_route $reports 6_4_eco $route_rounds
  set markers [drt::detailed_route_num_drvs]
  set routed [expr {$markers == 0}]
  set new_markers [expr {$routed ? {} : [list "$markers router markers after the whole route"]}]
  write_db $eco_build/6_4_eco_routed.odb
} elseif {$route_mode eq "held"} {
  set cell_file $reports/6_4_eco_changed_cells.txt
  set channel [open $cell_file w]
  puts $channel [join [concat $new_cells $moved_old] \n]
  close $channel
  exec openroad -python -exit flow/scripts/eco_neighbours.py $eco_build/6_4_2_placed.odb $cell_file \
    $reports/6_4_eco_neighbour_nets.txt $eco_neighbour_margin > $reports/6_4_eco_neighbours.log 2>@1
  set channel [open $reports/6_4_eco_neighbour_nets.txt]
  set neighbours [split [string trim [read $channel]] \n]
  close $channel
  set touched [lsort -unique [concat $touched $neighbours]]
  puts "ECO: [llength $touched] nets routed, [llength $neighbours] of them across the changed cells"
  write_def $eco_build/6_4_2_placed.def
  eco_check_markers $build/6_4_eco.odb $reports/6_4_eco_markers_base.rpt $reports/6_4_eco_markers_base.log

  # The router holds the other nets as fixed shapes, and it does not check
  # corner-to-corner spacing against them (run E4: the sign-off command
  # found 22 such misses after a route that the router judged clean). A
  # marker between a routed and a held net that the base does not have gets
  # a keepout box on the held net around the marker, and the changed nets
  # are routed again. Markers on a single net are reported only: the base
  # has 198 of them on read-back, which the sign-off command does not find.
  set keepouts $reports/6_4_eco_keepouts.txt
  close [open $keepouts w]
  set channel [open $reports/6_4_eco_route_nets.txt w]
  puts $channel [join $touched \n]
  close $channel
  set routed_names [dict create]
  foreach name $touched {
    dict set routed_names $name 1
  }
  for {set pass 1} {$pass <= $held_passes} {incr pass} {
    puts "ECO: held route pass $pass, [llength $touched] nets"
    exec openroad -python -exit flow/scripts/eco_route_held.py scratch $eco_build/6_4_2_placed.def \
      $reports/6_4_eco_route_nets.txt $eco_build/6_4_3_held.def $reports $held_rounds $keepouts \
      >@ stdout 2>@ stderr
    exec openroad -python -exit flow/scripts/eco_route_held.py splice $eco_build/6_4_2_placed.odb \
      $reports/6_4_eco_route_nets.txt $eco_build/6_4_3_held.def $eco_build/6_4_eco_routed.odb >@ stdout 2>@ stderr
    eco_check_markers $eco_build/6_4_eco_routed.odb $reports/6_4_eco_markers.rpt $reports/6_4_eco_markers.log
    set markers [eco_new_markers $reports/6_4_eco_markers_base.rpt $reports/6_4_eco_markers.rpt]
    set new_markers {}
    set single {}
    set channel [open $keepouts a]
    foreach marker $markers {
      set names {}
      foreach {whole name} [regexp -all -inline {net:(\S+)} $marker] {
        lappend names $name
      }
      if {[llength $names] < 2} {
        lappend single $marker
        continue
      }
      lappend new_markers $marker
      lassign $marker kind layer x1 y1 x2 y2
      foreach name $names {
        if {![dict exists $routed_names $name]} {
          puts $channel [format "%s %s %.4f %.4f %.4f %.4f" $name $layer [expr {$x1 - $keepout_margin}] \
                           [expr {$y1 - $keepout_margin}] [expr {$x2 + $keepout_margin}] [expr {$y2 + $keepout_margin}]]
        }
      }
    }
    close $channel
    set channel [open $reports/6_4_eco_new_markers_$pass.rpt w]
    puts $channel "markers between nets that the starting database does not have: [llength $new_markers]"
    foreach marker $new_markers {
      puts $channel $marker
    }
    puts $channel "markers on one net that the starting database does not have: [llength $single]"
    foreach marker $single {
      puts $channel $marker
    }
    close $channel
    puts "ECO: pass $pass left [llength $new_markers] markers between nets and [llength $single] on one net\
          that the starting database does not have"
    if {[llength $new_markers] == 0} {
      break
    }
  }
  set routed [expr {[llength $new_markers] == 0}]
} elseif {$route_mode eq "changed"} {
  set new_markers [eco_route_changed $reports 6_4_eco $touched [concat $new_cells $moved_old] \
                     $build/6_4_eco.odb $eco_build/6_4_eco_routed.odb $rounds]
  set touched $::eco_rerouted
  set routed [expr {[llength $new_markers] == 0}]
} else {
  error "ECO_ROUTE is held, changed or whole, not $route_mode"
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
