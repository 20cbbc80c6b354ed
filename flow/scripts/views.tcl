# ============================================================================
# views.tcl : abstract, timing model and hand-off files of a level
# ============================================================================

source flow/scripts/load.tcl

# One corner is loaded in each session, because a session with several gives
# the fast view the slow clock-to-output.
set corner $::env(FLOW_CORNER)
set stage  $::env(FLOW_VIEW_STAGE)
set out    $build/$::env(FLOW_VIEW_DIR)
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
read_sdc constraints/$level/func.sdc

if {$stage eq "6_final"} {
  read_spef $build/6_final.spef
} else {
  source $rc_script
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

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
proc full_obstructions {lef_file} {
  global max_layer
  set channel [open $lef_file]
  set text    [read $channel]
  close $channel
  if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "no SIZE in $lef_file"
  }
  set metals [list M1 M2 M3 M4 M5 M6 M7 M8 M9]
  set layers [concat {LVTN LVTP RVTN RVTP SLVTN SLVTP} [lrange $metals 0 [lsearch -exact $metals $max_layer]]]
  set block "  OBS\n"
  foreach layer $layers {
    append block "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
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
