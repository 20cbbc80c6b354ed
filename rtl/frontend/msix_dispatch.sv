// ============================================================================
// msix_dispatch.sv : function state, credits and dispatch register
// ============================================================================

module msix_dispatch
  import msix_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Grant register (E1)
  input  logic         grant_valid,
  input  logic [17:0]  grant_source,

  // Entries of the granted engines
  input  logic [175:0] engine_function,
  input  logic [95:0]  engine_vector,
  input  logic [15:0]  engine_is_pf,

  // Held transaction-layer request
  input  logic [2:0]   request_op,
  input  logic         request_read,
  input  logic [1:0]   request_kind,
  input  logic         request_unsupported,
  input  logic         request_control_write,
  input  logic [10:0]  request_function,
  input  logic [5:0]   request_vector,
  input  logic         request_is_pf,
  input  logic         request_qword,
  input  logic [7:0]   request_be,
  input  logic [63:0]  request_data,
  input  logic [7:0]   request_tag,

  // Granted replay
  input  logic [10:0]  replay_function,
  input  logic [5:0]   replay_vector,
  input  logic         replay_is_pf,
  input  logic         replay_last,

  // Feedback to the sources
  output logic         init_done,
  output logic [3:0]   blocked_next,
  output logic [15:0]  engine_commit,
  output logic [15:0]  engine_rewind,
  output logic         replay_rewind,
  output logic         replay_done,
  output logic [10:0]  rewind_function,
  output logic [5:0]   rewind_vector,
  output logic         rewind_is_pf,
  output logic         sweep_push,
  output logic [10:0]  sweep_function,

  // Bank credits
  input  logic [7:0]   credit_return,

  // Dispatch register (E3)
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

  // Read descriptor at E3
  output logic         read_valid,
  output logic [7:0]   read_tag,
  output logic [1:0]   read_kind,
  output logic [1:0]   read_bank,
  output logic [5:0]   read_shift,
  output logic         read_is_pf,
  output logic         read_state_enable,
  output logic         read_state_fmask,

  // Errors and injection
  output logic         err_evt_drop,
  output logic         err_req_unsupported,
  input  logic         err_inject_req,
  output logic         err_inject_armed
);

  localparam int SOURCE_REQUEST = 16;
  localparam int SOURCE_SWEEP   = 17;

  // ==========================================================================
  // Initialization
  // ==========================================================================
  // The 64x64 is cleared in the first 64 cycles. The ports stay closed for
  // 256 cycles, while the banks clear their SRAMs.
  logic [8:0] init_count;
  logic       init_write;

  assign init_write = ~init_done & (init_count[8:6] == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 9'd1;
      init_done  <= (init_count == 9'd255);
    end
  end

  // ==========================================================================
  // Operation fetch (E1 to E2)
  // ==========================================================================
  logic [10:0] fetch_function;
  logic [5:0]  fetch_vector;
  logic        fetch_is_pf;
  logic        fetch_engine;
  logic        fetch_request;
  logic        fetch_sweep;

  assign fetch_engine  = |grant_source[15:0];
  assign fetch_request = grant_source[SOURCE_REQUEST];
  assign fetch_sweep   = grant_source[SOURCE_SWEEP];

  always_comb begin
    fetch_function = (request_function & {11{fetch_request}}) | (replay_function & {11{fetch_sweep}});
    fetch_vector   = (request_vector & {6{fetch_request}}) | (replay_vector & {6{fetch_sweep}});
    fetch_is_pf    = (request_is_pf & fetch_request) | (replay_is_pf & fetch_sweep);
    for (int engine = 0; engine < ENGINES; engine++) begin
      fetch_function = fetch_function | (engine_function[11*engine +: 11] & {11{grant_source[engine]}});
      fetch_vector   = fetch_vector | (engine_vector[6*engine +: 6] & {6{grant_source[engine]}});
      fetch_is_pf    = fetch_is_pf | (engine_is_pf[engine] & grant_source[engine]);
    end
  end

  // ==========================================================================
  // E2 register
  // ==========================================================================
  logic         stage_valid;
  logic [17:0]  stage_source;
  logic [2:0]   stage_op;
  logic         stage_event;
  logic         stage_credited;
  logic         stage_read;
  logic [1:0]   stage_kind;
  logic         stage_unsupported;
  logic         stage_control_write;
  logic [10:0]  stage_function;
  logic [5:0]   stage_vector;
  logic         stage_is_pf;
  logic         stage_last;
  logic         stage_qword;
  logic [7:0]   stage_tag;
  logic [7:0]   stage_be;
  logic [63:0]  stage_data;
  logic         stage_clk;
  logic         stage_request_clk;
  logic         squash;
  logic         squash_seen;
  logic [17:0]  squash_source;
  logic         kill_now;
  logic         kill_late;

  // A squash cancels the younger operations of the same source: the one in
  // the grant register now, and the one granted at the squash edge, which is
  // caught one edge later.
  assign kill_now  = squash & |(grant_source & stage_source);
  assign kill_late = squash_seen & |(grant_source & squash_source);

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  clock_gate u_stage_request_gate (
    .clk         (clk),
    .enable      (grant_valid & fetch_request),
    .test_enable (scan_en),
    .gated_clk   (stage_request_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_source        <= grant_source;
    stage_event         <= fetch_engine;
    stage_credited      <= fetch_engine | fetch_sweep;
    stage_read          <= fetch_request & request_read;
    stage_kind          <= request_kind;
    stage_unsupported   <= fetch_request & request_unsupported;
    stage_control_write <= fetch_request & request_control_write;
    stage_function      <= fetch_function;
    stage_vector        <= fetch_vector;
    stage_is_pf         <= fetch_is_pf;
    stage_last          <= replay_last;
    if (fetch_request) begin
      stage_op <= request_op;
    end else if (fetch_sweep) begin
      stage_op <= OP_REPLAY;
    end else begin
      stage_op <= OP_EVENT;
    end
  end

  always_ff @(posedge stage_request_clk) begin
    stage_qword <= request_qword;
    stage_tag   <= request_tag;
    stage_be    <= request_be;
    stage_data  <= request_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      squash_seen <= 1'b0;
    end else begin
      stage_valid <= grant_valid & ~kill_now & ~kill_late;
      squash_seen <= squash;
    end
  end

  logic squash_clk;

  clock_gate u_squash_gate (
    .clk         (clk),
    .enable      (squash),
    .test_enable (scan_en),
    .gated_clk   (squash_clk)
  );

  always_ff @(posedge squash_clk) begin
    squash_source <= stage_source;
  end

  // ==========================================================================
  // Function state (64x64)
  // ==========================================================================
  logic [63:0] state_word;
  logic [5:0]  state_write_address;
  logic [63:0] state_write_data;
  logic [63:0] state_write_mask;
  logic        control_write;
  logic        state_enable;
  logic        state_fmask;

  assign control_write = stage_valid & stage_control_write;

  // Control writes set only the function's two bits
  assign state_write_address = init_write ? init_count[5:0] : stage_function[10:5];
  assign state_write_data    = init_write ? 64'd0
                                          : {32{stage_data[CONTROL_FMASK], stage_data[CONTROL_ENABLE]}};
  assign state_write_mask    = init_write ? {64{1'b1}}
                                          : (64'd3 << {stage_function[4:0], 1'b0});

  msix_regfile_64x64 u_state (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (grant_valid),
    .read_address  (fetch_function[10:5]),
    .read_data     (state_word),
    .write_enable  (init_write | control_write),
    .write_address (state_write_address),
    .write_data    (state_write_data),
    .write_mask    (state_write_mask)
  );

  assign state_enable = state_word[{stage_function[4:0], 1'b0}];
  assign state_fmask  = state_word[{stage_function[4:0], 1'b1}];

  // ==========================================================================
  // Index
  // ==========================================================================
  // VF n vector k has index 64 + 2(n - 1) + k = 2(n + 31) + k
  logic [10:0] vf_base;
  logic [9:0]  stage_entry;
  logic [1:0]  stage_bank;
  logic [5:0]  stage_shift;

  assign vf_base     = stage_function + 11'd31;
  assign stage_entry = stage_is_pf ? {6'd0, stage_vector[5:2]} : vf_base[10:1];
  assign stage_bank  = {stage_is_pf ? stage_vector[1] : ~stage_function[0], stage_vector[0]};
  assign stage_shift = stage_is_pf ? stage_vector : {vf_base[4:0], stage_vector[0]};

  // ==========================================================================
  // Message credits
  // ==========================================================================
  // Returns are registered, and the check counts the registered return, so a
  // credit returned at one edge is usable by the dispatch at the next.
  logic [3:0] credit_open;
  logic [3:0] credit_take;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
    logic [4:0] count;
    logic [1:0] pending;
    logic [4:0] total;

    assign total = count + {3'd0, pending};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count   <= 5'(QUEUE_DEPTH);
        pending <= 2'd0;
      end else begin
        count   <= credit_take[bank] ? total - 5'd1 : total;
        pending <= credit_return[2*bank +: 2];
      end
    end

    assign credit_open[bank] = (count != 5'd0) | (pending != 2'd0);
  end

  // ==========================================================================
  // Dispatch decision (E3)
  // ==========================================================================
  // Squash does not wait for the function state: an event of a disabled
  // function without a credit is retried and dropped later.
  logic       function_exists;
  logic       vector_exists;
  logic       range_drop;
  logic       state_drop;
  logic       credited_go;
  logic       request_go;
  logic       bank_go;
  logic       twrite_go;
  logic       stage_pba;
  logic [3:0] disp_valid_next;

  assign function_exists = ~((&stage_function[10:5]) & (|stage_function[4:0]));
  assign vector_exists   = stage_is_pf | (stage_vector[5:1] == 5'd0);
  assign range_drop      = stage_event & ~(function_exists & vector_exists);

  assign squash = stage_valid & stage_credited & ~range_drop & ~credit_open[stage_bank];

  // Replays of a disabled or masked function would do nothing in the bank
  assign state_drop = stage_event ? ~state_enable : (~state_enable | state_fmask);

  assign credited_go = stage_valid & stage_credited & ~squash & ~range_drop & ~state_drop;
  assign request_go  = stage_valid & ~stage_credited & (stage_op != OP_NONE);
  assign bank_go     = credited_go | request_go;
  assign twrite_go   = request_go & (stage_op == OP_TWRITE);
  assign stage_pba   = (stage_op == OP_PBA);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_select
    assign disp_valid_next[bank] = bank_go & (stage_pba | (stage_bank == 2'(bank)));
    assign credit_take[bank]     = credited_go & (stage_bank == 2'(bank));
  end

  // Slot rule: a table write at dispatch edge c writes its SRAM at c + 5,
  // which is the read edge of a dispatch at c + 3, so the grant two edges
  // before that one must avoid the bank.
  assign blocked_next = (stage_valid & (stage_op == OP_TWRITE)) ? (4'b0001 << stage_bank) : 4'b0000;

  // ==========================================================================
  // Source feedback
  // ==========================================================================
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_feedback
    assign engine_commit[engine] = stage_valid & stage_source[engine] & ~squash;
    assign engine_rewind[engine] = squash & stage_source[engine];
  end

  assign replay_rewind   = squash & stage_source[SOURCE_SWEEP];
  assign replay_done     = stage_valid & stage_source[SOURCE_SWEEP] & ~squash & stage_last;
  assign rewind_function = stage_function;
  assign rewind_vector   = stage_vector;
  assign rewind_is_pf    = stage_is_pf;

  // A control write that opens the function (Enable set, Function Mask
  // clear) starts a sweep of its vectors.
  logic sweep_push_next;

  assign sweep_push_next = control_write & ~(state_enable & ~state_fmask)
                         & stage_data[CONTROL_ENABLE] & ~stage_data[CONTROL_FMASK];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_push <= 1'b0;
    end else begin
      sweep_push <= sweep_push_next;
    end
  end

  always_ff @(posedge clk) begin
    if (control_write) begin
      sweep_function <= stage_function;
    end
  end

  // ==========================================================================
  // Dispatch register
  // ==========================================================================
  logic disp_clk;
  logic disp_data_clk;

  clock_gate u_disp_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (disp_clk)
  );

  clock_gate u_disp_data_gate (
    .clk         (clk),
    .enable      (stage_valid & (stage_op == OP_TWRITE)),
    .test_enable (scan_en),
    .gated_clk   (disp_data_clk)
  );

  always_ff @(posedge disp_clk) begin
    disp_entry    <= stage_entry;
    disp_function <= stage_function;
  end

  always_ff @(posedge disp_data_clk) begin
    disp_be   <= stage_be;
    disp_data <= stage_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid          <= '0;
      disp_op             <= OP_NONE;
      disp_enable         <= 1'b0;
      disp_fmask          <= 1'b0;
      disp_qword          <= 1'b0;
      disp_inject         <= 1'b0;
      err_evt_drop        <= 1'b0;
      err_req_unsupported <= 1'b0;
      err_inject_armed    <= 1'b0;
    end else begin
      disp_valid          <= disp_valid_next;
      disp_op             <= bank_go ? stage_op : OP_NONE;
      disp_enable         <= bank_go & state_enable;
      disp_fmask          <= bank_go & state_fmask;
      disp_qword          <= request_go & stage_qword;
      disp_inject         <= twrite_go & err_inject_armed;
      err_evt_drop        <= stage_valid & stage_event & ~squash & (range_drop | ~state_enable);
      err_req_unsupported <= stage_valid & stage_unsupported;
      err_inject_armed    <= err_inject_req | (err_inject_armed & ~twrite_go);
    end
  end

  // ==========================================================================
  // Read descriptor
  // ==========================================================================
  assign read_valid        = stage_valid & stage_read;
  assign read_tag          = stage_tag;
  assign read_kind         = stage_kind;
  assign read_bank         = stage_bank;
  assign read_shift        = stage_shift;
  assign read_is_pf        = stage_is_pf;
  assign read_state_enable = state_enable;
  assign read_state_fmask  = state_fmask;

endmodule
