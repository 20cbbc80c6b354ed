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
proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs partition_levels root_build
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach part $partition_levels {
    read_lef $root_build/$part/views/$part.lef
  }
}

proc read_timing_views {corner} {
  global liberty macro_liberty partition_levels root_build platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat $liberty($corner) $macro_liberty] {
    read_liberty $lib
  }
  foreach part $partition_levels {
    read_liberty $root_build/$part/views/${part}_$corner.lib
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
