# ============================================================================
# floorplan.tcl : netlist, outline, rows and tracks
# ============================================================================

source flow/scripts/load.tcl

read_physical_views
read_timing_views SS
read_verilog $build/1_synth.v
link_design $level
read_sdc constraints/$level/func.sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The outline is computed in nanometres. Core vertices lie on the site and
# row grid, so that initialize_floorplan moves none of them, and partition
# origins on the 48 nm grid of M4 and M5, so that their pins fall on the
# top's tracks.
proc nm {microns} {
  return [expr {round($microns * 1000)}]
}

proc up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# The multiple of grid nearest to value within [low, high]
proc snap {value grid low high} {
  set below [down $value $grid]
  set above [up $value $grid]
  set best ""
  foreach candidate [list $below $above] {
    if {$candidate < $low || $candidate > $high} {
      continue
    }
    if {$best eq "" || abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "no origin on the $grid nm grid near $value within \[$low, $high\]"
  }
  return $best
}

if {$level eq "msix_top"} {
  lassign [master_size msix_bank] bank_width bank_height
  lassign [master_size msix_frontend] frontend_width frontend_height
  set site  [nm $site_width]
  set row   [nm $row_height]
  set track 48
  set bank_width  [nm $bank_width]
  set bank_height [nm $bank_height]
  set frontend_width  [nm $frontend_width]
  set frontend_height [nm $frontend_height]

  set core_x1 [up [nm $edge_margin] $site]
  set core_y1 [up [nm $edge_margin] $row]
  set x [up $core_x1 $track]
  set y [up $core_y1 $track]
  foreach bank $banks {
    set origin($bank) [list [um $x] [um $y]]
    set gap [nm $bank_channel]
    if {$bank eq $ring_column_after} {
      set gap [nm $ring_column]
    }
    set last_x $x
    set x [down [expr {$x + $bank_width + $gap}] $track]
  }
  set core_x2 [up [expr {$last_x + $bank_width}] $site]
  set die_x2  [expr {$core_x2 + $core_x1}]

  set core_notch_y [up [expr {$y + $bank_height + [nm $strip_height]}] $row]
  set notch_y      [expr {$core_notch_y + $core_y1}]
  set frontend_x   [up [expr {$core_x1 + [nm $arm_column]}] $track]
  set frontend_y   [up $notch_y $track]
  set origin($frontend) [list [um $frontend_x] [um $frontend_y]]
  set core_notch_x [up [expr {$frontend_x + $frontend_width + [nm $arm_column]}] $site]
  set notch_x      [expr {$core_notch_x + $core_x1}]
  set core_y2      [up [expr {$frontend_y + $frontend_height}] $row]
  set die_y2       [expr {$core_y2 + $core_y1}]

  set die  [list 0 0 [um $die_x2] 0 [um $die_x2] [um $notch_y] [um $notch_x] [um $notch_y] \
             [um $notch_x] [um $die_y2] 0 [um $die_y2]]
  set core [list [um $core_x1] [um $core_y1] [um $core_x2] [um $core_y1] [um $core_x2] [um $core_notch_y] \
             [um $core_notch_x] [um $core_notch_y] [um $core_notch_x] [um $core_y2] [um $core_x1] [um $core_y2]]
  puts [format "Outline: L %.3f x %.3f um, notch corner (%.3f, %.3f)" [um $die_x2] [um $die_y2] [um $notch_x] [um $notch_y]]

  # Each partition's rows and sites must continue the top's, or the fins and
  # wells of the cells on either side of its edge miss each other's grid: with
  # the banks at y = 1.104 um, their rows sat 24 nm off the top's, and the
  # deck found FIN.S.1 and WELL.S.2 along their edges (run R5). An origin is
  # therefore moved to the nearest point, inside the core, that lies on the
  # site grid (54 nm) and the M4 and M5 tracks (48 nm) in x, and on the row
  # grid (270 nm) and the tracks in y; the outline stays as it is.
  set grid_x [expr {$site * $track / [gcd $site $track]}]
  set grid_y [expr {$row * $track / [gcd $row $track]}]
  foreach inst [concat $banks $frontend] {
    lassign $origin($inst) ox oy
    if {$inst eq $frontend} {
      set width $frontend_width
      set height $frontend_height
      set x_high [expr {$core_notch_x - $width}]
      set y_high [expr {$core_y2 - $height}]
    } else {
      set width $bank_width
      set height $bank_height
      set x_high [expr {$core_x2 - $width}]
      set y_high [expr {$core_notch_y - $height}]
    }
    set origin($inst) [list [um [snap [nm $ox] $grid_x $core_x1 $x_high]] \
                            [um [snap [nm $oy] $grid_y $core_y1 $y_high]]]
    puts [format "Partition %s at (%.3f, %.3f) um" $inst {*}$origin($inst)]
  }
} else {
  # The rails of the first and last rows must lie inside the die, or their
  # vias are dropped, so the core stops one row short of the south and north
  # edges. The macro columns still abut the west and east edges.
  set die_height [expr {$core_height + 2 * $row_height}]
  set die        [list 0 0 $core_width $die_height]
  set core       [list 0 $row_height $core_width [expr {$die_height - $row_height}]]
  puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" $core_width $die_height $core_width $core_height]
}

initialize_floorplan -die_area $die -core_area $core -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
if {$level eq "msix_top"} {
  foreach inst [concat $banks $frontend] {
    place_macro -macro_name $inst -location $origin($inst) -orientation R0 -exact
  }

  # A ring of 0.1 um on M1 to M3 keeps the top's wires off each partition's
  # edge, where the partition's own wires may end: the deck found M2.S.6
  # (corner to corner) along the front end's west edge (run R5). The pins
  # are on M4 and M5, which stay open.
  set block [ord::get_db_block]
  set ring  [nm 0.1]
  foreach inst [concat $banks $frontend] {
    set box [[$block findInst $inst] getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    foreach layer {M1 M2 M3} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      foreach rect [list [list [expr {$x1 - $ring}] [expr {$y1 - $ring}] $x1 [expr {$y2 + $ring}]] \
                         [list $x2 [expr {$y1 - $ring}] [expr {$x2 + $ring}] [expr {$y2 + $ring}]] \
                         [list $x1 [expr {$y1 - $ring}] $x2 $y1] \
                         [list $x1 $y2 $x2 [expr {$y2 + $ring}]]] {
        odb::dbObstruction_create $block $tech_layer {*}$rect
      }
    }
  }
}

write_db $build/2_1_init.odb
