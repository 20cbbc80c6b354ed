# ============================================================================
# msix_top.tcl : top-level settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die follows the partitions: the bank row along the south edge, the
# strip of top logic on its north edges, and the front end in the west arm.
# The replay-buffer block owns the northeast corner, hence the notch.
set banks             {u_bank0 u_bank1 u_bank2 u_bank3}
set frontend          u_frontend
set edge_margin       1.0
set bank_channel      5.0
set ring_column       10.0
set ring_column_after u_bank1
# The strip carries every bank's message, completion and dispatch bus to and
# from the west end. At 10 um, global routing overflowed by 21,646 along it
# (M2, M4 and M6 over the banks' pin edges) and did not converge in 50
# rounds. At 20 um it holds about 1,000 horizontal tracks.
set strip_height      20.0
# The event and request ports face the front end's west and east sides. A
# column of rows on each side holds their port buffers, and is wide enough
# to keep its rows and taps.
set arm_column        4.5
set utilization_max   0.54
set max_layer         M7
# The rows stop 0.216 um short of each partition, outside the 0.1 um wire
# keepout ring around it (see the floorplan step): rows up to the edge put
# their rails and end caps under the ring, and the grid could not reach them
# (PSM-0069, run R5).
set row_halo_x        0.216

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Edges: west, south, notch_west (the notch's vertical edge) and notch_south
# (its horizontal edge). A span is a fraction of the edge, the gap between
# two instances, or 'align INSTANCE' to face the pin that the port's net
# reaches on that instance.
set pin_groups {
  {west        {M4 M6} {align u_frontend}          {evt_*}}
  {notch_west  {M4 M6} {align u_frontend}          {tl_req_*}}
  {notch_south M5      {0.01 0.45}                 {tl_msg_* tl_cpl_*}}
  {south       M5      {between u_bank0 u_bank1}   {scan_in[0:7] scan_out[0:7]}}
  {south       M5      {between u_bank1 u_bank2}   {clk rst_n scan_en scan_in[16:23] scan_out[16:23] ring_*}}
  {south       M5      {between u_bank2 u_bank3}   {scan_in[8:15] scan_out[8:15]}}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# layer  width  spacing  pitch  offset
# M5 serves the top's own rows; M6 crosses every partition and lands on its
# M5 pins; M7 carries the supply pins.
set straps {
  {M5 0.120 0.072  5.400 1.500}
  {M6 0.288 0.096 10.800 2.000}
  {M7 0.544 0.160 21.600 4.000}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The top's own cells fill little of the strip and the ring column; the
# margin holds the merge at the notch and the ring client at the south end.
set place_density_margin 0.40

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The top's long nets between partitions read up to 1.8 times the slew after
# extraction that global route estimated: in run R5, ten pins missed the
# 320 ps limit after detailed routing (worst 582 ps, a repeater's input on a
# net across the strip), which only a post-route repair, and so a second
# whole route, could mend. Design repair at global route keeps half the limit
# in hand.
set route_slew_margin 50

# Every scan input's first register stands after the mean clock arrival,
# and scan_in[22]'s met hold by 11.9 ps at global route and missed it by
# 16.6 ps at SS after routing (run R5). Shift repair gives the scan inputs
# 40 ps more, and its design repair keeps the same slew margin, since
# scan_in[17]'s net across the strip read 330 ps against 320 (run R5).
set scan_in_hold_margin 40

# Hold repair at the clock tree and at global route keeps 14 ps in hand, not
# the common 8. In run R6 the worst hold at FF was +7.5 ps after repair at
# global route and -1.1 ps at sign-off after routing (a shift hop from
# u_error_counters into u_completion), and flat timing read the top's reset
# path into u_bank1 4.1 ps worse than the top's own run did.
set hold_margin       14

# The partitions' inputs lose more hold between global route and
# extraction than that margin covers: the top's registers, which the input
# budgets count from, come out about 10 ps earlier after routing than
# estimated. The front end's event inputs lost 12 to 20 ps, missed by up
# to 5.7 ps at FF after routing in run T1 and passed by 1.6 ps in run T2,
# where flat timing read them 3.3 ps worse still. Repair at global route
# gives those inputs 30 ps (652 buffers on run T2's routed level, setup
# unchanged).
set partition_input_hold_margin 30

# Scan hops from u_error_counters into u_completion's gated entries lost 8.6
# ps (run R6) and 14.5 ps (run R8) of hold between global route and
# sign-off, and missed by 1.1 and 0.45 ps. Shift repair gives the scan
# inputs 30 ps of their own (1,145 hold buffers in run R9).
set scan_hop_hold_margin 30

# Repair at the tree and at global route keeps 24 ps of setup in hand, not
# the common 10: the flat path from evt_function[101] into the front end
# missed by 2.0 ps at SS in run R8, and passed by 3.9 ps with this margin
# and the scan-input margin above (run R9).
set setup_margin      24

# The post-route repair runs only on a true miss and routes only the nets
# that it changes, so the level keeps the common hold margin. A whole second
# route of the top moved its worst hold by 3.8 ps in a trial (run R5).
set eco_hold_margin   4
set eco_repair        1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The partitions' chains pass through their own scan ports.
set scan_domains      {{clk {20 21 22}} {ring_clk {23}}}
set scan_partitions   {u_bank0 0 u_bank1 4 u_bank2 8 u_bank3 12 u_frontend 16}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The partitions' clock pins are off the net while the tree is built, so the
# builder balances only the top's own registers and clock gates; with
# -no_insertion_delay it skipped that balance, and the registers behind gates
# came out up to 100 ps after the free ones (run R4). The leaf balance then
# brings every leaf to within half a step of the latest, and the partitions
# and the top's registers are balanced over the slow and fast corners
# together. In a trial against the proxy views (run R5), the leaves came
# within 18 ps at SS and 17 ps at FF, and the repair after the tree put in
# 1,136 hold buffers where run R4's had put in 2,840.
set clock_tree_args    {}
set clock_leaf_balance 1
# The ring column's registers came out on one leaf 130 um tall (122 ps of
# clock slew at TT in run R5); long clock wires are repeated at 50 um.
set clock_max_wire_um  50
# A leaf driver goes to the middle of its registers, and a leaf wider than
# 24 um is cut in two (completion unit, 90 ps of clock slew at TT in run R5).
set clock_leaf_span_um 24

# ----------------------------------------------------------------------------
# Run length
# ----------------------------------------------------------------------------
# Detailed routing took 100 minutes at four threads (run R6) and runs at
# twelve, a fixed count, so that runs repeat.
set route_thread_count 12
