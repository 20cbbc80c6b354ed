// ============================================================================
// msix_bank_pipeline.sv : bank operation registers from E4 to E6
// ============================================================================

module msix_bank_pipeline
  import msix_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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

  // Decide register, for the stage-two match
  input  logic        e7_valid,
  input  logic [9:0]  e7_entry,

  // Operation register (E4)
  output logic        e4_valid,
  output logic        e4_reads,
  output logic [9:0]  e4_entry,

  // Access stage (E5)
  output logic        e5_valid,
  output logic        e5_reads,
  output logic [1:0]  e5_pair,
  output logic [3:0]  e5_bit,

  // Decide inputs (E6)
  output logic        e6_event,
  output logic        e6_replay,
  output logic        e6_twrite,
  output logic        e6_tread,
  output logic        e6_pba,
  output logic        e6_reads,
  output logic        e6_replay_eligible,
  output logic        e6_unmask_eligible,
  output logic [9:0]  e6_entry,
  output logic [10:0] e6_function,
  output logic        e6_fmask,
  output logic        e6_qword,
  output logic [63:0] e6_write_data,
  output logic [7:0]  e6_address_bytes,
  output logic [3:0]  e6_data_bytes,
  output logic        e6_mask_write,
  output logic [2:0]  e6_keep_bad,
  output logic [2:0]  e6_force_bad,
  output logic        e6_use_stage1,
  output logic        e6_use_stage2,
  output logic        e6_use_read,
  output logic        e6_group_stage1,
  output logic        e6_group_stage2
);

  // --------------------------------------------------------------------------
  // Operation register (E4)
  // --------------------------------------------------------------------------
  logic        e4_clk;
  logic [2:0]  e4_op;
  logic [10:0] e4_function;
  logic        e4_enable;
  logic        e4_fmask;
  logic        e4_qword;
  logic [7:0]  e4_be;
  logic [63:0] e4_data;
  logic        e4_inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= disp_valid;
    end
  end

  clock_gate u_e4_gate (
    .clk         (clk),
    .enable      (disp_valid),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_op       <= disp_op;
    e4_entry    <= disp_entry;
    e4_function <= disp_function;
    e4_enable   <= disp_enable;
    e4_fmask    <= disp_fmask;
    e4_qword    <= disp_qword;
    e4_be       <= disp_be;
    e4_data     <= disp_data;
    e4_inject   <= disp_inject;
  end

  // Operation decode
  logic e4_event;
  logic e4_replay;
  logic e4_twrite;
  logic e4_tread;
  logic e4_pba;

  assign e4_event  = e4_valid && e4_op == OP_EVENT;
  assign e4_replay = e4_valid && e4_op == OP_REPLAY;
  assign e4_twrite = e4_valid && e4_op == OP_TWRITE;
  assign e4_tread  = e4_valid && e4_op == OP_TREAD;
  assign e4_pba    = e4_valid && e4_op == OP_PBA;
  assign e4_reads  = e4_event || e4_replay || e4_twrite || e4_tread;

  // --------------------------------------------------------------------------
  // Access stage (E5)
  // --------------------------------------------------------------------------
  logic        e5_clk;
  logic        e5_write_clk;
  logic        e5_event;
  logic        e5_replay;
  logic        e5_twrite;
  logic        e5_tread;
  logic        e5_pba;
  logic [9:0]  e5_entry;
  logic [10:0] e5_function;
  logic        e5_enable;
  logic        e5_fmask;
  logic        e5_qword;
  logic [7:0]  e5_be;
  logic [63:0] e5_data;
  logic        e5_inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e5_valid  <= 1'b0;
      e5_event  <= 1'b0;
      e5_replay <= 1'b0;
      e5_twrite <= 1'b0;
      e5_tread  <= 1'b0;
      e5_pba    <= 1'b0;
      e5_reads  <= 1'b0;
    end else begin
      e5_valid  <= e4_valid;
      e5_event  <= e4_event;
      e5_replay <= e4_replay;
      e5_twrite <= e4_twrite;
      e5_tread  <= e4_tread;
      e5_pba    <= e4_pba;
      e5_reads  <= e4_reads;
    end
  end

  clock_gate u_e5_gate (
    .clk         (clk),
    .enable      (e4_valid),
    .test_enable (scan_en),
    .gated_clk   (e5_clk)
  );

  assign e5_pair = e5_entry[9:8];
  assign e5_bit  = e5_entry[3:0];

  always_ff @(posedge e5_clk) begin
    e5_entry    <= e4_entry;
    e5_function <= e4_function;
    e5_enable   <= e4_enable;
    e5_fmask    <= e4_fmask;
    e5_qword    <= e4_qword;
  end

  // Write payload moves only with a table write
  clock_gate u_e5_write_gate (
    .clk         (clk),
    .enable      (e4_twrite),
    .test_enable (scan_en),
    .gated_clk   (e5_write_clk)
  );

  always_ff @(posedge e5_write_clk) begin
    e5_be     <= e4_be;
    e5_data   <= e4_data;
    e5_inject <= e4_inject;
  end

  // --------------------------------------------------------------------------
  // Table write terms
  // --------------------------------------------------------------------------
  // Parity groups: 0 address [32:2], 1 address [63:33], 2 data and mask.
  // Byte 4 of qword 0 holds address bits of both address groups.
  logic       address_write;
  logic       data_write;
  logic [2:0] group_touched;
  logic [2:0] group_covered;
  logic [7:0] address_bytes;
  logic [3:0] data_bytes;
  logic       mask_write;
  logic [2:0] keep_bad;
  logic [2:0] force_bad;

  assign address_write = e5_twrite && !e5_qword;
  assign data_write    = e5_twrite && e5_qword;

  assign group_touched[0] = address_write && (|e5_be[4:0]);
  assign group_touched[1] = address_write && (|e5_be[7:4]);
  assign group_touched[2] = data_write && (|e5_be[4:0]);
  assign group_covered[0] = address_write && (&e5_be[4:0]);
  assign group_covered[1] = address_write && (&e5_be[7:4]);
  assign group_covered[2] = data_write && (&e5_be[4:0]);

  // A partial write keeps a bad group bad; injection makes every touched group bad
  assign keep_bad  = ~group_covered;
  assign force_bad = group_touched & {3{e5_inject}};

  assign address_bytes = e5_be & {8{address_write}};
  assign data_bytes    = e5_be[3:0] & {4{data_write}};
  assign mask_write    = data_write && e5_be[4];

  // --------------------------------------------------------------------------
  // Forwarding matches
  // --------------------------------------------------------------------------
  // Computed one cycle ahead: the op now in E6 becomes stage one and the op
  // now in E7 becomes stage two when this op decides.
  logic entry_stage1;
  logic entry_stage2;
  logic group_stage1;
  logic group_stage2;

  assign group_stage1 = e6_reads && e5_entry[9:4] == e6_entry[9:4];
  assign group_stage2 = e7_valid && e5_entry[9:4] == e7_entry[9:4];
  assign entry_stage1 = group_stage1 && e5_entry[3:0] == e6_entry[3:0];
  assign entry_stage2 = group_stage2 && e5_entry[3:0] == e7_entry[3:0];

  // --------------------------------------------------------------------------
  // Decide inputs (E6)
  // --------------------------------------------------------------------------
  logic e6_clk;
  logic e6_write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e6_event           <= 1'b0;
      e6_replay          <= 1'b0;
      e6_twrite          <= 1'b0;
      e6_tread           <= 1'b0;
      e6_pba             <= 1'b0;
      e6_reads           <= 1'b0;
      e6_replay_eligible <= 1'b0;
      e6_unmask_eligible <= 1'b0;
    end else begin
      e6_event           <= e5_event;
      e6_replay          <= e5_replay;
      e6_twrite          <= e5_twrite;
      e6_tread           <= e5_tread;
      e6_pba             <= e5_pba;
      e6_reads           <= e5_reads;
      e6_replay_eligible <= e5_replay && e5_enable && !e5_fmask;
      e6_unmask_eligible <= mask_write && !e5_data[32] && e5_enable && !e5_fmask;
    end
  end

  clock_gate u_e6_gate (
    .clk         (clk),
    .enable      (e5_valid),
    .test_enable (scan_en),
    .gated_clk   (e6_clk)
  );

  always_ff @(posedge e6_clk) begin
    e6_entry         <= e5_entry;
    e6_function      <= e5_function;
    e6_fmask         <= e5_fmask;
    e6_qword         <= e5_qword;
    e6_address_bytes <= address_bytes;
    e6_data_bytes    <= data_bytes;
    e6_mask_write    <= mask_write;
    e6_keep_bad      <= keep_bad;
    e6_force_bad     <= force_bad;
    e6_use_stage1    <= entry_stage1;
    e6_use_stage2    <= entry_stage2 && !entry_stage1;
    e6_use_read      <= !entry_stage1 && !entry_stage2;
    e6_group_stage1  <= group_stage1;
    e6_group_stage2  <= group_stage2;
  end

  clock_gate u_e6_write_gate (
    .clk         (clk),
    .enable      (e5_twrite),
    .test_enable (scan_en),
    .gated_clk   (e6_write_clk)
  );

  always_ff @(posedge e6_write_clk) begin
    e6_write_data <= e5_data;
  end

endmodule
