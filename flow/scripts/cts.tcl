# ============================================================================
# cts.tcl : clock tree and SRAM clock pins
# ============================================================================

source flow/scripts/load.tcl

read_db $build/5_dplace.odb
read_corner_views $repair_corners
read_sdc constraints/$level/func.sdc
set_flow_rc
set_flow_dont_use

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port but the clock gets a buffer of its own at the pin. buffer_ports
# passes over inputs under case analysis (scan_in, scan_en), so each port is
# buffered by insert_buffer. The nets between port and buffer are dont_touch,
# because timing repair would otherwise take an input's buffer out and hang
# its loads on the port. A dont_touch buffer instead stops hold repair
# (RSZ-3009), which finds no load to buffer behind an input port.
set port_buffer_cell BUFx2_ASAP7_75t_L
set buffered_ports   {}
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name portbuf_in_ -net_name portbuf_in_net_
  lappend buffered_ports $bterm
}
foreach port [all_outputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer_cell -load_pins $port \
    -buffer_name portbuf_out_ -net_name portbuf_out_net_
  lappend buffered_ports $bterm
}
foreach bterm $buffered_ports {
  [$bterm getNet] setDoNotTouch 1
}
puts "Port buffers: [llength $buffered_ports]"
adopt_fence_cells
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocked SRAMs well
# ahead of the flops. Their clock pins are taken off the net here and hung on
# the nearest leaf of the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [lsearch -exact $partition_levels [[$inst getMaster] getName]] >= 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $sram_clock_pins [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins off the tree: [llength $sram_clocks]"

# ----------------------------------------------------------------------------
# Partition clock pins on a tree of their own
# ----------------------------------------------------------------------------
# The tree builder met the partitions' insertion delay with a 2.7 ns chain
# of delay buffers in front of the registers, and without it their pins came
# out 250 to 320 ps from the port, deep in the registers' tree. They are taken
# off the net here and get a tree of their own once the registers' is built.
set partition_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $partition_levels [[$inst getMaster] getName]] < 0} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend partition_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Partition clock pins off the tree: [llength $partition_clocks]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set_max_transition -clock_path $clock_slew_max [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$clock_tree_args

# A level may cap the length of clock wires. At the top, the tree builder
# clustered registers along the 10 um ring column into one leaf 130 um tall,
# whose far end read 122 ps of clock slew at TT after extraction (run R5).
if {[info exists clock_max_wire_um]} {
  repair_clock_nets -max_wire_length $clock_max_wire_um
}

# ----------------------------------------------------------------------------
# Leaf drivers
# ----------------------------------------------------------------------------
# The wire repair leaves a repeater where the wire reached 50 um, and at the
# top such a repeater drove 16 of the completion unit's registers spread over
# 30 x 40 um from one corner of them. Their clock pins read up to 90 ps of
# slew at TT after extraction (run R5). A buffer that drives registers alone
# is moved to the middle of its loads, so that its single-load input wire
# takes the distance. Where the loads span more than clock_leaf_span_um, the
# leaf is cut in two along its longer side and the second half gets a copy
# of the driver, fed from the same net, so that the latency stays as it was.
proc leaf_register_nets {} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    if {$net ne "NULL"} {
      dict set leaves [$net getName] $net
    }
  }
  return [dict values $leaves]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc place_at_middle {inst iterms} {
  lassign [load_box $iterms] x0 y0 x1 y1
  set master [$inst getMaster]
  $inst setLocation [expr {($x0 + $x1 - [$master getWidth]) / 2}] [expr {($y0 + $y1 - [$master getHeight]) / 2}]
  $inst setPlacementStatus PLACED
}

if {[info exists clock_leaf_span_um] && $clock_leaf_span_um > 0} {
  set span_limit [expr {round($clock_leaf_span_um * $dbu)}]
  set leaf_master [[ord::get_db] findMaster $clock_root_buffer]
  set moved 0
  set split 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set cut 0
    foreach net [leaf_register_nets] {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set loads {}
      set register_loads 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
          if {![[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock]} {
            set register_loads 0
          }
        }
      }
      if {!$register_loads || [llength $loads] == 0} {
        continue
      }
      set inst [$driver getInst]
      $inst swapMaster $leaf_master
      lassign [load_box $loads] x0 y0 x1 y1
      if {[llength $loads] < 4 || max($x1 - $x0, $y1 - $y0) <= $span_limit} {
        place_at_middle $inst $loads
        incr moved
        continue
      }

      # Cut along the longer side at the median load
      set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
      set sorted [lsort -integer -index $axis [lmap iterm $loads {concat $iterm [lrange [$iterm getAvgXY] 1 2]}]]
      set half   [expr {[llength $sorted] / 2}]
      set first  [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
      set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
      set input_net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input_net [$iterm getNet]
        }
      }
      set copy     [odb::dbInst_create $block $leaf_master leafsplit_${pass}_$split]
      set copy_net [odb::dbNet_create $block leafsplit_net_${pass}_$split]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input_net
      [$copy findITerm Y] connect $copy_net
      foreach iterm $second {
        $iterm disconnect
        $iterm connect $copy_net
      }
      place_at_middle $inst $first
      place_at_middle $copy $second
      incr split
      incr cut
    }
    if {$cut == 0} {
      break
    }
  }
  adopt_fence_cells
  detailed_placement
  puts "Leaf drivers: $moved moved to the middle of their registers, $split leaves cut in two"
}

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# The candidates are the buffers reached from the clock net through buffers
# only, so that no SRAM lands behind a clock gate, and that drive registers or
# clock gates. Those that drive flops alone stand in one spot of the bank.
proc tree_leaf_drivers {net_name} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [$block findNet $net_name]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} {
        continue
      }
      lappend nets $next
      foreach load [$next getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return [lsort -unique $leaves]
}

# Each SRAM gets a short chain of buffers beside its clock pin, driven from
# the nearest leaf. The leaves that feed clock gates arrive a gate and a
# subtree ahead of the flops; the chain brings the SRAM to within about
# sram_clock_lead of the flops, so that its 50 ps of input hold costs few
# buffers while its read path keeps the same lead.
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach entry $sram_clocks {
  set net_name [lindex $entry 1]
  if {![info exists leaves($net_name)]} {
    set leaves($net_name) [tree_leaf_drivers $net_name]
  }
}
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves($net_name) {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the $net_name tree for [$sram getName]"
  }

  # The chain stands on the channel side of the pin, clear of the halo.
  set sram_box [$sram getBBox]
  set offset   [expr {round(($macro_halo + 1.0) * $dbu)}]
  if {$pin_x - [$sram_box xMin] < [$sram_box xMax] - $pin_x} {
    set x [expr {[$sram_box xMin] - $offset - [$sram_buffer_master getWidth]}]
  } else {
    set x [expr {[$sram_box xMax] + $offset}]
  }
  set name   sramclk_[regsub -all {[^A-Za-z0-9]+} "[$sram getName]_[[$iterm getMTerm] getName]" _]
  set driver [[$best findITerm Y] getNet]
  for {set stage 0} {$stage < $sram_clock_stages} {incr stage} {
    set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_$stage]
    set net    [odb::dbNet_create $block ${name}_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set driver $net
  }
  $iterm connect $driver
  puts [format "SRAM %s/%s on %s through %d buffers, %.1f um from the leaf" [$sram getName] \
    [[$iterm getMTerm] getName] [[[$best findITerm Y] getNet] getName] $sram_clock_stages \
    [expr {$best_distance / double($dbu)}]]
}
global_connect

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------
# The tree builder balances the branches behind clock gates only coarsely: at
# the top, the registers behind a gate (gate, then two buffers) came out up
# to 90 ps after those on free branches. Where a leaf net's registers arrive
# early, a delay buffer goes in ahead of the leaf's driver, one a round, until
# every leaf is within half a step of the latest leaf before the balance
# began; the step is what the buffers of the last round added on average.
# Ahead of the driver, the delay buffer drives one input and adds about as
# much at every leaf. Put between the driver and its registers, it added 35
# to 50 ps at SS and overshot the target by up to 28 ps. A leaf whose driver
# is a clock gate or also drives other loads is delayed at its registers.
# Macros keep their own clock lead (see the SRAM clock pins above) and are
# left out.
# Fixed, the target cannot run away: raised to each round's latest leaf, a
# buffer that overshot set the next round's target, and 525 buffers went in
# over eight rounds.
# The level's clock_leaf_balance names the target: 'latest' (or 1), the
# latest leaf, or 'mean', the mean arrival over every register's clock pin,
# from which the port budgets count. With the latest as target, the front
# end's registers stood about 110 ps after the clock gates that their
# outputs enable (run R6); without a balance, registers 55 ps before the
# mean missed their input ports' budgets.
proc register_leaves {clock} {
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    dict lappend leaves $net $pin
  }
  return $leaves
}

proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc report_leaf_spread {label clock leaves} {
  foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
    set means {}
    dict for {net pins} $leaves {
      lappend means [mean_arrival $pins $property]
    }
    set means [lsort -real $means]
    puts [format "%s %s %s: %d leaves, mean arrival %.1f to %.1f ps" $label [get_name $clock] $corner \
      [llength $means] [lindex $means 0] [lindex $means end]]
  }
}

# The pins that a delay buffer for this leaf drives: the input of the leaf's
# driving buffer where it drives these registers alone, else the registers.
proc leaf_delay_loads {net pins} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads   [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] == 1 && [llength $loads] == [llength $pins]} {
    set driver [get_cells -of_objects $drivers]
    if {[string match BUF* [get_property $driver ref_name]]} {
      return [get_pins [get_full_name $driver]/A]
    }
  }
  return $pins
}

proc leaf_target {leaves mode} {
  set latest {}
  set total  0.0
  set count  0
  dict for {net pins} $leaves {
    set mean [mean_arrival $pins arrival_max_rise]
    if {$latest eq "" || $mean > $latest} {
      set latest $mean
    }
    set total [expr {$total + $mean * [llength $pins]}]
    incr count [llength $pins]
  }
  switch -- $mode {
    1 - latest { return $latest }
    mean       { return [expr {$count > 0 ? $total / $count : $latest}] }
    default    { error "clock_leaf_balance: unknown target $mode" }
  }
}

if {$clock_leaf_balance ne "0"} {
  foreach clock [all_clocks] {
    set inserted 0
    set target   {}
    set step     $clock_balance_step
    set before   {}
    for {set round 0} {$round < 8} {incr round} {
      estimate_parasitics -placement
      set clock_leaves [register_leaves $clock]
      report_leaf_spread "Leaf balance $round" $clock $clock_leaves
      set latest {}
      dict for {net pins} $clock_leaves {
        set mean($net) [mean_arrival $pins arrival_max_rise]
        if {$latest eq "" || $mean($net) > $latest} {
          set latest $mean($net)
        }
      }
      if {$target eq ""} {
        set target [leaf_target $clock_leaves $clock_leaf_balance]
      }
      set added {}
      dict for {net value} $before {
        if {[info exists mean($net)]} {
          lappend added [expr {$mean($net) - $value}]
        }
      }
      if {[llength $added] > 0} {
        set step [expr {[tcl::mathop::+ {*}$added] / [llength $added]}]
      }
      set before [dict create]
      dict for {net pins} $clock_leaves {
        if {$target - $mean($net) > $step / 2.0} {
          insert_buffer -buffer_cell $clock_root_delay_buffer -load_pins [leaf_delay_loads $net $pins] \
            -buffer_name leafdelay_${inserted}_ -net_name leafdelay_net_${inserted}_
          dict set before $net $mean($net)
          incr inserted
        }
      }
      array unset mean
      if {[dict size $before] == 0} {
        break
      }
      adopt_fence_cells
      detailed_placement
    }
    puts [format "Leaf balance %s: %d delay buffers to %.1f ps at SS, last step %.1f ps" [get_name $clock] \
      $inserted [expr {$target eq "" ? 0.0 : $target}] $step]
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Partition tree
# ----------------------------------------------------------------------------
# A root buffer beside the clock port drives one buffer beside each
# partition's clock pin, and the long wires between them are repeated.
if {[llength $partition_clocks] > 0} {
  set port_net    [$block findNet [lindex $partition_clocks 0 1]]
  set clock_name  [$port_net getName]
  set root_master [[ord::get_db] findMaster $clock_root_buffer]
  set gap         [expr {round(1.0 * $dbu)}]

  set register_root {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend register_root [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }

  set root     [odb::dbInst_create $block $root_master partclk_root]
  set root_net [odb::dbNet_create $block partclk_root_net]
  set port_box [[lindex [$port_net getBTerms] 0] getBBox]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  $root setLocation [$port_box xMin] [expr {[$port_box yMax] + 2 * $gap}]
  $root setPlacementStatus PLACED

  foreach entry $partition_clocks {
    set iterm  [lindex $entry 0]
    set part   [$iterm getInst]
    set box    [$part getBBox]
    set leaf   [odb::dbInst_create $block $root_master partclk_[$part getName]]
    set net    [odb::dbNet_create $block partclk_[$part getName]_net]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $net
    $iterm connect $net
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_y - [$box yMin] > [$box yMax] - $pin_y} {
      $leaf setLocation $pin_x [expr {[$box yMax] + $gap}]
    } else {
      $leaf setLocation $pin_x [expr {[$box yMin] - $gap - [$root_master getHeight]}]
    }
    $leaf setPlacementStatus PLACED
  }
  adopt_fence_cells
  detailed_placement
  estimate_parasitics -placement

  # The wires to the partitions take the level's cap too. Left to the
  # repair's own length, the branch to the front end ran 132 um unrepeated
  # along the strip, and global routing once put 114 um of its trunk on M2
  # and M3: the front end's clock came 49 ps later after extraction than in
  # run R10, and hold at its inputs missed by 5.7 ps at FF.
  if {[info exists clock_max_wire_um]} {
    repair_clock_nets -max_wire_length $clock_max_wire_um
  } else {
    repair_clock_nets
  }
  adopt_fence_cells
  detailed_placement
}

# ----------------------------------------------------------------------------
# Partition balance
# ----------------------------------------------------------------------------
# Latency is the mean arrival at the top's registers, and for a partition the
# arrival at its pin plus the mean insertion delay of its boundary registers,
# which its views stage writes for each corner. Balanced to the longest
# insertion, the top's registers came out 30 ps late against the partitions'
# port registers, and hold repair put 800 buffers into the crowded strip. The partitions' tree has long
# repeated wires, whose delay scales less with the corner than the cells of
# the registers' tree, so each side's latency is taken as the sum of its slow
# and fast latencies: a side that is late at one corner is then early by
# about as much at the other.
# One delay buffer goes in at a time, ahead of whichever side is earliest,
# until every side is within half a buffer of the latest side's sum. The
# delay cell is a lightly loaded SLVT BUFx16f, whose delay scales least with
# the corner (16.6 ps at SS, 11.5 at FF in the kit's tables), since the
# partitions' side scales less than the registers' tree.
proc boundary_insertion {clock_file} {
  set channel [open $clock_file]
  set text    [read $channel]
  close $channel
  if {![regexp {mean_arrival_ps ([-0-9.]+)} $text -> value]} {
    error "no mean_arrival_ps in $clock_file"
  }
  return $value
}

if {[llength $partition_clocks] > 0} {
  set insertion {}
  foreach entry $partition_clocks {
    set part [[lindex $entry 0] getInst]
    set master [[$part getMaster] getName]
    foreach corner {SS FF} {
      dict set insertion [$part getName] $corner \
        [boundary_insertion $root_build/$master/$partition_views/${master}_$corner.clock]
    }
  }
  set register_pins {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if {![dict exists $insertion [get_full_name [get_cells -of_objects $pin]]]} {
      lappend register_pins $pin
    }
  }
  set target    {}
  set increments {}
  set last_side  {}
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set latency(registers,SS) [mean_arrival $register_pins arrival_max_rise]
    set latency(registers,FF) [mean_arrival $register_pins arrival_min_rise]
    foreach entry $partition_clocks {
      set name [[[lindex $entry 0] getInst] getName]
      set pin  [get_pins $name/clk]
      set latency($name,SS) [expr {[get_property $pin arrival_max_rise] + [dict get $insertion $name SS]}]
      set latency($name,FF) [expr {[get_property $pin arrival_min_rise] + [dict get $insertion $name FF]}]
    }
    set sides [concat registers [lmap entry $partition_clocks {[[lindex $entry 0] getInst] getName}]]
    foreach side $sides {
      set both($side) [expr {$latency($side,SS) + $latency($side,FF)}]
    }
    if {$last_side ne ""} {
      lappend increments [expr {$both($last_side) - $previous}]
    }
    set early [lindex $sides 0]
    set late  [lindex $sides 0]
    foreach side $sides {
      if {$both($side) < $both($early)} {
        set early $side
      }
      if {$both($side) > $both($late)} {
        set late $side
      }
    }
    # The target is the latest side before any delay goes in, so that a
    # buffer that overshoots does not raise it.
    if {$target eq ""} {
      set target $both($late)
    }
    set step [expr {[llength $increments] > 0 ? [tcl::mathop::+ {*}$increments] / [llength $increments] \
                                               : 2.0 * $clock_balance_step}]
    puts [format "Clock balance %2d: %s (SS/FF, ps)" $round \
      [join [lmap side $sides {format "%s %.1f/%.1f" $side $latency($side,SS) $latency($side,FF)}] ", "]]
    if {$target - $both($early) < $step / 2.0} {
      break
    }
    set cell $clock_root_delay_buffer
    if {$early eq "registers"} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $register_root] \
        -buffer_name partclk_delay_${round}_ -net_name partclk_delay_net_${round}_
      set register_root [get_full_name [get_pins partclk_delay_${round}_*/A]]
    } else {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $early/clk] \
        -buffer_name partclk_delay_${round}_ -net_name partclk_delay_net_${round}_
    }
    set last_side $early
    set previous  $both($early)
    adopt_fence_cells
    detailed_placement
  }
}

adopt_fence_cells
detailed_placement

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max_rise] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $clock_slew_max} {
    incr over
  }
}
puts [format "Clock pin slew at SS, placement estimate: worst %.1f ps at %s, %d pins over %d ps" \
  {*}[lindex $slews 0] $over $clock_slew_max]
foreach entry [lrange $slews 0 4] {
  puts [format "  %6.1f ps  %s" {*}$entry]
}

write_db $build/6_1_1_tree.odb
