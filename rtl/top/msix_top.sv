// ============================================================================
// msix_top.sv : MSI-X table and PBA top level
// ============================================================================

module msix_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  evt_valid,
  output logic [15:0]  evt_ready,
  input  logic [175:0] evt_function,
  input  logic [95:0]  evt_vector,

  input  logic         tl_req_valid,
  output logic         tl_req_ready,
  input  logic         tl_req_write,
  input  logic [1:0]   tl_req_space,
  input  logic [10:0]  tl_req_function,
  input  logic [6:0]   tl_req_offset,
  input  logic [7:0]   tl_req_be,
  input  logic [63:0]  tl_req_data,
  input  logic [7:0]   tl_req_tag,

  output logic         tl_cpl_valid,
  input  logic         tl_cpl_ready,
  output logic [63:0]  tl_cpl_data,
  output logic [7:0]   tl_cpl_tag,
  output logic         tl_cpl_status,

  output logic         tl_msg_valid,
  input  logic         tl_msg_ready,
  output logic [63:0]  tl_msg_addr,
  output logic [31:0]  tl_msg_data,
  output logic [10:0]  tl_msg_function,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic       frontend_rst_n;
  logic [3:0] bank_rst_n;
  logic       top_rst_n;
  logic       ring_copy_rst_n;
  logic       ring_logic_rst_n;
  logic       ring_core_rst_n;

  msix_core_reset u_core_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .frontend_rst_n  (frontend_rst_n),
    .bank_rst_n      (bank_rst_n),
    .top_rst_n       (top_rst_n),
    .ring_copy_rst_n (ring_copy_rst_n)
  );

  msix_ring_reset u_ring_reset (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .core_rst_n       (ring_copy_rst_n),
    .ring_logic_rst_n (ring_logic_rst_n),
    .ring_core_rst_n  (ring_core_rst_n)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================
  logic [3:0]  disp_valid;
  logic [2:0]  disp_op;
  logic [9:0]  disp_entry;
  logic [10:0] disp_function;
  logic        disp_enable;
  logic        disp_fmask;
  logic        disp_qword;
  logic [7:0]  disp_be;
  logic [63:0] disp_data;
  logic        disp_inject;

  logic [7:0]  credit_return;
  logic [3:0]  credit_defer;
  logic        credit_cpl;

  logic        cpl_valid;
  logic [7:0]  cpl_tag;
  logic [1:0]  cpl_kind;
  logic [1:0]  cpl_bank;
  logic [4:0]  cpl_pair_shift;
  logic        cpl_is_pf;
  logic        cpl_enable;
  logic        cpl_fmask;

  logic        err_evt_drop;
  logic        err_req_unsupported;
  logic        err_inject_req;
  logic        err_inject_armed;

  msix_frontend u_frontend (
    .clk                 (clk),
    .rst_n               (frontend_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16]),
    .evt_valid           (evt_valid),
    .evt_ready           (evt_ready),
    .evt_function        (evt_function),
    .evt_vector          (evt_vector),
    .tl_req_valid        (tl_req_valid),
    .tl_req_ready        (tl_req_ready),
    .tl_req_write        (tl_req_write),
    .tl_req_space        (tl_req_space),
    .tl_req_function     (tl_req_function),
    .tl_req_offset       (tl_req_offset),
    .tl_req_be           (tl_req_be),
    .tl_req_data         (tl_req_data),
    .tl_req_tag          (tl_req_tag),
    .disp_valid          (disp_valid),
    .disp_op             (disp_op),
    .disp_entry          (disp_entry),
    .disp_function       (disp_function),
    .disp_enable         (disp_enable),
    .disp_fmask          (disp_fmask),
    .disp_qword          (disp_qword),
    .disp_be             (disp_be),
    .disp_data           (disp_data),
    .disp_inject         (disp_inject),
    .credit_return       (credit_return),
    .credit_defer        (credit_defer),
    .credit_cpl          (credit_cpl),
    .cpl_valid           (cpl_valid),
    .cpl_tag             (cpl_tag),
    .cpl_kind            (cpl_kind),
    .cpl_bank            (cpl_bank),
    .cpl_pair_shift      (cpl_pair_shift),
    .cpl_is_pf           (cpl_is_pf),
    .cpl_enable          (cpl_enable),
    .cpl_fmask           (cpl_fmask),
    .err_evt_drop        (err_evt_drop),
    .err_req_unsupported (err_req_unsupported),
    .err_inject_req      (err_inject_req),
    .err_inject_armed    (err_inject_armed)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================
  // Bank b drives slice b of each bus below. The banks' completion data carry
  // no valid, because the front end's descriptor arrives at the same edge and
  // names the bank of a table read.
  logic [3:0]   bank_msg_valid;
  logic [3:0]   bank_msg_ready;
  logic [247:0] bank_msg_addr;
  logic [127:0] bank_msg_data;
  logic [43:0]  bank_msg_function;
  logic [3:0]   bank_msg_push;
  logic [255:0] bank_cpl_data;
  logic [3:0]   bank_cpl_error;
  logic [3:0]   bank_err_parity;
  logic [39:0]  bank_err_parity_entry;

  msix_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .disp_valid       (disp_valid[0]),
    .disp_op          (disp_op),
    .disp_entry       (disp_entry),
    .disp_function    (disp_function),
    .disp_enable      (disp_enable),
    .disp_fmask       (disp_fmask),
    .disp_qword       (disp_qword),
    .disp_be          (disp_be),
    .disp_data        (disp_data),
    .disp_inject      (disp_inject),
    .credit_return    (credit_return[1:0]),
    .credit_defer     (credit_defer[0]),
    .msg_valid        (bank_msg_valid[0]),
    .msg_ready        (bank_msg_ready[0]),
    .msg_addr         (bank_msg_addr[61:0]),
    .msg_data         (bank_msg_data[31:0]),
    .msg_function     (bank_msg_function[10:0]),
    .msg_push         (bank_msg_push[0]),
    .cpl_data         (bank_cpl_data[63:0]),
    .cpl_error        (bank_cpl_error[0]),
    .err_parity       (bank_err_parity[0]),
    .err_parity_entry (bank_err_parity_entry[9:0])
  );

  msix_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .disp_valid       (disp_valid[1]),
    .disp_op          (disp_op),
    .disp_entry       (disp_entry),
    .disp_function    (disp_function),
    .disp_enable      (disp_enable),
    .disp_fmask       (disp_fmask),
    .disp_qword       (disp_qword),
    .disp_be          (disp_be),
    .disp_data        (disp_data),
    .disp_inject      (disp_inject),
    .credit_return    (credit_return[3:2]),
    .credit_defer     (credit_defer[1]),
    .msg_valid        (bank_msg_valid[1]),
    .msg_ready        (bank_msg_ready[1]),
    .msg_addr         (bank_msg_addr[123:62]),
    .msg_data         (bank_msg_data[63:32]),
    .msg_function     (bank_msg_function[21:11]),
    .msg_push         (bank_msg_push[1]),
    .cpl_data         (bank_cpl_data[127:64]),
    .cpl_error        (bank_cpl_error[1]),
    .err_parity       (bank_err_parity[1]),
    .err_parity_entry (bank_err_parity_entry[19:10])
  );

  msix_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .disp_valid       (disp_valid[2]),
    .disp_op          (disp_op),
    .disp_entry       (disp_entry),
    .disp_function    (disp_function),
    .disp_enable      (disp_enable),
    .disp_fmask       (disp_fmask),
    .disp_qword       (disp_qword),
    .disp_be          (disp_be),
    .disp_data        (disp_data),
    .disp_inject      (disp_inject),
    .credit_return    (credit_return[5:4]),
    .credit_defer     (credit_defer[2]),
    .msg_valid        (bank_msg_valid[2]),
    .msg_ready        (bank_msg_ready[2]),
    .msg_addr         (bank_msg_addr[185:124]),
    .msg_data         (bank_msg_data[95:64]),
    .msg_function     (bank_msg_function[32:22]),
    .msg_push         (bank_msg_push[2]),
    .cpl_data         (bank_cpl_data[191:128]),
    .cpl_error        (bank_cpl_error[2]),
    .err_parity       (bank_err_parity[2]),
    .err_parity_entry (bank_err_parity_entry[29:20])
  );

  msix_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .disp_valid       (disp_valid[3]),
    .disp_op          (disp_op),
    .disp_entry       (disp_entry),
    .disp_function    (disp_function),
    .disp_enable      (disp_enable),
    .disp_fmask       (disp_fmask),
    .disp_qword       (disp_qword),
    .disp_be          (disp_be),
    .disp_data        (disp_data),
    .disp_inject      (disp_inject),
    .credit_return    (credit_return[7:6]),
    .credit_defer     (credit_defer[3]),
    .msg_valid        (bank_msg_valid[3]),
    .msg_ready        (bank_msg_ready[3]),
    .msg_addr         (bank_msg_addr[247:186]),
    .msg_data         (bank_msg_data[127:96]),
    .msg_function     (bank_msg_function[43:33]),
    .msg_push         (bank_msg_push[3]),
    .cpl_data         (bank_cpl_data[255:192]),
    .cpl_error        (bank_cpl_error[3]),
    .err_parity       (bank_err_parity[3]),
    .err_parity_entry (bank_err_parity_entry[39:30])
  );

  // ==========================================================================
  // Message merge
  // ==========================================================================
  logic [3:0] msg_transfer;

  msix_merge u_merge (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .msg_valid       (bank_msg_valid),
    .msg_ready       (bank_msg_ready),
    .msg_addr        (bank_msg_addr),
    .msg_data        (bank_msg_data),
    .msg_function    (bank_msg_function),
    .tl_msg_valid    (tl_msg_valid),
    .tl_msg_ready    (tl_msg_ready),
    .tl_msg_addr     (tl_msg_addr),
    .tl_msg_data     (tl_msg_data),
    .tl_msg_function (tl_msg_function),
    .msg_transfer    (msg_transfer)
  );

  // ==========================================================================
  // Completions
  // ==========================================================================
  msix_completion u_completion (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag),
    .cpl_kind       (cpl_kind),
    .cpl_bank       (cpl_bank),
    .cpl_pair_shift (cpl_pair_shift),
    .cpl_is_pf      (cpl_is_pf),
    .cpl_enable     (cpl_enable),
    .cpl_fmask      (cpl_fmask),
    .bank_data      (bank_cpl_data),
    .bank_error     (bank_cpl_error),
    .msg_push       (bank_msg_push),
    .msg_transfer   (msg_transfer),
    .tl_cpl_valid   (tl_cpl_valid),
    .tl_cpl_ready   (tl_cpl_ready),
    .tl_cpl_data    (tl_cpl_data),
    .tl_cpl_tag     (tl_cpl_tag),
    .tl_cpl_status  (tl_cpl_status),
    .credit_cpl     (credit_cpl)
  );

  // ==========================================================================
  // Error counters
  // ==========================================================================
  logic        clear_evt_drop;
  logic        clear_req_unsupported;
  logic        clear_parity_err;
  logic        clear_parity_status;
  logic        clear_replay_defer;
  logic [15:0] evt_drop_count;
  logic [15:0] req_unsupported_count;
  logic [15:0] parity_err_count;
  logic [15:0] replay_defer_count;
  logic        parity_status_valid;
  logic [1:0]  parity_status_bank;
  logic [9:0]  parity_status_entry;

  msix_error_counters u_error_counters (
    .clk                   (clk),
    .rst_n                 (top_rst_n),
    .scan_en               (scan_en),
    .err_evt_drop          (err_evt_drop),
    .err_req_unsupported   (err_req_unsupported),
    .err_parity            (bank_err_parity),
    .err_parity_entry      (bank_err_parity_entry),
    .credit_defer          (credit_defer),
    .clear_evt_drop        (clear_evt_drop),
    .clear_req_unsupported (clear_req_unsupported),
    .clear_parity_err      (clear_parity_err),
    .clear_parity_status   (clear_parity_status),
    .clear_replay_defer    (clear_replay_defer),
    .evt_drop_count        (evt_drop_count),
    .req_unsupported_count (req_unsupported_count),
    .parity_err_count      (parity_err_count),
    .replay_defer_count    (replay_defer_count),
    .parity_status_valid   (parity_status_valid),
    .parity_status_bank    (parity_status_bank),
    .parity_status_entry   (parity_status_entry)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================
  logic        ring_request;
  logic        ring_request_write;
  logic [7:0]  ring_request_address;
  logic        ring_request_bit;
  logic        core_acknowledge;
  logic [31:0] core_response_data;
  logic        core_response_error;

  msix_ring_client u_ring_client (
    .ring_clk        (ring_clk),
    .rst_n           (ring_logic_rst_n),
    .core_rst_n      (ring_core_rst_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_bit     (ring_request_bit),
    .acknowledge     (core_acknowledge),
    .response_data   (core_response_data),
    .response_error  (core_response_error)
  );

  msix_register_target u_register_target (
    .clk                   (clk),
    .rst_n                 (top_rst_n),
    .scan_en               (scan_en),
    .request               (ring_request),
    .request_write         (ring_request_write),
    .request_address       (ring_request_address),
    .request_bit           (ring_request_bit),
    .acknowledge           (core_acknowledge),
    .response_data         (core_response_data),
    .response_error        (core_response_error),
    .evt_drop_count        (evt_drop_count),
    .req_unsupported_count (req_unsupported_count),
    .parity_err_count      (parity_err_count),
    .replay_defer_count    (replay_defer_count),
    .parity_status_valid   (parity_status_valid),
    .parity_status_bank    (parity_status_bank),
    .parity_status_entry   (parity_status_entry),
    .err_inject_armed      (err_inject_armed),
    .clear_evt_drop        (clear_evt_drop),
    .clear_req_unsupported (clear_req_unsupported),
    .clear_parity_err      (clear_parity_err),
    .clear_parity_status   (clear_parity_status),
    .clear_replay_defer    (clear_replay_defer),
    .err_inject_req        (err_inject_req)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The top's own chains are stitched by the flow
  assign scan_out[23:20] = '0;

endmodule
