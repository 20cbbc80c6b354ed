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
# Early leaves are raised to the registers' mean clock arrival, not to the
# latest leaf. In run R5 every leaf was brought to the latest (446 delay
# buffers), and in run R6 that left the registers that launch clock-gate
# enables about 110 ps after the gates' own clock pins: setup missed by
# 5.0 ps at func SS from g_engine[10].u_buffer.grant_pointer[1], behind a
# leaf delay buffer, into u_dispatch.u_state.u_bypass_gate.u_icg/ENA. With no
# balance (a trial from the tree to global route), capture flops 55 ps before
# the mean, from which the input ports' budgets count, held setup to +5.3 ps
# after repair at global route (evt_function[101] into g_engine[9]).
set clock_leaf_balance mean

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
# Setup repair keeps 20 ps in hand, not the common 10: in run R6 the worst
# setup slack at func SS was +6.7 ps after repair at global route and
# -5.0 ps at sign-off after routing.
set setup_margin      20
# Design repair at global route keeps a fifth of the slew limit in hand: in
# run R7 nine pins read up to 346 ps against 320 after routing, behind
# gates of one drive step (INVx1, NAND2x1, OAI21x1).
set route_slew_margin 20
# A register or clock gate that misses setup after global route, with room
# on its outputs and its input's hold, takes a delay buffer on its clock pin
# (a useful skew). It came in for the reset port's paths of run R5; in run R6
# it delayed 102 clock pins, clock gates among them, whose enables come from
# registers clocked after them.
set late_register_delay 1

# ----------------------------------------------------------------------------
# Run length
# ----------------------------------------------------------------------------
# The front end routes at eight threads (a fixed count, so that runs repeat),
# and detailed routing stops after 30 rounds: in run R4 one violation stayed
# from the ninth round on, with rounds of up to an hour. A violation left at
# the end is reported by the sign-off's routing check.
set thread_count      8
# Detailed routing took 100 minutes at eight threads (run R6) and runs at
# twelve, also a fixed count.
set route_thread_count 12
set route_rounds      30
