# ============================================================================
# flat_timing.tcl : flat timing of msix_top across its partitions
# ============================================================================

source flow/settings/common.tcl

set stage   $::env(FLAT_STAGE)
set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set build   $::env(BUILD_DIR)
set inputs  $build/flat/$stage
if {[info exists ::env(FLAT_INPUTS)]} {
  set inputs $::env(FLAT_INPUTS)
}
set constraints constraints/msix_top
if {[info exists ::env(FLAT_CONSTRAINTS)]} {
  set constraints $::env(FLAT_CONSTRAINTS)
}
set reports $build/flat/$stage/${mode}_$corner
file delete -force $reports
file mkdir $reports

# Every failed check is collected here, and the run exits non-zero at the
# end if any was found.
set failures {}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
suppress_msg 1212
foreach lib [concat $liberty($corner) $macro_liberty] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
set partition_levels {msix_bank msix_frontend}
foreach part $partition_levels {
  read_verilog $inputs/$part.v
}
read_verilog $inputs/msix_top.v
link_design -no_black_boxes msix_top

# Partition instances are the hierarchical cells of the top.
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort $partitions]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A level's SPEF for this corner wins over its single SPEF.
proc level_spef {level} {
  global inputs corner
  if {[file exists $inputs/${level}_$corner.spef]} {
    return $inputs/${level}_$corner.spef
  }
  return $inputs/$level.spef
}

read_spef [level_spef msix_top]
foreach inst $partitions {
  read_spef -path $inst [level_spef [get_property [get_cells $inst] ref_name]]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Databases from the clock tree on have a built tree, which the constraints
# then propagate.
regexp {^(\d+)_} $stage -> stage_number
set ::clock_tree_built [expr {$stage_number >= 6}]
read_sdc $constraints/$mode.sdc
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so with
# scan_en held at 1 the shift mode found no clk arrival at 3,962 gated
# registers (runs R5 and R6). scan_en is left free here, as in the flow's
# shift sessions: the gated registers are then clocked, and the functional
# paths are timed in this mode as well.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# The top's constraints leave the SRAM derate to the partitions, whose
# constraints are not read here.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_64x64}]
if {[llength $sram_cells] != 3} {
  lappend failures "derate: [llength $sram_cells] of 3 SRAM cells found"
}
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

set clock        [get_clocks clk]
set period       [get_property $clock period]
set uncertainty  33.0
set propagated   [get_property $clock is_propagated]

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------
# Before the tree, clock nets have no estimate, and a few repair buffers
# drive nothing. Every other driver must be annotated.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set clock_ports {}
foreach source_clock [all_clocks] {
  foreach source [get_property $source_clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set missing 0
set stream [open $reports/annotation.rpt]
foreach line [split [read $stream] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {$name in $clock_ports} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && ([get_property $pin clocks] ne "" || [get_nets -quiet -of_objects $pin] in {"" NULL})} {
    continue
  }
  incr missing
}
close $stream
if {$missing > 0} {
  lappend failures "parasitics: $missing drivers without parasitics"
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e12}]

report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} \
  -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} \
  -digits 1 > $reports/hold.rpt

if {$setup_wns < 0} {
  lappend failures [format "setup: WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
}
if {$hold_wns < 0} {
  lappend failures [format "hold: WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
}

# ----------------------------------------------------------------------------
# Boundary paths
# ----------------------------------------------------------------------------
# Each crossing is found through the partition pins that it uses. Shares
# are taken along each path: from the launch edge to the last pin inside the
# launching partition, and from the first pin inside the capturing partition
# to the endpoint plus its setup time. The nets that cross a boundary, any
# skew between the partitions' clock pins and the top's own cells make up
# the rest.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict lappend register_clocks [string range $name 0 [string last / $name]-1] $pin
}

set banks     [lsearch -all -inline $partitions u_bank*]
set frontends [lsearch -all -inline $partitions u_frontend*]

# Registers by level, for the ends of a crossing
set level_registers {}
foreach name [dict keys $register_clocks] {
  set head [lindex [split $name /] 0]
  dict lappend level_registers [expr {$head in $partitions ? $head : "top"}] [get_cells $name]
}
set frontend_registers {}
foreach inst $frontends {
  lappend frontend_registers {*}[dict get $level_registers $inst]
}

proc partition_pins {instances patterns} {
  set pins {}
  foreach inst $instances {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $inst/$pattern]
    }
  }
  return $pins
}

# name  description  through  to (empty: any endpoint)
set crossings [list \
  [list msg_ready     "banks <-> merge, msg_ready loop" \
        [partition_pins $banks msg_ready] {}] \
  [list disp          "front end -> banks, disp_" \
        [partition_pins $banks disp_*] {}] \
  [list credit        "banks -> front end, credit_" \
        [partition_pins $banks credit_*] $frontend_registers] \
  [list bank_top      "banks -> top, cpl_ msg_ err_ credit_defer" \
        [partition_pins $banks {cpl_* msg_valid msg_addr* msg_data* msg_function* msg_push err_* credit_defer}] \
        [dict get $level_registers top]] \
  [list frontend_top  "front end -> top, cpl_ err_" \
        [partition_pins $frontends {cpl_* err_*}] [dict get $level_registers top]] \
  [list top_partition "top -> partitions, rst_n credit_cpl err_inject_req" \
        [partition_pins $partitions {rst_n credit_cpl err_inject_req}] {}] \
  [list ports         "top ports <-> front end, evt_ tl_req_" \
        [partition_pins $frontends {evt_* tl_req_*}] {}]]

# Only the shift mode times the chains through the partitions' scan ports.
if {$mode eq "shift"} {
  lappend crossings [list scan "scan ports <-> partitions, scan_in scan_out" \
                       [partition_pins $partitions {scan_in* scan_out*}] {}]
}

proc owner {object} {
  global partitions
  if {[regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $object]} {
    set object [get_full_name $object]
  }
  set head [lindex [split $object /] 0]
  if {$head in $partitions} {
    return $head
  }
  return top
}

proc path_pins {path_end} {
  set pins {}
  foreach point [get_property $path_end points] {
    lappend pins [list [get_property $point pin] [get_property $point arrival]]
  }
  return $pins
}

proc find_crossing {through to side count} {
  set arguments [list -path_delay $side -through $through -group_path_count $count \
                   -endpoint_path_count 1 -sort_by_slack]
  if {[llength $to] > 0} {
    lappend arguments -to $to
  }
  return [find_timing_paths {*}$arguments]
}

set budget      [open $reports/budget.rpt w]
set boundary    [open $reports/boundary.rpt w]
set path_count  5
set budget_inside  [expr {$period - round(0.7 * $period) - $uncertainty}]
set budget_outside [expr {round(0.7 * $period)}]
set budget_top     [expr {$period - 2 * $budget_inside - $uncertainty}]

puts $budget [format "Shares of the worst setup paths, ps (period %.0f, uncertainty %.0f)" $period $uncertainty]
puts $budget [format "Budgets: %.0f inside a partition, %.0f outside a partition port, %.0f at the top between partitions" \
                $budget_inside $budget_outside $budget_top]
if {!$propagated} {
  puts $budget "Clocks are ideal, so the top's share holds no skew."
}
puts $budget ""
puts $budget [format "%-14s %-10s %-10s %8s %14s %14s %14s %8s  %s" \
                crossing launch capture slack launch_share top_share capture_share slew endpoint]

puts $boundary [format "%-14s %-50s %10s %10s" crossing description setup_ps hold_ps]

foreach crossing $crossings {
  lassign $crossing name description through to
  if {[llength $through] == 0} {
    lappend failures "boundary $name: no partition pins found"
    continue
  }
  # A search frees the paths of the one before, so hold is read first.
  set hold_ends [find_crossing $through $to min 1]
  set hold_slack none
  if {[llength $hold_ends] > 0} {
    set hold_slack [format %.1f [get_property [lindex $hold_ends 0] slack]]
  }
  set setup_ends [find_crossing $through $to max $path_count]
  set setup_slack none
  if {[llength $setup_ends] > 0} {
    set setup_slack [format %.1f [get_property [lindex $setup_ends 0] slack]]
  }
  puts $boundary [format "%-14s %-50s %10s %10s" $name $description $setup_slack $hold_slack]
  if {$setup_slack eq "none" || $hold_slack eq "none"} {
    lappend failures "boundary $name: no timed path"
    continue
  }

  # Shares along each setup path
  foreach path_end $setup_ends {
    set pins    [path_pins $path_end]
    set first   [lindex $pins 0]
    set last    [lindex $pins end]
    set launch  [owner [lindex $first 0]]
    set capture [owner [lindex $last 0]]
    set slack   [get_property $path_end slack]

    set launch_share 0.0
    if {$launch ne "top"} {
      foreach pin $pins {
        if {[owner [lindex $pin 0]] ne $launch} {
          break
        }
        set launch_share [lindex $pin 1]
      }
    }
    set capture_share 0.0
    if {$capture ne "top"} {
      set entry [lindex $last 1]
      foreach pin [lreverse $pins] {
        if {[owner [lindex $pin 0]] ne $capture} {
          break
        }
        set entry [lindex $pin 1]
      }
      set required [expr {[lindex $last 1] + $slack}]
      set capture_share [expr {[lindex $last 1] - $entry + $period - $uncertainty - $required}]
    }
    set top_share [expr {$period - $uncertainty - $slack - $launch_share - $capture_share}]

    # Worst slew at the loads where the path enters another level
    set crossing_slew 0.0
    set previous $launch
    foreach pin $pins {
      set level [owner [lindex $pin 0]]
      if {$level ne $previous} {
        set crossing_slew [expr {max($crossing_slew, [get_property [lindex $pin 0] slew_max])}]
      }
      set previous $level
    }

    set top_limit [expr {$launch ne "top" && $capture ne "top" ? $budget_top : $budget_outside}]
    set cells {}
    foreach {share limit} [list $launch_share $budget_inside $top_share $top_limit $capture_share $budget_inside] {
      set mark [expr {$share > $limit ? "!" : " "}]
      lappend cells [format "%6.1f/%-4.0f%s" $share $limit $mark]
    }
    if {$launch eq "top"} {
      lset cells 0 [format "%12s" -]
    }
    if {$capture eq "top"} {
      lset cells 2 [format "%12s" -]
    }
    puts $budget [format "%-14s %-10s %-10s %8.1f %14s %14s %14s %8.1f  %s" \
                    $name $launch $capture $slack {*}$cells $crossing_slew [get_full_name [lindex $last 0]]]
  }

  set arguments [list -through $through -group_path_count $path_count -endpoint_path_count 1 \
                   -fields {slew cap input_pins fanout} -digits 1]
  if {[llength $to] > 0} {
    lappend arguments -to $to
  }
  report_checks -path_delay max {*}$arguments > $reports/boundary_${name}_setup.rpt
  report_checks -path_delay min {*}$arguments > $reports/boundary_${name}_hold.rpt
}
puts $budget ""
puts $budget "A share over its budget is marked '!'; the slack decides the result."
puts $budget "The slew is the worst at the loads where the path enters another level."
close $budget
close $boundary

# ----------------------------------------------------------------------------
# Violations by level
# ----------------------------------------------------------------------------
# Endpoints with negative slack, counted by the level that holds them, and
# how many of those start at a top-level port
set levels [open $reports/levels.rpt w]
puts $levels [format "%-12s %10s %10s %10s %10s %10s %10s" \
                level setup_ends setup_wns from_ports hold_ends hold_wns from_ports]
foreach side {max min} {
  set count($side) {}
  set ported($side) {}
  set worst($side) {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$slack >= 0} {
      continue
    }
    set level [owner [get_property $path_end endpoint]]
    dict incr count($side) $level
    dict incr ported($side) $level 0
    if {[get_ports -quiet [get_full_name [get_property $path_end startpoint]]] ne ""} {
      dict incr ported($side) $level
    }
    if {![dict exists $worst($side) $level] || $slack < [dict get $worst($side) $level]} {
      dict set worst($side) $level $slack
    }
  }
}
foreach level [concat $partitions top] {
  set cells {}
  foreach side {max min} {
    if {[dict exists $count($side) $level]} {
      lappend cells [dict get $count($side) $level] [format %.1f [dict get $worst($side) $level]] \
                    [dict get $ported($side) $level]
    } else {
      lappend cells 0 - 0
    }
  }
  puts $levels [format "%-12s %10s %10s %10s %10s %10s %10s" $level {*}$cells]
}
close $levels

# ----------------------------------------------------------------------------
# Hold delay on the crossings into a partition
# ----------------------------------------------------------------------------
# The top repairs a partition input's hold on the partition's view, and the
# delay that it puts on the crossing costs the setup of the paths behind the
# pin inside the partition. Every partition input is traced along its worst
# setup path, back from the first pin inside the partition through the top's
# buffers; the hold buffers among them (the repair's hold* cells) are counted
# with their delay at this corner. Each input that has any is listed with
# its setup and hold slack, and one with negative setup fails here by name.
proc top_hold_buffers {points partition} {
  set first -1
  for {set k 0} {$k < [llength $points]} {incr k} {
    if {[owner [get_full_name [get_property [lindex $points $k] pin]]] eq $partition} {
      set first $k
      break
    }
  }
  if {$first < 1} {
    return {}
  }
  set count 0
  set delay 0.0
  for {set j [expr {$first - 1}]} {$j >= 1} {incr j -1} {
    set name [get_full_name [get_property [lindex $points $j] pin]]
    if {[owner $name] ne "top" || [get_ports -quiet $name] ne ""} {
      break
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    if {[string match hold* [get_full_name $cell]]} {
      incr count
      set delay [expr {$delay + [get_property [lindex $points $j] arrival] \
                               - [get_property [lindex $points [expr {$j - 1}]] arrival]}]
    }
  }
  return [list $count $delay]
}

set held [open $reports/hold_crossings.rpt w]
puts $held [format "%-44s %6s %10s %10s %10s" pin buffers delay_ps setup_ps hold_ps]
set held_rows   {}
set inputs_seen 0
foreach inst $partitions {
  foreach pin [get_pins $inst/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin clocks] ne ""} {
      continue
    }
    set setup_ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $setup_ends] == 0} {
      continue
    }
    incr inputs_seen
    set held_end   [lindex $setup_ends 0]
    set held_setup [get_property $held_end slack]
    set found      [top_hold_buffers [get_property $held_end points] $inst]
    if {[llength $found] == 0 || [lindex $found 0] == 0} {
      continue
    }
    set hold_ends [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    set held_hold [expr {[llength $hold_ends] ? [get_property [lindex $hold_ends 0] slack] : "none"}]
    lappend held_rows [list [get_full_name $pin] {*}$found $held_setup $held_hold]
  }
}
set held_rows [lsort -real -index 3 $held_rows]
foreach row $held_rows {
  lassign $row held_name held_count held_delay held_setup held_hold
  puts $held [format "%-44s %6d %10.1f %10.1f %10s" $held_name $held_count $held_delay $held_setup \
                [expr {$held_hold eq "none" ? "none" : [format %.1f $held_hold]}]]
}
puts $held ""
puts $held [format "%d of %d timed partition inputs have hold buffers of the top on their worst setup path." \
              [llength $held_rows] $inputs_seen]
close $held
if {$inputs_seen == 0} {
  lappend failures "hold crossings: no partition input is timed"
}
foreach row $held_rows {
  lassign $row held_name held_count held_delay held_setup held_hold
  if {$held_setup < 0} {
    lappend failures [format "hold crossings: setup %.1f ps at %s behind %d hold buffers of the top (%.1f ps)" \
                        $held_setup $held_name $held_count $held_delay]
  }
}
if {[llength $held_rows] > 0} {
  lassign [lindex $held_rows 0] held_name held_count held_delay held_setup held_hold
  set held_summary [format "%d partition inputs with hold buffers of the top; worst setup %.1f ps at %s (%d buffers, %.1f ps)" \
                      [llength $held_rows] $held_setup $held_name $held_count $held_delay]
} else {
  set held_summary "no partition input has hold buffers of the top on its worst setup path"
}

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------
# Nets that cross a level boundary, traced flat from each partition pin.
# Such a net has leaf pins or ports in more than one level, or leaves a
# partition and comes back through a top wire; no level's own sign-off sees
# it whole, so its pins are judged here. A pin on a net inside one level is
# reported by level and left to that level's sign-off.
set boundary_pins  {}
set boundary_nets  0
set traced         {}
foreach inst $partitions {
  foreach partition_pin [get_pins $inst/*] {
    if {[dict exists $traced [get_full_name $partition_pin]]} {
      continue
    }
    set leaves              {}
    set net_levels          {}
    set partition_crossings 0
    set pins [$partition_pin connected_pin_iterator]
    while {[$pins has_next]} {
      set pin  [$pins next]
      set name [get_full_name $pin]
      if {![$pin is_top_level_port] && [get_property $pin is_hierarchical]} {
        if {[get_full_name [$pin instance]] in $partitions} {
          dict set traced $name 1
          incr partition_crossings
        }
        continue
      }
      lappend leaves $name
      dict set net_levels [owner $name] 1
    }
    $pins finish
    if {[dict size $net_levels] > 1 || $partition_crossings > 1} {
      incr boundary_nets
      foreach name $leaves {
        dict set boundary_pins $name 1
      }
    }
  }
}
if {$boundary_nets == 0} {
  lappend failures "electrical: no net found that crosses a level boundary"
}

# Limits as sta reads them from the Liberty and the constraints. A check
# with no limit anywhere reports a limit of 1e30.
set limit_kinds {slew capacitance fanout}
foreach kind $limit_kinds {
  set has_limit($kind) [expr {[sta::max_${kind}_check_limit] < 1e29}]
}
foreach kind {slew capacitance} {
  if {!$has_limit($kind)} {
    lappend failures "electrical: no $kind limit in the Liberty or constraints"
  }
}

report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -digits 1 \
  > $reports/electrical_detail.rpt

# Scan enable pins are counted apart, since one unbuffered scan_en net would
# hide every other slew miss. A scan_en pin on a boundary net is still a
# boundary miss: it is counted in the boundary scan_en column, not in the
# boundary slew column, and fails the run like any other boundary miss.
set electrical_count {}
set listed           {}
set boundary_worst   {}
set check ""
set stream [open $reports/electrical_detail.rpt]
foreach line [split [read $stream] \n] {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
    set check $kind
    continue
  }
  if {![string match *VIOLATED* $line]} {
    continue
  }
  # OpenSTA 3.1.0 prints no fanout slack of -1, so the slack is taken from
  # the limit and the value.
  if {$check eq "" || ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:-?[0-9.]+\s+)?\(VIOLATED\)$} \
                          $line -> pin limit value]} {
    lappend failures "electrical: unparsed line '$line'"
    continue
  }
  set slack [expr {$limit - $value}]
  if {[get_pins -quiet $pin] eq "" && [get_ports -quiet $pin] eq ""} {
    lappend failures "electrical: no pin or port $pin"
    continue
  }
  dict incr listed $check
  set kind $check
  if {$check eq "slew" && ([string match */SE $pin] || $pin eq "scan_en")} {
    set kind scan_en
  }
  set scope [expr {[dict exists $boundary_pins $pin] ? "boundary" : "inside"}]
  dict incr electrical_count "$scope [owner $pin] $kind"
  dict incr electrical_count "$scope total $kind"
  if {$scope ne "boundary"} {
    continue
  }
  if {![dict exists $boundary_worst $kind] || $slack < [lindex [dict get $boundary_worst $kind] 3]} {
    dict set boundary_worst $kind [list $pin $limit $value $slack]
  }
}
close $stream

# Each check's misses as sta counts them, against those parsed
foreach kind $limit_kinds {
  set parsed  [expr {[dict exists $listed $kind] ? [dict get $listed $kind] : 0}]
  set counted [sta::max_${kind}_violation_count]
  if {$parsed != $counted} {
    lappend failures "electrical: $parsed $kind misses parsed, sta counts $counted"
  }
}

proc electrical_cells {scope level} {
  global electrical_count has_limit
  set cells {}
  foreach kind {slew capacitance fanout scan_en} {
    if {$kind eq "fanout" && !$has_limit(fanout)} {
      lappend cells -
    } elseif {[dict exists $electrical_count "$scope $level $kind"]} {
      lappend cells [dict get $electrical_count "$scope $level $kind"]
    } else {
      lappend cells 0
    }
  }
  return $cells
}

set electrical [open $reports/electrical.rpt w]
puts $electrical "Pins over a limit on nets inside one level, by level (reported, judged by each level's sign-off)"
puts $electrical ""
puts $electrical [format "%-12s %8s %12s %8s %12s" level slew capacitance fanout scan_en_slew]
foreach level [concat $partitions top] {
  puts $electrical [format "%-12s %8s %12s %8s %12s" $level {*}[electrical_cells inside $level]]
}
puts $electrical ""
puts $electrical [format "Pins over a limit on the %d nets that cross a level boundary, by level (judged here)" \
                    $boundary_nets]
puts $electrical ""
puts $electrical [format "%-12s %8s %12s %8s %12s" level slew capacitance fanout scan_en_slew]
foreach level [concat $partitions top total] {
  puts $electrical [format "%-12s %8s %12s %8s %12s" $level {*}[electrical_cells boundary $level]]
}
puts $electrical ""
puts $electrical "Worst pin of each check on the boundary nets"
puts $electrical ""
puts $electrical [format "%-14s %6s %9s %9s %9s  %s" check pins limit value slack pin]
set units           {slew " ps" capacitance " fF" fanout "" scan_en " ps"}
set boundary_misses {}
foreach kind {slew capacitance fanout scan_en} {
  set label [expr {$kind eq "scan_en" ? "scan_en_slew" : $kind}]
  if {$kind eq "fanout" && !$has_limit(fanout)} {
    puts $electrical [format "%-14s %6s  %s" $label - "no fanout limit in the Liberty or constraints"]
    continue
  }
  set miss_count [expr {[dict exists $electrical_count "boundary total $kind"] ? \
                     [dict get $electrical_count "boundary total $kind"] : 0}]
  if {$miss_count == 0} {
    puts $electrical [format "%-14s %6d %9s %9s %9s  %s" $label 0 - - - -]
    continue
  }
  lassign [dict get $boundary_worst $kind] pin limit value slack
  puts $electrical [format "%-14s %6d %9s %9s %9s  %s" $label $miss_count $limit $value \
                      [format %.[expr {$kind eq "fanout" ? 0 : 1}]f $slack] $pin]
  set unit [dict get $units $kind]
  lappend boundary_misses "$label $miss_count (worst $pin $value$unit, limit $limit$unit)"
}
if {!$has_limit(fanout)} {
  puts $electrical ""
  puts $electrical "Fanout is not judged: no fanout limit in the Liberty or constraints."
}
close $electrical
if {[llength $boundary_misses] > 0} {
  lappend failures "electrical: pins over their limits on boundary nets, [join $boundary_misses {, }]"
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# The arrival of the rising clk edge at a pin, early and late, in ps
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late  ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ clk \^ \(clock (?:prop|ideal)\)} [$path tag]]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$side eq "min" && ($early eq "" || $time < $early)} {
        set early $time
      }
      if {$side eq "max" && ($late eq "" || $time > $late)} {
        set late $time
      }
    }
    $paths finish
  }
  return [list $early $late]
}

# Registers that launch to a partition's outputs or capture from its
# inputs, and the top's registers that face a partition
proc boundary_registers {level} {
  global partitions register_clocks
  set registers {}
  if {$level eq "top"} {
    set outputs {}
    set inputs  {}
    foreach inst $partitions {
      foreach pin [get_pins $inst/*] {
        if {[get_property $pin direction] eq "output"} {
          lappend outputs $pin
        } else {
          lappend inputs $pin
        }
      }
    }
    set near [concat [get_fanout -from $outputs -flat -endpoints_only -only_cells] \
                     [get_fanin -to $inputs -flat -startpoints_only -only_cells]]
  } else {
    set outputs {}
    set inputs  {}
    foreach pin [get_pins $level/*] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } elseif {[get_full_name $pin] ni [list $level/clk $level/scan_en]} {
        lappend inputs $pin
      }
    }
    set near [concat [get_fanin -to $outputs -flat -startpoints_only -only_cells] \
                     [get_fanout -from $inputs -flat -endpoints_only -only_cells]]
  }
  foreach cell $near {
    set name [get_full_name $cell]
    if {[dict exists $register_clocks $name] && [owner $cell] eq $level} {
      dict set registers $name [dict get $register_clocks $name]
    }
  }
  return [concat {*}[dict values $registers]]
}

sta::worst_slack_cmd max
set clocks [open $reports/clocks.rpt w]
puts $clocks [format "Arrival of the rising clk edge, ps (%s clocks)" [expr {$propagated ? "propagated" : "ideal"}]]
if {!$propagated} {
  puts $clocks "Before the tree every arrival is the ideal latency of 0 ps."
}
puts $clocks ""
puts $clocks [format "%-12s %-22s %6s %9s %9s %9s" level pins count early mean late]

set entry_means {}
foreach level [concat $partitions top] {
  # Clock pin of the partition, taken at the loads of its clk net inside
  if {$level ne "top"} {
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets $level/clk]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend entry $pin
      }
    }
    set groups [list "clock pin" $entry "boundary registers" [boundary_registers $level]]
  } else {
    set groups [list "boundary registers" [boundary_registers top]]
  }

  foreach {label pins} $groups {
    if {[llength $pins] == 0} {
      lappend failures "clocks: no $label found in $level"
      continue
    }
    set early ""
    set late  ""
    set sum   0.0
    foreach pin $pins {
      if {$propagated} {
        lassign [clock_arrival $pin] pin_early pin_late
      } else {
        set pin_early 0.0
        set pin_late  0.0
      }
      if {$pin_early eq "" || $pin_late eq ""} {
        lappend failures "clocks: no clk arrival at [get_full_name $pin]"
        continue
      }
      set early [expr {$early eq "" ? $pin_early : min($early, $pin_early)}]
      set late  [expr {$late eq ""  ? $pin_late  : max($late, $pin_late)}]
      set sum   [expr {$sum + ($pin_early + $pin_late) / 2}]
    }
    if {$early eq ""} {
      continue
    }
    set mean [expr {$sum / [llength $pins]}]
    puts $clocks [format "%-12s %-22s %6d %9.1f %9.1f %9.1f" $level $label [llength $pins] $early $mean $late]
    if {$label eq "boundary registers" && $level ne "top"} {
      lappend entry_means $mean
      set boundary_mean($level) $mean
    }
  }
}

# The specification sets aside 30 ps of a flat path between two partitions
# for the skew between their clock pins. The partitions' own insertion
# delays differ (about 190 ps in a bank and 230 ps in the front end at SS),
# so the top balances their registers rather than their pins, and the skew
# that such a path sees is that between the partitions' boundary registers:
# the check takes the mean arrival at each partition's boundary registers.
set skew_budget 30.0
set skew 0.0
if {[llength $entry_means] > 0} {
  set skew [expr {[tcl::mathfunc::max {*}$entry_means] - [tcl::mathfunc::min {*}$entry_means]}]
}
puts $clocks ""
puts $clocks [format "Skew between the partitions' boundary registers (means): %.1f ps (budget %.0f ps)" $skew $skew_budget]
close $clocks
if {$propagated && $skew > $skew_budget} {
  lappend failures [format "clocks: %.1f ps of skew between the partitions' boundary registers, budget %.0f ps" $skew $skew_budget]
}

# ----------------------------------------------------------------------------
# Reset budget
# ----------------------------------------------------------------------------
# A partition's reset input takes 40% of the period outside the partition,
# counted from the mean clock arrival at its boundary registers. The top's
# share of the worst reset path, up to the partition's first cell, must fit
# in it, since the partition is closed against that budget alone.
set reset_budget [expr {round(0.4 * $period)}]
set resets [open $reports/reset.rpt w]
puts $resets [format "Top's share of the reset path into each partition, ps (budget %.0f)" $reset_budget]
puts $resets ""
puts $resets [format "%-12s %10s %10s %10s %9s" level entry clock share slack]
foreach level $partitions {
  set pin [get_pins -quiet $level/rst_n]
  if {[llength $pin] == 0 || ![info exists boundary_mean($level)]} {
    lappend failures "reset: no rst_n pin or boundary registers in $level"
    continue
  }
  set path_end [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_end] == 0} {
    lappend failures "reset: no timed path through $level/rst_n"
    continue
  }
  set entry ""
  foreach point [path_pins $path_end] {
    if {[owner [lindex $point 0]] eq $level} {
      set entry [lindex $point 1]
      break
    }
  }
  if {$entry eq ""} {
    lappend failures "reset: the path through $level/rst_n never enters $level"
    continue
  }
  set share [expr {$entry - ($propagated ? $boundary_mean($level) : 0.0)}]
  puts $resets [format "%-12s %10.1f %10.1f %10.1f %9.1f" $level $entry \
    [expr {$propagated ? $boundary_mean($level) : 0.0}] $share [get_property $path_end slack]]
  if {$share > $reset_budget} {
    lappend failures [format "reset: the top takes %.1f ps of %s's reset budget of %.0f ps" $share $level $reset_budget]
  }
}
close $resets

# ----------------------------------------------------------------------------
# Clock arrival at the ends of each crossing
# ----------------------------------------------------------------------------
# Every register that captures from another level gives its worst setup path
# from that level, and so one register pair across the boundary. Skew is the
# capture register's clock arrival minus the launch register's, both as the
# setup check takes them. Derates and uncertainty are removed first, so that
# OCV does not count as skew, and a path end's clk_skew is then exactly
# launch minus capture. The skew has no limit of its own, because the slack
# of each crossing above already holds it, so a pair more than 30 ps apart
# is a warning only.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set crossing_skew_warning 30.0
set crossing_warnings {}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%.1f/%.1f/%.1f" [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]
}

set level_pairs {}
foreach inst $partitions {
  lappend level_pairs [list top $inst] [list $inst top]
}
foreach frontend $frontends {
  foreach bank $banks {
    lappend level_pairs [list $frontend $bank] [list $bank $frontend]
  }
}

set ends [open $reports/crossing_clocks.rpt w]
puts $ends [format "Clock arrival at the registers at both ends of each crossing, ps (%s clocks, %s %s)" \
              [expr {$propagated ? "propagated" : "ideal"}] $mode $corner]
puts $ends "Skew is the capture register's arrival minus the launch register's, per register pair."
puts $ends ""
puts $ends [format "%-24s %6s %6s %22s %6s %22s %16s" \
              crossing pairs launch "insertion min/mean/max" capture "insertion min/mean/max" "skew min/max"]

foreach pair $level_pairs {
  lassign $pair from to
  set name "$from -> $to"
  if {![dict exists $level_registers $from] || ![dict exists $level_registers $to]} {
    lappend failures "crossing clocks: no registers in $from or $to"
    continue
  }
  set launch_arrivals  {}
  set capture_arrivals {}
  set skews            {}
  foreach path_end [find_timing_paths -path_delay max -from [dict get $level_registers $from] \
                      -to [dict get $level_registers $to] -group_path_count 1000000 -endpoint_path_count 1] {
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
    set launch  [expr {$capture + [$path_end clk_skew] * 1e12}]
    dict set launch_arrivals  [file dirname [get_full_name [get_property $path_end startpoint]]] $launch
    dict set capture_arrivals [file dirname [get_full_name [get_property $path_end endpoint]]] $capture
    lappend skews [expr {$capture - $launch}]
  }
  if {[llength $skews] == 0} {
    puts $ends [format "%-24s %6d  no timed path" $name 0]
    continue
  }
  set skew_low  [tcl::mathfunc::min {*}$skews]
  set skew_high [tcl::mathfunc::max {*}$skews]
  set mark [expr {max(abs($skew_low), abs($skew_high)) > $crossing_skew_warning ? "!" : ""}]
  puts $ends [format "%-24s %6d %6d %22s %6d %22s %16s%s" $name [llength $skews] \
                [dict size $launch_arrivals] [spread [dict values $launch_arrivals]] \
                [dict size $capture_arrivals] [spread [dict values $capture_arrivals]] \
                [format "%.1f/%.1f" $skew_low $skew_high] $mark]
  if {$mark ne ""} {
    lappend crossing_warnings [format "crossing clocks: %s skew %.1f to %.1f ps, over %.0f ps" \
                                 $name $skew_low $skew_high $crossing_skew_warning]
  }
}
puts $ends ""
puts $ends [format "A pair more than %.0f ps apart is marked '!' and warned about; the slack decides the result." \
              $crossing_skew_warning]
close $ends

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
foreach section {annotation setup hold boundary budget levels hold_crossings electrical clocks reset crossing_clocks} {
  if {![file exists $reports/$section.rpt] || [file size $reports/$section.rpt] == 0} {
    lappend failures "report: $section.rpt missing or empty"
  }
}

set summary [open $reports/summary.txt w]
puts $summary [format "%-24s %s" stage $stage]
puts $summary [format "%-24s %s" mode $mode]
puts $summary [format "%-24s %s" corner $corner]
puts $summary [format "%-24s %s" clocks [expr {$propagated ? "propagated" : "ideal"}]]
puts $summary [format "%-24s %.1f" setup_wns_ps $setup_wns]
puts $summary [format "%-24s %.1f" setup_tns_ps $setup_tns]
puts $summary [format "%-24s %.1f" hold_wns_ps $hold_wns]
puts $summary [format "%-24s %.1f" hold_tns_ps $hold_tns]
puts $summary [format "%-24s %.1f" partition_skew_ps $skew]
puts $summary ""
puts $summary [exec cat $reports/boundary.rpt]
puts $summary ""
puts $summary [exec cat $reports/levels.rpt]
puts $summary ""
puts $summary "Hold delay on the crossings into a partition: $held_summary"
puts $summary ""
puts $summary [exec cat $reports/electrical.rpt]
puts $summary ""
puts $summary [exec cat $reports/crossing_clocks.rpt]
puts $summary ""
foreach warning $crossing_warnings {
  puts $summary "WARN $warning"
}
foreach failure $failures {
  puts $summary "FAIL $failure"
}
puts $summary [expr {[llength $failures] ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
close $summary
puts [exec cat $reports/summary.txt]

if {[llength $failures]} {
  exit 1
}
