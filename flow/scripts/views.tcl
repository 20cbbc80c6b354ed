# ============================================================================
# views.tcl : abstract, timing model and hand-off files of a level
# ============================================================================

source flow/scripts/load.tcl

# One corner is loaded in each session, because a session with several gives
# the fast view the slow clock-to-output.
set corner $::env(FLOW_CORNER)
set stage  $::env(FLOW_VIEW_STAGE)
set out    $build/$::env(FLOW_VIEW_DIR)
set mode   func
if {[info exists ::env(FLOW_VIEW_MODE)]} {
  set mode $::env(FLOW_VIEW_MODE)
}
file mkdir $out

read_db $build/$stage.odb
read_timing_views $corner

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A placed level is estimated and seen with its ideal tree; a routed one reads
# its extraction and propagates the tree that it was built with.
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
}

# The model must not fold the input driver into its arcs, or the top would
# see every input path one driver too slow and hold one driver too good.
set ::writing_timing_views 1
read_sdc constraints/$level/$mode.sdc

if {$stage eq "6_final"} {
  read_spef $build/6_final.spef
} else {
  source $rc_script
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set model_name ${level}_$corner
if {$mode ne "func"} {
  set model_name ${level}_${mode}_$corner
}
write_timing_model -library_name $model_name -cell_name $level $out/$model_name.lib

# ----------------------------------------------------------------------------
# Port limits
# ----------------------------------------------------------------------------
# The model carries no limits of its own, so a parent neither sees nor repairs
# the nets that it joins to the level's ports: in run R10 the top drove every
# bank's disp_ inputs across the die from one buffer, up to 794 ps of slew in
# flat timing, and its own sign-off read none. Every input takes the cells'
# slew limit, and every output the 4 fF load of the level's constraints, which
# the level's own timing assumed.
set port_load_ff 4
set channel [open $out/$model_name.lib]
set text    [read $channel]
close $channel
set inputs  [regsub -all {\n( *)direction : input;} $text \
  "\n\\1direction : input;\n\\1max_transition : $max_slew_ps;" text]
set outputs [regsub -all {\n( *)direction : output;} $text \
  "\n\\1direction : output;\n\\1max_capacitance : $port_load_ff;" text]
if {$inputs == 0 || $outputs == 0} {
  error "$model_name.lib: $inputs input and $outputs output directions found"
}
set channel [open $out/$model_name.lib w]
puts -nonewline $channel $text
close $channel
if {$mode ne "func"} {
  exit
}

# ----------------------------------------------------------------------------
# Boundary register latency
# ----------------------------------------------------------------------------
# The top balances its partitions on the mean clock arrival at the registers
# that face their ports. A timing view gives only the shortest and longest
# clock tree path, and their midpoint stood above the front end's register
# mean, so the top clocked the front end 30 ps early at SS (run R5).
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_en}} {
    lappend inputs $port
  }
}
set near [concat [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] \
                 [get_fanout -from $inputs -flat -endpoints_only -only_cells]]
set boundary_pins {}
foreach cell [lsort -unique [lmap cell $near {get_full_name $cell}]] {
  if {[dict exists $register_pins $cell]} {
    lappend boundary_pins [dict get $register_pins $cell]
  }
}
if {[llength $boundary_pins] == 0} {
  error "no boundary registers in $level"
}
set total 0.0
foreach pin $boundary_pins {
  set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
set channel [open $out/${level}_$corner.clock w]
puts $channel [format "boundary_registers %d mean_arrival_ps %.1f" [llength $boundary_pins] \
  [expr {$total / [llength $boundary_pins]}]]
close $channel

# Every layer that the level may use is blocked whole in its abstract. The
# writer bloats each layer to the box of its shapes, whose edge moved between
# placement and the routed level (0.247 against 0.133 um in the bank), so the
# top, placed against one and signed off against the other, met two
# different views of the same block. Each obstruction is widened here to the
# block's outline, on every Vt implant and every routing layer up to the
# level's top layer, so that both views agree.
#
# An L-shaped outline (the top) is blocked as the L, not as its bounding
# box: the box would cover the notch, where a parent places other logic, and
# the pins on the notch's two edges. The outline polygon is cut into
# horizontal slabs, one rectangle for each run of the polygon inside a slab.
proc outline_rectangles {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  set xy {}
  for {set i 0} {$i < [::odb::Points_size $points]} {incr i} {
    set point [::odb::Points_get $points $i]
    lappend xy [list [expr {[$point x] - [$die xMin]}] [expr {[$point y] - [$die yMin]}]]
  }
  if {[lindex $xy 0] eq [lindex $xy end]} {
    set xy [lrange $xy 0 end-1]
  }
  if {[llength $xy] < 4} {
    error "outline polygon with [llength $xy] points"
  }
  # Vertical edges of the polygon: {x y_low y_high}.
  set edges {}
  set ys {}
  set count [llength $xy]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $xy $i] x1 y1
    lassign [lindex $xy [expr {($i + 1) % $count}]] x2 y2
    lappend ys $y1
    if {$x1 == $x2 && $y1 != $y2} {
      lappend edges [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    } elseif {$x1 != $x2 && $y1 != $y2} {
      error "outline polygon is not rectilinear at ($x1, $y1)"
    }
  }
  set ys [lsort -integer -unique $ys]
  set rectangles {}
  foreach y_low [lrange $ys 0 end-1] y_high [lrange $ys 1 end] {
    set middle [expr {($y_low + $y_high) / 2.0}]
    set crossings {}
    foreach edge $edges {
      lassign $edge x e_low e_high
      if {$e_low < $middle && $middle < $e_high} {
        lappend crossings $x
      }
    }
    set crossings [lsort -integer $crossings]
    if {[llength $crossings] % 2 != 0} {
      error "outline slab at y $y_low crossed [llength $crossings] times"
    }
    foreach {x_low x_high} $crossings {
      lappend rectangles [list [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] \
                               [expr {double($x_high) / $dbu}] [expr {double($y_high) / $dbu}]]
    }
  }
  return $rectangles
}

proc full_obstructions {lef_file} {
  global max_layer
  set channel [open $lef_file]
  set text    [read $channel]
  close $channel
  if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "no SIZE in $lef_file"
  }
  set rectangles [outline_rectangles]
  set metals [list M1 M2 M3 M4 M5 M6 M7 M8 M9]
  set layers [concat {LVTN LVTP RVTN RVTP SLVTN SLVTP} [lrange $metals 0 [lsearch -exact $metals $max_layer]]]
  set block "  OBS\n"
  foreach layer $layers {
    append block "    LAYER $layer ;\n"
    foreach rectangle $rectangles {
      set numbers [lmap value $rectangle {regsub {\.?0+$} [format %.3f $value] {}}]
      append block "     RECT  [join $numbers { }] ;\n"
    }
  }
  append block "  END\n"
  set count [regsub {\n  OBS\n.*?\n  END\n} $text "\n$block" text]
  if {$count != 1} {
    error "no OBS section in $lef_file"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel $text
  close $channel
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  full_obstructions $out/$level.lef
}
