# ============================================================================
# msix_frontend.tcl : front-end partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_width        68.0
set core_height       68.0
set utilization_max   0.54
set max_layer         M5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The control word file is read at E2 from the grant register and feeds the
# dispatch register, so it stands at the north edge with its pins facing the
# logic in the middle of the block.
set control_master    fakeregfile_64x64
set control_anchor    {north 0.55}
set control_orient    R0
set macro_halo        3.0
set macro_facing      {fakeregfile_64x64 west}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# edge  layers  span along the edge (fraction)  ports in order
set pin_groups {
  {west  M4 {0.02 0.98} {evt_valid* evt_ready* evt_function* evt_vector*}}
  {east  M4 {0.10 0.70} {tl_req_*}}
  {east  M4 {0.70 0.80} {err_inject_req err_inject_armed}}
  {south M5 {0.05 0.45} {disp_*}}
  {south M5 {0.45 0.60} {clk rst_n scan_en scan_in* scan_out* credit_* err_evt_drop err_req_unsupported}}
  {south M5 {0.60 0.95} {cpl_*}}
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
# The target density stays close to the cells' share of the free rows. With a
# margin of 0.15 (run R4) the placer packed the cells to 0.65 west and south of
# the control word file and left the north-east quarter nearly empty; detailed
# routing then began with 7,638 violations and had not converged after four
# hours.
set place_density_margin 0.05

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_domains      {{clk {0 1 2 3}}}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder left the flops' leaves 40 ps apart at SS, and run R5's
# routed front end missed setup by 20.3 ps from the reset port into event
# flops whose clock came 42 ps before the mean that the port budget counts
# from. The leaf balance brings every leaf to the latest.
set clock_leaf_balance 1

# ----------------------------------------------------------------------------
# Post-route repair
# ----------------------------------------------------------------------------
# The repair routes only the nets that it changes, and runs only on a true
# miss.
set eco_repair        1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Gate cloning copied the reset's port buffer after the tree of run R5 and
# stopped the stage (ODB-0373), because the clone's input would join the
# port's net, which is dont_touch; the front end's setup repair runs without
# it.
set setup_repair_args {-skip_gate_cloning}
# The reset port's paths into the event-ready flops missed setup by up to
# 23 ps after global route in run R5, beyond what repair could mend, while
# the flops' outputs had room: they take a useful skew instead.
set late_register_delay 1

# ----------------------------------------------------------------------------
# Run length
# ----------------------------------------------------------------------------
# The front end routes at eight threads (a fixed count, so that runs repeat),
# and detailed routing stops after 30 rounds: in run R4 one violation stayed
# from the ninth round on, with rounds of up to an hour. A violation left at
# the end is reported by the sign-off's routing check.
set thread_count      8
set route_rounds      30
