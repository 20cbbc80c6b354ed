// ============================================================================
// msix_bank_decide.sv : forwarding, send-or-pend rules and table merge
// ============================================================================

module msix_bank_decide
  import msix_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Operation (E6)
  input  logic        e6_event,
  input  logic        e6_replay,
  input  logic        e6_twrite,
  input  logic        e6_tread,
  input  logic        e6_pba,
  input  logic        e6_reads,
  input  logic        e6_replay_eligible,
  input  logic        e6_unmask_eligible,
  input  logic [9:0]  e6_entry,
  input  logic [10:0] e6_function,
  input  logic        e6_fmask,
  input  logic        e6_qword,
  input  logic [63:0] e6_write_data,
  input  logic [7:0]  e6_address_bytes,
  input  logic [3:0]  e6_data_bytes,
  input  logic        e6_mask_write,
  input  logic [2:0]  e6_keep_bad,
  input  logic [2:0]  e6_force_bad,
  input  logic        e6_use_stage1,
  input  logic        e6_use_stage2,
  input  logic        e6_use_read,
  input  logic        e6_group_stage1,
  input  logic        e6_group_stage2,

  // Entry as read (E6)
  input  logic [63:2] stored_address,
  input  logic [31:0] stored_data,
  input  logic        stored_mask,
  input  logic [2:0]  stored_bad,
  input  logic        stored_pending,
  input  logic [15:0] stored_group,

  input  logic        spare_available,

  // Pending-bit update (written at E7)
  output logic        pba_write,
  output logic [9:0]  pba_write_entry,
  output logic        pba_write_value,

  // Decide register (E7)
  output logic        e7_valid,
  output logic        e7_send,
  output logic        e7_writeback,
  output logic        e7_qword,
  output logic        e7_credited,
  output logic [9:0]  e7_entry,
  output logic [63:2] e7_address,
  output logic [31:0] e7_data,
  output logic        e7_mask,
  output logic [2:0]  e7_bad,
  output logic [10:0] e7_function,

  output logic        unsent_credit,
  output logic        credit_defer,
  output logic [63:0] cpl_data,
  output logic        cpl_error,
  output logic        err_parity
);

  // --------------------------------------------------------------------------
  // Current entry
  // --------------------------------------------------------------------------
  // Selects are one-hot and registered, so the forwarding mux is one AND-OR.
  logic        e7_pending;
  logic [3:0]  e7_bit;
  logic [3:0]  e8_bit;
  logic [63:2] e8_address;
  logic [31:0] e8_data;
  logic        e8_mask;
  logic [2:0]  e8_bad;
  logic        e8_pending;

  logic [63:2] current_address;
  logic [31:0] current_data;
  logic        current_mask;
  logic [2:0]  current_bad;
  logic        current_pending;

  assign current_address = ({62{e6_use_stage1}} & e7_address)
                         | ({62{e6_use_stage2}} & e8_address)
                         | ({62{e6_use_read}} & stored_address);
  assign current_data    = ({32{e6_use_stage1}} & e7_data)
                         | ({32{e6_use_stage2}} & e8_data)
                         | ({32{e6_use_read}} & stored_data);
  assign current_mask    = (e6_use_stage1 && e7_mask)
                         || (e6_use_stage2 && e8_mask)
                         || (e6_use_read && stored_mask);
  assign current_bad     = ({3{e6_use_stage1}} & e7_bad)
                         | ({3{e6_use_stage2}} & e8_bad)
                         | ({3{e6_use_read}} & stored_bad);
  assign current_pending = (e6_use_stage1 && e7_pending)
                         || (e6_use_stage2 && e8_pending)
                         || (e6_use_read && stored_pending);

  // --------------------------------------------------------------------------
  // Table write merge
  // --------------------------------------------------------------------------
  logic [63:2] address_write_bits;
  logic [31:0] data_write_bits;
  logic [63:2] merged_address;
  logic [31:0] merged_data;
  logic        merged_mask;
  logic [2:0]  merged_bad;

  always_comb begin
    for (int index = 2; index < 64; index++) begin
      address_write_bits[index] = e6_address_bytes[index / 8];
    end
    for (int index = 0; index < 32; index++) begin
      data_write_bits[index] = e6_data_bytes[index / 8];
    end
  end

  assign merged_address = (e6_write_data[63:2] & address_write_bits) | (current_address & ~address_write_bits);
  assign merged_data    = (e6_write_data[31:0] & data_write_bits) | (current_data & ~data_write_bits);
  assign merged_mask    = e6_mask_write ? e6_write_data[32] : current_mask;
  assign merged_bad     = (current_bad & e6_keep_bad) | e6_force_bad;

  // --------------------------------------------------------------------------
  // Send or pend
  // --------------------------------------------------------------------------
  // Every outcome is first formed as if parity were good; parity_ok then
  // selects late, because it is the deepest input. For events, replays and
  // reads merged_bad equals current_bad.
  logic parity_ok;
  logic masked;
  logic replay_hit;
  logic unmask_hit;
  logic credited_send_if_ok;
  logic send_if_ok;
  logic pending_if_ok;
  logic credited_send;
  logic send;
  logic next_pending;
  logic read_error;
  logic parity_error;

  assign parity_ok  = !(|merged_bad);
  assign masked     = current_mask || e6_fmask;
  assign replay_hit = e6_replay_eligible && current_pending && !current_mask;
  assign unmask_hit = e6_unmask_eligible && current_pending && current_mask;

  assign credited_send_if_ok = (e6_event && !masked) || replay_hit;
  assign send_if_ok          = credited_send_if_ok || (unmask_hit && spare_available);
  assign pending_if_ok       = (e6_event && masked) || (current_pending && !send_if_ok);

  assign credited_send = credited_send_if_ok && parity_ok;
  assign send          = send_if_ok && parity_ok;
  assign next_pending  = parity_ok ? pending_if_ok : current_pending;

  assign read_error   = e6_tread && (e6_qword ? current_bad[2] : (current_bad[0] || current_bad[1]));
  assign parity_error = read_error || (!parity_ok && (e6_event || replay_hit || unmask_hit));

  // Credit returned at decide by an event or replay that sends nothing
  assign unsent_credit = (e6_event || e6_replay) && !credited_send;

  // --------------------------------------------------------------------------
  // Pending-bit update
  // --------------------------------------------------------------------------
  assign pba_write       = e6_event || e6_replay || e6_twrite;
  assign pba_write_entry = e6_entry;
  assign pba_write_value = next_pending;

  // --------------------------------------------------------------------------
  // Decide register (E7), forwarding stage one
  // --------------------------------------------------------------------------
  logic e7_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e7_valid     <= 1'b0;
      e7_send      <= 1'b0;
      e7_writeback <= 1'b0;
      credit_defer <= 1'b0;
      cpl_error    <= 1'b0;
      err_parity   <= 1'b0;
    end else begin
      e7_valid     <= e6_reads;
      e7_send      <= send;
      e7_writeback <= e6_twrite;
      credit_defer <= unmask_hit && parity_ok && !spare_available;
      cpl_error    <= read_error;
      err_parity   <= parity_error;
    end
  end

  clock_gate u_e7_gate (
    .clk         (clk),
    .enable      (e6_reads),
    .test_enable (scan_en),
    .gated_clk   (e7_clk)
  );

  always_ff @(posedge e7_clk) begin
    e7_entry    <= e6_entry;
    e7_address  <= merged_address;
    e7_data     <= merged_data;
    e7_mask     <= merged_mask;
    e7_bad      <= merged_bad;
    e7_pending  <= next_pending;
    e7_function <= e6_function;
    e7_credited <= e6_event || e6_replay;
    e7_qword    <= e6_qword;
  end

  // --------------------------------------------------------------------------
  // Forwarding stage two (E8)
  // --------------------------------------------------------------------------
  // Its valid bit is e7_valid of the cycle before, already folded into the
  // stage-two match in the pipeline.
  logic e8_clk;

  assign e7_bit = e7_entry[3:0];

  clock_gate u_e8_gate (
    .clk         (clk),
    .enable      (e7_valid),
    .test_enable (scan_en),
    .gated_clk   (e8_clk)
  );

  always_ff @(posedge e8_clk) begin
    e8_bit     <= e7_bit;
    e8_address <= e7_address;
    e8_data    <= e7_data;
    e8_mask    <= e7_mask;
    e8_bad     <= e7_bad;
    e8_pending <= e7_pending;
  end

  // --------------------------------------------------------------------------
  // Completion data
  // --------------------------------------------------------------------------
  // A PBA read takes the group sampled at E5 and patches the bits that the
  // two ops ahead wrote at E5 and E6, so it equals the flops at this edge.
  logic [15:0] stage1_bit;
  logic [15:0] stage2_bit;
  logic [15:0] current_group;
  logic [63:0] completion;
  logic        cpl_clk;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      stage1_bit[index] = e6_group_stage1 && e7_bit == 4'(index);
      stage2_bit[index] = e6_group_stage2 && e8_bit == 4'(index);
      if (stage1_bit[index]) begin
        current_group[index] = e7_pending;
      end else if (stage2_bit[index]) begin
        current_group[index] = e8_pending;
      end else begin
        current_group[index] = stored_group[index];
      end
    end
  end

  always_comb begin
    if (e6_pba) begin
      completion = {48'd0, current_group};
    end else if (e6_qword) begin
      completion = {31'd0, current_mask, current_data};
    end else begin
      completion = {current_address, 2'b00};
    end
  end

  clock_gate u_cpl_gate (
    .clk         (clk),
    .enable      (e6_tread || e6_pba),
    .test_enable (scan_en),
    .gated_clk   (cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    cpl_data <= completion;
  end

endmodule
