// ============================================================================
// msix_bank.sv : bank partition, one quarter of the vector table
// ============================================================================

module msix_bank
  import msix_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        disp_valid,
  input  logic [2:0]  disp_op,
  input  logic [9:0]  disp_entry,
  input  logic [10:0] disp_function,
  input  logic        disp_enable,
  input  logic        disp_fmask,
  input  logic        disp_qword,
  input  logic [7:0]  disp_be,
  input  logic [63:0] disp_data,
  input  logic        disp_inject,

  output logic [1:0]  credit_return,
  output logic        credit_defer,

  output logic        msg_valid,
  input  logic        msg_ready,
  output logic [63:2] msg_addr,
  output logic [31:0] msg_data,
  output logic [10:0] msg_function,
  output logic        msg_push,

  output logic [63:0] cpl_data,
  output logic        cpl_error,

  output logic        err_parity,
  output logic [9:0]  err_parity_entry
);

  // Chains are stitched by the flow
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Operation pipeline (E4 to E6)
  // --------------------------------------------------------------------------
  logic        e4_valid;
  logic        e4_reads;
  logic [9:0]  e4_entry;
  logic        e5_valid;
  logic        e5_reads;
  logic [1:0]  e5_pair;
  logic [3:0]  e5_bit;
  logic        e6_event;
  logic        e6_replay;
  logic        e6_twrite;
  logic        e6_tread;
  logic        e6_pba;
  logic        e6_reads;
  logic        e6_replay_eligible;
  logic        e6_unmask_eligible;
  logic [9:0]  e6_entry;
  logic [10:0] e6_function;
  logic        e6_fmask;
  logic        e6_qword;
  logic [63:0] e6_write_data;
  logic [7:0]  e6_address_bytes;
  logic [3:0]  e6_data_bytes;
  logic        e6_mask_write;
  logic [2:0]  e6_keep_bad;
  logic [2:0]  e6_force_bad;
  logic        e6_use_stage1;
  logic        e6_use_stage2;
  logic        e6_use_read;
  logic        e6_group_stage1;
  logic        e6_group_stage2;

  logic        e7_valid;
  logic        e7_send;
  logic        e7_writeback;
  logic        e7_qword;
  logic        e7_credited;
  logic [9:0]  e7_entry;
  logic [63:2] e7_address;
  logic [31:0] e7_data;
  logic        e7_mask;
  logic [2:0]  e7_bad;
  logic [10:0] e7_function;

  msix_bank_pipeline u_pipeline (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .disp_valid         (disp_valid),
    .disp_op            (disp_op),
    .disp_entry         (disp_entry),
    .disp_function      (disp_function),
    .disp_enable        (disp_enable),
    .disp_fmask         (disp_fmask),
    .disp_qword         (disp_qword),
    .disp_be            (disp_be),
    .disp_data          (disp_data),
    .disp_inject        (disp_inject),
    .e7_valid           (e7_valid),
    .e7_entry           (e7_entry),
    .e4_valid           (e4_valid),
    .e4_reads           (e4_reads),
    .e4_entry           (e4_entry),
    .e5_valid           (e5_valid),
    .e5_reads           (e5_reads),
    .e5_pair            (e5_pair),
    .e5_bit             (e5_bit),
    .e6_event           (e6_event),
    .e6_replay          (e6_replay),
    .e6_twrite          (e6_twrite),
    .e6_tread           (e6_tread),
    .e6_pba             (e6_pba),
    .e6_reads           (e6_reads),
    .e6_replay_eligible (e6_replay_eligible),
    .e6_unmask_eligible (e6_unmask_eligible),
    .e6_entry           (e6_entry),
    .e6_function        (e6_function),
    .e6_fmask           (e6_fmask),
    .e6_qword           (e6_qword),
    .e6_write_data      (e6_write_data),
    .e6_address_bytes   (e6_address_bytes),
    .e6_data_bytes      (e6_data_bytes),
    .e6_mask_write      (e6_mask_write),
    .e6_keep_bad        (e6_keep_bad),
    .e6_force_bad       (e6_force_bad),
    .e6_use_stage1      (e6_use_stage1),
    .e6_use_stage2      (e6_use_stage2),
    .e6_use_read        (e6_use_read),
    .e6_group_stage1    (e6_group_stage1),
    .e6_group_stage2    (e6_group_stage2)
  );

  // --------------------------------------------------------------------------
  // Table memory (read at E5, read data at E6, write-back at E8)
  // --------------------------------------------------------------------------
  logic [63:2] stored_address;
  logic [31:0] stored_data;
  logic        stored_mask;
  logic [2:0]  stored_bad;

  msix_bank_memory u_memory (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .e4_reads          (e4_reads),
    .e4_entry          (e4_entry),
    .e5_reads          (e5_reads),
    .e5_pair           (e5_pair),
    .writeback_valid   (e7_writeback),
    .writeback_qword   (e7_qword),
    .writeback_entry   (e7_entry),
    .writeback_address (e7_address),
    .writeback_data    (e7_data),
    .writeback_mask    (e7_mask),
    .writeback_bad     (e7_bad),
    .stored_address    (stored_address),
    .stored_data       (stored_data),
    .stored_mask       (stored_mask),
    .stored_bad        (stored_bad)
  );

  // --------------------------------------------------------------------------
  // Pending-bit array
  // --------------------------------------------------------------------------
  logic        pba_write;
  logic [9:0]  pba_write_entry;
  logic        pba_write_value;
  logic        stored_pending;
  logic [15:0] stored_group;

  msix_bank_pba u_pba (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .e4_valid       (e4_valid),
    .e4_group       (e4_entry[9:4]),
    .e5_valid       (e5_valid),
    .e5_bit         (e5_bit),
    .write_enable   (pba_write),
    .write_entry    (pba_write_entry),
    .write_value    (pba_write_value),
    .stored_pending (stored_pending),
    .stored_group   (stored_group)
  );

  // --------------------------------------------------------------------------
  // Decide (E7)
  // --------------------------------------------------------------------------
  logic spare_available;
  logic unsent_credit;

  msix_bank_decide u_decide (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .e6_event           (e6_event),
    .e6_replay          (e6_replay),
    .e6_twrite          (e6_twrite),
    .e6_tread           (e6_tread),
    .e6_pba             (e6_pba),
    .e6_reads           (e6_reads),
    .e6_replay_eligible (e6_replay_eligible),
    .e6_unmask_eligible (e6_unmask_eligible),
    .e6_entry           (e6_entry),
    .e6_function        (e6_function),
    .e6_fmask           (e6_fmask),
    .e6_qword           (e6_qword),
    .e6_write_data      (e6_write_data),
    .e6_address_bytes   (e6_address_bytes),
    .e6_data_bytes      (e6_data_bytes),
    .e6_mask_write      (e6_mask_write),
    .e6_keep_bad        (e6_keep_bad),
    .e6_force_bad       (e6_force_bad),
    .e6_use_stage1      (e6_use_stage1),
    .e6_use_stage2      (e6_use_stage2),
    .e6_use_read        (e6_use_read),
    .e6_group_stage1    (e6_group_stage1),
    .e6_group_stage2    (e6_group_stage2),
    .stored_address     (stored_address),
    .stored_data        (stored_data),
    .stored_mask        (stored_mask),
    .stored_bad         (stored_bad),
    .stored_pending     (stored_pending),
    .stored_group       (stored_group),
    .spare_available    (spare_available),
    .pba_write          (pba_write),
    .pba_write_entry    (pba_write_entry),
    .pba_write_value    (pba_write_value),
    .e7_valid           (e7_valid),
    .e7_send            (e7_send),
    .e7_writeback       (e7_writeback),
    .e7_qword           (e7_qword),
    .e7_credited        (e7_credited),
    .e7_entry           (e7_entry),
    .e7_address         (e7_address),
    .e7_data            (e7_data),
    .e7_mask            (e7_mask),
    .e7_bad             (e7_bad),
    .e7_function        (e7_function),
    .unsent_credit      (unsent_credit),
    .credit_defer       (credit_defer),
    .cpl_data           (cpl_data),
    .cpl_error          (cpl_error),
    .err_parity         (err_parity)
  );

  // The decide register holds the entry of every parity error
  assign msg_push         = e7_send;
  assign err_parity_entry = e7_entry;

  // --------------------------------------------------------------------------
  // Message queue (head at E8, pop at E9)
  // --------------------------------------------------------------------------
  msix_bank_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push_valid      (e7_send),
    .push_credited   (e7_credited),
    .push_address    (e7_address),
    .push_data       (e7_data),
    .push_function   (e7_function),
    .unsent_credit   (unsent_credit),
    .spare_available (spare_available),
    .msg_valid       (msg_valid),
    .msg_ready       (msg_ready),
    .msg_addr        (msg_addr),
    .msg_data        (msg_data),
    .msg_function    (msg_function),
    .credit_return   (credit_return)
  );

endmodule
