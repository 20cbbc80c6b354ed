# ============================================================================
# shift.sdc : msix_top scan shift mode
# ============================================================================

set clk_period 10000
set scan_mode  1
source [file join [file dirname [file normalize [info script]]] common.sdc]
