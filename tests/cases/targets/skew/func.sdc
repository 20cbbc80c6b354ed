# ============================================================================
# func.sdc : functional mode with u_bank2 clocked 60 ps late
# ============================================================================

source constraints/msix_top/func.sdc

# Ideal latency on every register clock pin of one bank. It holds only while
# clocks are ideal, so this case is timed on the placed design.
set_clock_latency 60 [get_pins {u_bank2/*/CLK u_bank2/*/clk}]
