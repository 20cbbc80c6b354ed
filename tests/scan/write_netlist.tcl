# ============================================================================
# write_netlist.tcl : functional netlist of one placed level
# ============================================================================

set database $::env(SCAN_DATABASE)
set netlist  $::env(SCAN_NETLIST)

read_db $database

# ----------------------------------------------------------------------------
# Cells without a function
# ----------------------------------------------------------------------------
# Taps, fill and decap have only supply pins, so they are found by their
# pins rather than by a list of names.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "Removed from the netlist: [lsort $physical]"

write_verilog -remove_cells $physical $netlist
