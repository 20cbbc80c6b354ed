# ============================================================================
# common.sdc : msix_top clocks, ports and derates for both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000       [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Setup margin at the partitions
# ----------------------------------------------------------------------------
# The top times each partition by its timing view, and a path that ends in a
# partition by the view's setup at the partition's pin. Linked flat with the
# partitions' netlists and extractions, the same path reads up to 54.7 ps
# worse at SS on the crossings from the top's event ports into the front
# end (run R11, 405 front-end inputs compared, median 49.6 ps): the port
# budgets count from the mean clock arrival of every register of the flat
# design, 31.6 ps later than the top's own registers' mean, and the front
# end's registers take their clock about 20 ps earlier than its view tells.
# The top's hold repair had spent the difference on hold buffers for the
# front end's input hold, and flat timing then missed setup. Every setup
# check at a partition's clock pin keeps this margin on top of the clock's
# uncertainty, so that the top's repair, reports and sign-off keep that much
# in hand on every crossing into a partition. The margin only tightens: it
# is set on the partitions' clock pins, which the flat design does not time
# as register clock pins, and the hold uncertainty there stays the clock's.
set partition_setup_margin 60
set partition_clock_pins [get_pins {u_frontend/clk u_bank*/clk}]
if {[llength $partition_clock_pins] != 5} {
    error "common.sdc: [llength $partition_clock_pins] of 5 partition clock pins found"
}
set_clock_uncertainty -setup [expr {33 + $partition_setup_margin}] $partition_clock_pins
set_clock_uncertainty -hold  8 $partition_clock_pins

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The hand-off timing views are written with no drivers, because
# write_timing_model counts the clock port's driver into every arc.
if {![info exists ::writing_timing_views] || !$::writing_timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [get_ports evt_ready*]
set_load 4  [get_ports {tl_req_ready tl_cpl_valid tl_cpl_data* tl_cpl_tag* tl_cpl_status}]
set_load 4  [get_ports {tl_msg_valid tl_msg_addr* tl_msg_data* tl_msg_function*}]
set_load 10 [get_ports {ring_out_valid ring_out_data*}]
set_load 4  [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# The SRAMs sit inside the partitions, whose views carry their derate.
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Event sources
set event_inputs [get_ports {evt_valid* evt_function* evt_vector*}]
set_input_delay  {*}$core_outside -max 600 $event_inputs
set_input_delay  {*}$core_outside -min 0   $event_inputs
set_output_delay {*}$core_outside -max 600 [get_ports evt_ready*]
set_output_delay {*}$core_outside -min 0   [get_ports evt_ready*]

# Transaction-layer requests
set request_inputs [get_ports {tl_req_valid tl_req_write tl_req_space* tl_req_function* tl_req_offset* tl_req_be* tl_req_data* tl_req_tag*}]
set_input_delay  {*}$core_outside -max 450 $request_inputs
set_input_delay  {*}$core_outside -min 0   $request_inputs
set_output_delay {*}$core_outside -max 450 [get_ports tl_req_ready]
set_output_delay {*}$core_outside -min 0   [get_ports tl_req_ready]

# Completions
set completion_outputs [get_ports {tl_cpl_valid tl_cpl_data* tl_cpl_tag* tl_cpl_status}]
set_output_delay {*}$core_outside -max 450 $completion_outputs
set_output_delay {*}$core_outside -min 0   $completion_outputs
set_input_delay  {*}$core_outside -max 450 [get_ports tl_cpl_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports tl_cpl_ready]

# Posted writes
set message_outputs [get_ports {tl_msg_valid tl_msg_addr* tl_msg_data* tl_msg_function*}]
set_output_delay {*}$core_outside -max 450 $message_outputs
set_output_delay {*}$core_outside -min 0   $message_outputs
set_input_delay  {*}$core_outside -max 450 [get_ports tl_msg_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports tl_msg_ready]

# Register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 22 shift on clk and chain 23 on ring_clk. The chain ports take
# 70% of the shift period outside the die.
set scan_budget   7000
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0            $core_scan_out
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[23]}]
set_output_delay {*}$ring_outside -min 0            [get_ports {scan_out[23]}]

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

if {$scan_mode} {
    set_input_delay  {*}$core_outside -max $scan_budget $core_scan_in
    set_input_delay  {*}$core_outside -min 0            $core_scan_in
    set_input_delay  {*}$ring_outside -max $scan_budget [get_ports {scan_in[23]}]
    set_input_delay  {*}$ring_outside -min 0            [get_ports {scan_in[23]}]
} else {
    # No chain shifts in functional mode, so scan_in is held at 0.
    set_case_analysis 0 [get_ports scan_in*]

    # scan_out repeats the last register of its chain, which no receiver
    # samples while scan_en is low.
    set_false_path -to [get_ports scan_out*]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# One core period bounds every asynchronous path. It is the shorter period of
# the two clocks, and no crossing is sampled earlier than one full
# destination period after its synchronizer's first stage.
set crossing_bound 1111

# rst_n and ring_rst_n reach only the first stage of their sync_2ff, so their
# assertion and release are bounded in delay and carry no hold check. The
# zero input delay on the synchronizer's clock only marks them as inputs.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold                                 -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Requests, acknowledges and the core reset copy
# cross through sync_2ff, and the held request and response words are
# sampled only after the handshake has passed a synchronizer, at least two
# destination edges after they settle. Each crossing is bounded in delay and
# carries no hold check.
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold                                 -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold                                 -from [get_clocks ring_clk] -to [get_clocks clk]
