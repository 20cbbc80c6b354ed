# ============================================================================
# load.tcl : settings, kit views and design loading
# ============================================================================

set level             $::env(LEVEL)
set build             $::env(BUILD_DIR)/$level
set root_build        $::env(BUILD_DIR)

source flow/settings/common.tcl
source flow/settings/$level.tcl
set_thread_count $thread_count

set partition_levels  {}
if {$level eq "msix_top"} {
  set partition_levels {msix_bank msix_frontend}
}

# ----------------------------------------------------------------------------
# Kit and partition views
# ----------------------------------------------------------------------------
# The top is placed against each partition's abstract, written from its
# placement, and timed from its clock tree on against the views of the
# routed partition, whose clock latency the tree must balance.
set partition_views   views
if {[info exists ::env(FLOW_VIEWS)]} {
  set partition_views $::env(FLOW_VIEWS)
}

proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs partition_levels root_build
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach part $partition_levels {
    read_lef $root_build/$part/abstract/$part.lef
  }
}

proc read_timing_views {corner} {
  global liberty macro_liberty partition_levels root_build platform_dir partition_views
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat $liberty($corner) $macro_liberty] {
    read_liberty $lib
  }
  foreach part $partition_levels {
    read_liberty $root_build/$part/$partition_views/${part}_$corner.lib
  }
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------
proc read_stage {odb {corner SS}} {
  global level
  read_db $odb
  read_timing_views $corner
  read_sdc constraints/$level/func.sdc
}

proc set_flow_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

# ----------------------------------------------------------------------------
# Stages after placement
# ----------------------------------------------------------------------------
# Repair and reports load several corners in one session, each with its own
# Liberty. The SRAM views are typical only and serve every corner.
proc read_corner_views {corners} {
  global liberty macro_liberty platform_dir partition_levels root_build partition_views
  source $platform_dir/liberty_suppressions.tcl

  # The fast RVT Liberty has a few arcs more than the slow one (STA-1111),
  # and the SRAM views are read once for each corner (STA-1140). Neither
  # touches the constraints, whose unmatched names stop the stage.
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $liberty($corner) $macro_liberty] {
      read_liberty -corner $corner $lib
    }
    foreach part $partition_levels {
      read_liberty -corner $corner $root_build/$part/$partition_views/${part}_$corner.lib
    }
  }
}

# Once the tree is built, the constraints propagate the clock and count the
# port budgets from the registers' mean clock arrival. The reference register
# is chosen while the constraints are read, so the parasitics come first:
# without them a late register was chosen and port hold read 60 ps too good.
proc read_routed_stage {odb corners mode parasitics} {
  global level
  read_db $odb
  read_corner_views $corners
  set_flow_rc
  if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
    estimate_parasitics -$parasitics
  } else {
    read_spef $parasitics
  }
  set ::clock_tree_built 1
  read_sdc constraints/$level/$mode.sdc
}

# A scan input's budget counts from the registers' mean clock arrival, and a
# chain's first register can be clocked well after it. In the repair
# sessions of shift mode, every scan input of a level with a margin arrives
# that much earlier at its minimum, so that hold repair leaves that much
# room; the constraints that sign-off reads stay as they are. The level's
# shift constraints name the inputs and their clock references.
proc tighten_scan_in_hold {} {
  global scan_in_hold_margin
  if {$scan_in_hold_margin <= 0} {
    return
  }
  foreach name {core_outside core_scan_in ring_outside} {
    if {![info exists ::$name]} {
      error "tighten_scan_in_hold: the shift constraints set no $name"
    }
  }
  set earliest [expr {-$scan_in_hold_margin}]
  set_input_delay {*}$::core_outside -min $earliest $::core_scan_in
  set_input_delay {*}$::ring_outside -min $earliest [get_ports {scan_in[23]}]
  puts "Scan inputs: hold repaired with $scan_in_hold_margin ps of margin"
}

# Repair and clock buffers join no group, so the legalizer would push those
# that stand in the ECO fence out of it, away from the gates they serve.
proc adopt_fence_cells {} {
  set block   [ord::get_db_block]
  set adopted 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
        }
      }
    }
  }
  puts "Fence: $adopted repair cells adopted"
}

proc clock_gate_master {name} {
  global clock_gate_cells
  foreach pattern $clock_gate_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc set_flow_rc {} {
  global rc_script clock_wire_layer
  source $rc_script
  set_wire_rc -clock -layer $clock_wire_layer
}

# Extraction reads each cut's resistance from the technology, which the
# kit's LEF leaves at zero. Sign-off extracts with the kit's via resistances
# from its RC script (kilohms there, ohms in the database), and so does the
# flow.
proc set_signoff_via_resistance {} {
  global rc_script
  set channel [open $rc_script]
  set text    [read $channel]
  close $channel
  set count 0
  foreach {line layer kilohms} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} $text] {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
      error "no layer $layer for its via resistance"
    }
    $cut setResistance [expr {$kilohms * 1000.0}]
    incr count
  }
  if {$count == 0} {
    error "no via resistance in $rc_script"
  }
}

proc report_stage_slack {label corners} {
  foreach corner $corners {
    puts [format "%-10s %-3s setup WNS %8.1f TNS %9.1f   hold WNS %8.1f TNS %9.1f (ps)" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
