# ============================================================================
# repair.tcl : slew, capacitance and fanout repair after stitching
# ============================================================================

source flow/scripts/load.tcl

read_stage $build/4_2_scan.odb
source $rc_script
set_flow_dont_use

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Boundary buffers
# ----------------------------------------------------------------------------
# The partitions were closed with a BUFx4 driving every input, so the top
# drives each partition input but the clock from a BUFx4 of its own just
# outside the pin. A net whose only load is the pin and whose driver stands
# within reach keeps that driver (the top's port buffers beside the front
# end). The net between buffer and pin is dont_touch, so that repair neither
# takes the buffer out nor loads that net.
set boundary_cell   BUFx4_ASAP7_75t_R
set boundary_offset 1.0
set boundary_reach  10.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set boundary_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partition_levels} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[sta::is_clock $pin]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y

    # Driver and other loads
    set drivers {}
    set loads   0
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      if {[$other isOutputSignal]} {
        lappend drivers [[$other getInst] getMaster] [$other getAvgXY]
      } else {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      lappend drivers PORT [list 1 {*}[lrange [$bterm getFirstPinLocation] 1 2]]
    }
    if {[llength $drivers] == 2} {
      lassign $drivers master location
      if {$master ne "PORT" && [string match TIE* [$master getName]]} {
        continue
      }
      set distance [expr {(abs([lindex $location 1] - $x) + abs([lindex $location 2] - $y)) / double($dbu)}]
      set partition_driver [expr {$master ne "PORT" && [$master getName] in $partition_levels}]
      if {$loads == 0 && !$partition_driver && $distance <= $boundary_reach} {
        continue
      }
    }

    # Just outside the pin's edge
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set edges [list \
      [list [expr {abs($y * $dbu - [$box yMax])}] $x [expr {[$box yMax] / double($dbu) + $boundary_offset}]] \
      [list [expr {abs($y * $dbu - [$box yMin])}] $x [expr {[$box yMin] / double($dbu) - $boundary_offset}]] \
      [list [expr {abs($x * $dbu - [$box xMin])}] [expr {[$box xMin] / double($dbu) - $boundary_offset}] $y] \
      [list [expr {abs($x * $dbu - [$box xMax])}] [expr {[$box xMax] / double($dbu) + $boundary_offset}] $y]]
    lassign [lindex [lsort -real -index 0 $edges] 0] gap location_x location_y
    insert_buffer -buffer_cell $boundary_cell -load_pins $pin -location [list $location_x $location_y] \
      -buffer_name boundary_in_ -net_name boundary_in_net_
    [$iterm getNet] setDoNotTouch 1
    incr boundary_count
  }
}
puts "Boundary buffers: $boundary_count"

repair_design
foreach tie_pin [get_lib_pins -quiet {*/TIELOx1_ASAP7_75t_*/L */TIEHIx1_ASAP7_75t_*/H}] {
  repair_tie_fanout -separation 2 $tie_pin
}
global_connect

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
# An endpoint without a clock or a required time would pass every later
# report unseen, so the stage stops on one.
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  error "unconstrained endpoints or unclocked registers"
}

report_design_area
report_worst_slack -max -digits 1

write_db $build/4_gplace.odb
