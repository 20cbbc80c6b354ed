# ============================================================================
# pdn.tcl : power grid and its check
# ============================================================================

source flow/scripts/load.tcl

read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layers} {
  global straps
  foreach strap $straps {
    lassign $strap layer width spacing pitch offset
    if {[lsearch $layers $layer] >= 0} {
      add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
    }
  }
}

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
# M1 and M2 follow the rows; M5 straps cross the SRAMs' M4 supply pins and are
# the partition's supply pins, onto which the top's M6 straps land.
if {$level ne "msix_top"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_straps core M5
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  set sram_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_masters [[$inst getMaster] getName]
    }
  }
  define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
    -halo {0 0 0 0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# The top's own rows get M1 and M2 rails and M5 straps. M6 straps cross the
# whole die and land on every partition's M5 pins; M7 straps are the top's
# supply pins. Vias between M6 and M7 are spaced out to meet the V6 rule.
if {$level eq "msix_top"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_straps core {M5 M6 M7}
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

  define_pdn_grid -name partitions -macro -cells {msix_bank msix_frontend} -voltage_domains CORE \
    -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M5 M6}
}

pdngen

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
