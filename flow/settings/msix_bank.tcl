# ============================================================================
# msix_bank.tcl : bank partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_width        72.0
set core_height       176.0
set utilization_max   0.54
set max_layer         M5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Pair q (entry[9:8]) sits in row q, counted from the south edge.
set address_master    fakeram_256x64
set data_master       fakeram7_256x34
set pair_pattern      {g_pair\[(\d)\]}
set pair_count        4
set macro_row_gap     0.96
set macro_halo        3.0
set macro_facing      {fakeram_256x64 east fakeram7_256x34 west}

# ----------------------------------------------------------------------------
# ECO room
# ----------------------------------------------------------------------------
# The decide unit is fenced at low density, so that the next stepping's
# forwarding change fits beside it without moving other cells.
set eco_prefix        u_decide
set eco_utilization   0.40
set eco_aspect        1.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# edge  layers  span along the edge (fraction)  ports in order
set pin_groups {
  {north M5 {0.27 0.50} {disp_valid disp_op* disp_entry* disp_function* disp_enable disp_fmask disp_qword disp_be* disp_data* disp_inject}}
  {north M5 {0.50 0.56} {clk rst_n scan_en scan_in* scan_out* msg_ready credit_*}}
  {north M5 {0.56 0.84} {msg_valid msg_push msg_addr* msg_data* msg_function* cpl_* err_*}}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# layer  width  spacing  pitch  offset; the M5 straps are the supply pins
set straps {
  {M5 0.120 0.072 5.400 1.500}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The cells fill about 30% of the free rows; the margin keeps them between
# the SRAM pins of the upper pairs rather than spread down the columns.
set place_density_margin 0.33

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_domains      {{clk {0 1 2 3}}}

# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------
# The ECO of revision B, when it routes the whole block again, runs on a
# fixed count of twelve threads.
set eco_route_thread_count 12
