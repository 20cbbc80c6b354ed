# ============================================================================
# func.sdc : msix_top functional mode
# ============================================================================

set clk_period 1111
set scan_mode  0
source [file join [file dirname [file normalize [info script]]] common.sdc]
