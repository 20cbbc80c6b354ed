# ============================================================================
# dplace.tcl : legalization, setup repair and placement reports
# ============================================================================

source flow/scripts/load.tcl

read_stage $build/4_gplace.odb
source $rc_script
set_flow_dont_use

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Legalize and repair setup
# ----------------------------------------------------------------------------
adopt_fence_cells
detailed_placement
estimate_parasitics -placement
puts "Legalized: WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"

if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100
  adopt_fence_cells
  detailed_placement
}
optimize_mirroring
check_placement -verbose

# New buffers reach the supply nets only through the stored connection rules.
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} \
  -digits 1 > $reports/5_dplace_setup.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_dplace_setup_internal.rpt
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fake*" *]
if {[llength $srams] > 0} {
  report_checks -path_delay max -from $srams -group_path_count 5 -fields {slew cap input_pins fanout} \
    -digits 1 > $reports/5_dplace_setup_sram.rpt
}
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_dplace_hold.rpt
report_cell_usage -verbose -file $reports/5_dplace_cells.rpt

# Partitions count cells, taps and macros over the core. The top also counts
# its own cells and taps over its own rows, since its core is mostly partitions.
set dbu       [$block getDbUnitsPerMicron]
set points    [[$block getCoreAreaPolygon] getPoints]
set count     [$points size]
set core_area 0.0
for {set i 0} {$i < $count} {incr i} {
  set first  [$points get $i]
  set second [$points get [expr {($i + 1) % $count}]]
  set core_area [expr {$core_area + ([$first getX] * double([$second getY]) - [$second getX] * double([$first getY])) / 2}]
}
set core_area [expr {abs($core_area) / $dbu / $dbu}]
set row_area  0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set cell_area  0.0
set macro_area 0.0
set cells      0
set slvt       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$inst isPhysicalOnly] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set summary [open $reports/5_dplace_summary.txt w]
puts $summary [format "%-24s %s" level $level]
puts $summary [format "%-24s %.1f" setup_wns_ps [sta::worst_slack -max]]
puts $summary [format "%-24s %.1f" setup_tns_ps [sta::total_negative_slack -max]]
puts $summary [format "%-24s %.1f" hold_wns_ps [sta::worst_slack -min]]
puts $summary [format "%-24s %d" cells $cells]
puts $summary [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-24s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-24s %.1f" core_area_um2 $core_area]
puts $summary [format "%-24s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-24s %.1f" row_utilization_pct [expr {100.0 * $cell_area / $row_area}]]
puts $summary [format "%-24s %.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
close $summary
puts [exec cat $reports/5_dplace_summary.txt]

write_db $build/5_dplace.odb
write_def $build/5_dplace.def

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
# A trial global route on the saved placement gives the overflow by layer;
# its guides are not kept.
set ::env(MIN_ROUTING_LAYER)     M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER)     $max_layer
source $platform_dir/fastroute.tcl
global_route -allow_congestion -verbose -congestion_report_file $reports/5_dplace_congestion.rpt
