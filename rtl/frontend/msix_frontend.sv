// ============================================================================
// msix_frontend.sv : event and request front end partition
// ============================================================================

module msix_frontend
  import msix_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Event links
  input  logic [15:0]  evt_valid,
  output logic [15:0]  evt_ready,
  input  logic [175:0] evt_function,
  input  logic [95:0]  evt_vector,

  // Transaction-layer requests
  input  logic         tl_req_valid,
  output logic         tl_req_ready,
  input  logic         tl_req_write,
  input  logic [1:0]   tl_req_space,
  input  logic [10:0]  tl_req_function,
  input  logic [6:0]   tl_req_offset,
  input  logic [7:0]   tl_req_be,
  input  logic [63:0]  tl_req_data,
  input  logic [7:0]   tl_req_tag,

  // Dispatch to the banks
  output logic [3:0]   disp_valid,
  output logic [2:0]   disp_op,
  output logic [9:0]   disp_entry,
  output logic [10:0]  disp_function,
  output logic         disp_enable,
  output logic         disp_fmask,
  output logic         disp_qword,
  output logic [7:0]   disp_be,
  output logic [63:0]  disp_data,
  output logic         disp_inject,

  // Credits
  input  logic [7:0]   credit_return,
  input  logic [3:0]   credit_defer,
  input  logic         credit_cpl,

  // Read descriptor
  output logic         cpl_valid,
  output logic [7:0]   cpl_tag,
  output logic [1:0]   cpl_kind,
  output logic [1:0]   cpl_bank,
  output logic [4:0]   cpl_pair_shift,
  output logic         cpl_is_pf,
  output logic         cpl_enable,
  output logic         cpl_fmask,

  // Errors
  output logic         err_evt_drop,
  output logic         err_req_unsupported,
  input  logic         err_inject_req,
  output logic         err_inject_armed
);

  // Chains are stitched by the flow
  assign scan_out = 4'd0;

  // ==========================================================================
  // Shared signals
  // ==========================================================================
  logic         init_done;
  logic [3:0]   blocked_next;

  logic [16:0]  arbiter_request;
  logic [16:0]  arbiter_grant;
  logic         grant_valid;
  logic [17:0]  grant_source;

  logic [15:0]  engine_request;
  logic [15:0]  engine_commit;
  logic [15:0]  engine_rewind;
  logic [175:0] engine_function;
  logic [95:0]  engine_vector;
  logic [15:0]  engine_is_pf;

  logic         request_open;
  logic [2:0]   request_op;
  logic         request_read;
  logic [1:0]   request_kind;
  logic         request_unsupported;
  logic         request_control_write;
  logic [10:0]  request_function;
  logic [5:0]   request_vector;
  logic         request_is_pf;
  logic         request_qword;
  logic [7:0]   request_be;
  logic [63:0]  request_data;
  logic [7:0]   request_tag;

  logic         sweep_open;
  logic         sweep_push;
  logic [10:0]  sweep_function;
  logic         replay_rewind;
  logic         replay_done;
  logic [10:0]  rewind_function;
  logic [5:0]   rewind_vector;
  logic         rewind_is_pf;
  logic [10:0]  replay_function;
  logic [5:0]   replay_vector;
  logic         replay_is_pf;
  logic         replay_last;

  logic         read_valid;
  logic [7:0]   read_tag;
  logic [1:0]   read_kind;
  logic [1:0]   read_bank;
  logic [5:0]   read_shift;
  logic         read_is_pf;
  logic         read_state_enable;
  logic         read_state_fmask;

  // ==========================================================================
  // Event buffers
  // ==========================================================================
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    msix_event_buffer u_buffer (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .init_done        (init_done),
      .evt_valid        (evt_valid[engine]),
      .evt_ready        (evt_ready[engine]),
      .evt_function     (evt_function[11*engine +: 11]),
      .evt_vector       (evt_vector[6*engine +: 6]),
      .blocked_next     (blocked_next),
      .request          (engine_request[engine]),
      .grant            (arbiter_grant[engine]),
      .commit           (engine_commit[engine]),
      .rewind           (engine_rewind[engine]),
      .granted_function (engine_function[11*engine +: 11]),
      .granted_vector   (engine_vector[6*engine +: 6]),
      .granted_is_pf    (engine_is_pf[engine])
    );
  end

  // ==========================================================================
  // Transaction-layer requests
  // ==========================================================================
  msix_request u_request (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .tl_req_valid       (tl_req_valid),
    .tl_req_ready       (tl_req_ready),
    .tl_req_write       (tl_req_write),
    .tl_req_space       (tl_req_space),
    .tl_req_function    (tl_req_function),
    .tl_req_offset      (tl_req_offset),
    .tl_req_be          (tl_req_be),
    .tl_req_data        (tl_req_data),
    .tl_req_tag         (tl_req_tag),
    .credit_cpl         (credit_cpl),
    .blocked_next       (blocked_next),
    .request            (request_open),
    .grant              (arbiter_grant[16] & request_open),
    .held_op            (request_op),
    .held_read          (request_read),
    .held_kind          (request_kind),
    .held_unsupported   (request_unsupported),
    .held_control_write (request_control_write),
    .held_function      (request_function),
    .held_vector        (request_vector),
    .held_is_pf         (request_is_pf),
    .held_qword         (request_qword),
    .held_be            (request_be),
    .held_data          (request_data),
    .held_tag           (request_tag)
  );

  // ==========================================================================
  // Replay sweep
  // ==========================================================================
  msix_sweep u_sweep (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (sweep_push),
    .push_function    (sweep_function),
    .credit_defer     (credit_defer),
    .blocked_next     (blocked_next),
    .request          (sweep_open),
    .grant            (arbiter_grant[16] & ~request_open),
    .rewind           (replay_rewind),
    .rewind_function  (rewind_function),
    .rewind_vector    (rewind_vector),
    .rewind_is_pf     (rewind_is_pf),
    .done             (replay_done),
    .granted_function (replay_function),
    .granted_vector   (replay_vector),
    .granted_is_pf    (replay_is_pf),
    .granted_last     (replay_last)
  );

  // ==========================================================================
  // Arbiter (E1)
  // ==========================================================================
  // Slot 16 is shared: the request path first, replays when it has nothing
  assign arbiter_request = {request_open | sweep_open, engine_request};

  msix_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (arbiter_request),
    .shared_select (request_open),
    .grant         (arbiter_grant),
    .grant_valid   (grant_valid),
    .grant_source  (grant_source)
  );

  // ==========================================================================
  // Dispatch (E2, E3)
  // ==========================================================================
  msix_dispatch u_dispatch (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .grant_valid           (grant_valid),
    .grant_source          (grant_source),
    .engine_function       (engine_function),
    .engine_vector         (engine_vector),
    .engine_is_pf          (engine_is_pf),
    .request_op            (request_op),
    .request_read          (request_read),
    .request_kind          (request_kind),
    .request_unsupported   (request_unsupported),
    .request_control_write (request_control_write),
    .request_function      (request_function),
    .request_vector        (request_vector),
    .request_is_pf         (request_is_pf),
    .request_qword         (request_qword),
    .request_be            (request_be),
    .request_data          (request_data),
    .request_tag           (request_tag),
    .replay_function       (replay_function),
    .replay_vector         (replay_vector),
    .replay_is_pf          (replay_is_pf),
    .replay_last           (replay_last),
    .init_done             (init_done),
    .blocked_next          (blocked_next),
    .engine_commit         (engine_commit),
    .engine_rewind         (engine_rewind),
    .replay_rewind         (replay_rewind),
    .replay_done           (replay_done),
    .rewind_function       (rewind_function),
    .rewind_vector         (rewind_vector),
    .rewind_is_pf          (rewind_is_pf),
    .sweep_push            (sweep_push),
    .sweep_function        (sweep_function),
    .credit_return         (credit_return),
    .disp_valid            (disp_valid),
    .disp_op               (disp_op),
    .disp_entry            (disp_entry),
    .disp_function         (disp_function),
    .disp_enable           (disp_enable),
    .disp_fmask            (disp_fmask),
    .disp_qword            (disp_qword),
    .disp_be               (disp_be),
    .disp_data             (disp_data),
    .disp_inject           (disp_inject),
    .read_valid            (read_valid),
    .read_tag              (read_tag),
    .read_kind             (read_kind),
    .read_bank             (read_bank),
    .read_shift            (read_shift),
    .read_is_pf            (read_is_pf),
    .read_state_enable     (read_state_enable),
    .read_state_fmask      (read_state_fmask),
    .err_evt_drop          (err_evt_drop),
    .err_req_unsupported   (err_req_unsupported),
    .err_inject_req        (err_inject_req),
    .err_inject_armed      (err_inject_armed)
  );

  // ==========================================================================
  // Read descriptors (E3 to E7)
  // ==========================================================================
  // A PBA read's base index is 0 for the PF and even for every VF, so its
  // bit 0 is not carried and the top shifts by whole pairs.
  msix_completion_delay u_completion (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (read_valid),
    .in_tag         (read_tag),
    .in_kind        (read_kind),
    .in_bank        (read_bank),
    .in_pair_shift  (read_shift[5:1]),
    .in_is_pf       (read_is_pf),
    .in_enable      (read_state_enable),
    .in_fmask       (read_state_fmask),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag),
    .cpl_kind       (cpl_kind),
    .cpl_bank       (cpl_bank),
    .cpl_pair_shift (cpl_pair_shift),
    .cpl_is_pf      (cpl_is_pf),
    .cpl_enable     (cpl_enable),
    .cpl_fmask      (cpl_fmask)
  );

endmodule
