// ============================================================================
// msix_event_buffer.sv : one engine's event buffer with rewind
// ============================================================================

module msix_event_buffer
  import msix_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_done,

  // Event link
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [10:0] evt_function,
  input  logic [5:0]  evt_vector,

  // Arbitration
  input  logic [3:0]  blocked_next,
  output logic        request,
  input  logic        grant,

  // Dispatch result of this engine's oldest granted event
  input  logic        commit,
  input  logic        rewind,

  // Entry granted at the last edge
  output logic [10:0] granted_function,
  output logic [5:0]  granted_vector,
  output logic        granted_is_pf
);

  // --------------------------------------------------------------------------
  // Pointers and counts
  // --------------------------------------------------------------------------
  // Entries from commit_pointer to grant_pointer are in the grant or E2
  // register. A squash returns grant_pointer to commit_pointer.
  //
  // The counts are thermometer codes (bit i set while more than i entries
  // are counted). The registers leave out the push of the last edge, which
  // is added through pushed, so the link's late valid reaches only the write
  // pointer and a few single flops.
  logic       push;
  logic       pushed;
  logic [2:0] write_pointer;
  logic [2:0] grant_pointer;
  logic [2:0] commit_pointer;
  logic [7:0] occupied_base;
  logic [7:0] waiting_base;
  logic [7:0] occupied;
  logic [7:0] waiting;

  assign push     = evt_valid & evt_ready;
  assign occupied = pushed ? {occupied_base[6:0], 1'b1} : occupied_base;
  assign waiting  = pushed ? {waiting_base[6:0], 1'b1} : waiting_base;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [EVENT_BUFFER-1:0][10:0] entry_function;
  logic [EVENT_BUFFER-1:0][5:0]  entry_vector;
  logic [EVENT_BUFFER-1:0]       entry_is_pf;
  logic [EVENT_BUFFER-1:0]       entry_blocked;

  for (genvar slot = 0; slot < EVENT_BUFFER; slot++) begin : g_entry
    logic        entry_clk;
    logic [10:0] function_q;
    logic [5:0]  vector_q;
    logic        is_pf_q;
    logic        bank_high;

    // The slot at the write pointer is free whenever evt_ready is set, so it
    // loads the link's fields in every such cycle, whether or not evt_valid
    // is set, and the gate's enable comes from flops only. A gate enabled by
    // the link's valid missed setup by 7 ps after the clock tree (slow
    // corner): the valid arrives at 70% of the cycle and the gate's clock
    // pin sits about 110 ps ahead of the flops in the tree.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (evt_ready && write_pointer == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      function_q <= evt_function;
      vector_q   <= evt_vector;
      is_pf_q    <= (evt_function == 11'd0);
    end

    assign bank_high             = is_pf_q ? vector_q[1] : ~function_q[0];
    assign entry_function[slot]  = function_q;
    assign entry_vector[slot]    = vector_q;
    assign entry_is_pf[slot]     = is_pf_q;
    assign entry_blocked[slot]   = blocked_next[{bank_high, vector_q[0]}];
  end

  // --------------------------------------------------------------------------
  // Granted entry
  // --------------------------------------------------------------------------
  // The entry granted at the last edge sits just below grant_pointer. After a
  // squash at that edge the grant is cancelled, so the value is not used.
  logic [2:0] granted_pointer;

  assign granted_pointer  = grant_pointer - 3'd1;
  assign granted_function = entry_function[granted_pointer];
  assign granted_vector   = entry_vector[granted_pointer];
  assign granted_is_pf    = entry_is_pf[granted_pointer];

  // --------------------------------------------------------------------------
  // Request for the next cycle
  // --------------------------------------------------------------------------
  // The request is a flop. Its three candidates (head kept, head granted,
  // head rewound) are found early and picked by the late grant and squash.
  // An event written at this edge has no stored bank yet. Its bank check is
  // split in two on the link inputs, one for a PF event and one for a VF
  // event, and the stored is_pf picks one in the next cycle.
  logic [2:0] advance_pointer;
  logic       stay_open;
  logic       advance_open;
  logic       rewind_open;
  logic       stored_open;
  logic       stored_open_next;
  logic       fresh_pending;
  logic       fresh_pending_next;
  logic       fresh_is_pf;
  logic       fresh_pf_open;
  logic       fresh_vf_open;

  assign advance_pointer = grant_pointer + 3'd1;
  assign stay_open       = waiting[0] & ~entry_blocked[grant_pointer];
  assign advance_open    = waiting[1] & ~entry_blocked[advance_pointer];
  assign rewind_open     = ~entry_blocked[commit_pointer];

  always_comb begin
    if (rewind) begin
      stored_open_next = rewind_open;
    end else if (grant) begin
      stored_open_next = advance_open;
    end else begin
      stored_open_next = stay_open;
    end
  end

  assign fresh_pending_next = push & ~rewind & (grant ? (waiting[0] & ~waiting[1]) : ~waiting[0]);

  assign request = stored_open | (fresh_pending & (fresh_is_pf ? fresh_pf_open : fresh_vf_open));

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------
  logic [7:0] occupied_after_commit;
  logic [7:0] waiting_next;

  assign occupied_after_commit = commit ? (occupied >> 1) : occupied;

  always_comb begin
    if (rewind) begin
      waiting_next = occupied;
    end else if (grant) begin
      waiting_next = waiting >> 1;
    end else begin
      waiting_next = waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      grant_pointer  <= '0;
      commit_pointer <= '0;
      pushed         <= 1'b0;
      occupied_base  <= '0;
      waiting_base   <= '0;
      stored_open    <= 1'b0;
      fresh_pending  <= 1'b0;
      evt_ready      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end

      if (commit) begin
        commit_pointer <= commit_pointer + 3'd1;
      end

      if (rewind) begin
        grant_pointer <= commit_pointer;
      end else if (grant) begin
        grant_pointer <= advance_pointer;
      end

      pushed        <= push;
      occupied_base <= occupied_after_commit;
      waiting_base  <= waiting_next;

      stored_open   <= stored_open_next;
      fresh_pending <= fresh_pending_next;

      if (push) begin
        evt_ready <= init_done & ~occupied_after_commit[6];
      end else begin
        evt_ready <= init_done & ~occupied_after_commit[7];
      end
    end
  end

  always_ff @(posedge clk) begin
    fresh_is_pf   <= (evt_function == 11'd0);
    fresh_pf_open <= ~blocked_next[evt_vector[1:0]];
    fresh_vf_open <= ~blocked_next[{~evt_function[0], evt_vector[0]}];
  end

endmodule
