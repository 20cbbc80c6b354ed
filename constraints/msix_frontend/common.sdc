# ============================================================================
# common.sdc : msix_frontend clocks, ports and derates for both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The block's timing views are written with no drivers, because
# write_timing_model counts the clock port's driver into every arc.
if {![info exists ::writing_timing_views] || !$::writing_timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Every output is taken to drive one top-level repeater and about 10 um of
# wire (4 fF), because the top buffers partition pins at the boundary.
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The register file has a typical view only, so it carries twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every partition port takes 70% of the period outside the partition. Every
# input is driven through a buffer of the top, so it arrives at least 22 ps
# (2% of the functional period) after the mean clock, in both modes: the
# buffer and its wire do not follow the shift clock's period. That moves the
# hold delay of the late gated event-buffer flops out of the crowded event
# port rows and into the top's port columns, where the top's hold repair
# sees it through the view.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {round(0.7 * $clk_period)}]
set earliest 22

# Reset, already synchronous to clk. The top drives each partition's reset
# from a register of its own, whose path reached the partitions' first cells
# 174 to 251 ps after their registers' mean clock at SS (run R5), so the
# reset takes 40% of the period outside and its tree inside gets the rest. At 70% the reset reached
# the front end's 3,720 flops through seven buffer stages and missed setup
# by 10.6 ps (run R5).
set reset_budget [expr {round(0.4 * $clk_period)}]
set_input_delay  {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay  {*}$outside -min $earliest [get_ports rst_n]

# Event sources
set event_inputs [get_ports {evt_valid* evt_function* evt_vector*}]
set_input_delay  {*}$outside -max $budget $event_inputs
set_input_delay  {*}$outside -min $earliest $event_inputs
set_output_delay {*}$outside -max $budget [get_ports evt_ready*]
set_output_delay {*}$outside -min 0       [get_ports evt_ready*]

# Transaction-layer requests
set request_inputs [get_ports {tl_req_valid tl_req_write tl_req_space* tl_req_function* tl_req_offset* tl_req_be* tl_req_data* tl_req_tag*}]
set_input_delay  {*}$outside -max $budget $request_inputs
set_input_delay  {*}$outside -min $earliest $request_inputs
set_output_delay {*}$outside -max $budget [get_ports tl_req_ready]
set_output_delay {*}$outside -min 0       [get_ports tl_req_ready]

# Dispatch
set_output_delay {*}$outside -max $budget [get_ports disp_*]
set_output_delay {*}$outside -min 0       [get_ports disp_*]

# Credits
set_input_delay  {*}$outside -max $budget [get_ports credit_*]
set_input_delay  {*}$outside -min $earliest [get_ports credit_*]

# Completions
set_output_delay {*}$outside -max $budget [get_ports cpl_*]
set_output_delay {*}$outside -min 0       [get_ports cpl_*]

# Errors
set error_outputs [get_ports {err_evt_drop err_req_unsupported err_inject_armed}]
set_output_delay {*}$outside -max $budget $error_outputs
set_output_delay {*}$outside -min 0       $error_outputs
set_input_delay  {*}$outside -max $budget [get_ports err_inject_req]
set_input_delay  {*}$outside -min $earliest [get_ports err_inject_req]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en selects the scan input of every flop and opens every clock gate, so
# it is held at 0 in functional mode and at 1 in shift mode. It is held only
# after the port budgets have taken the registers' mean clock arrival: held
# at 1 on a clock gate's SE pin, it passes no clock edge in OpenSTA, so the
# mean of mode shift would leave out every gated register and differ from
# the mean that sign-off takes.
set_case_analysis $scan_mode [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The chain ends are timed in both modes, because in functional mode the
# last register of each chain still drives scan_out.
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0       [get_ports scan_out*]

if {$scan_mode} {
    set_input_delay  {*}$outside -max $budget [get_ports scan_in*]
    set_input_delay  {*}$outside -min $earliest [get_ports scan_in*]
} else {
    # No chain shifts in functional mode, so scan_in is held at 0.
    set_case_analysis 0 [get_ports scan_in*]
}
