// ============================================================================
// msix_error_counters.sv : error counters and parity status
// ============================================================================

module msix_error_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        err_evt_drop,
  input  logic        err_req_unsupported,
  input  logic [3:0]  err_parity,
  input  logic [39:0] err_parity_entry,
  input  logic [3:0]  credit_defer,

  input  logic        clear_evt_drop,
  input  logic        clear_req_unsupported,
  input  logic        clear_parity_err,
  input  logic        clear_parity_status,
  input  logic        clear_replay_defer,

  output logic [15:0] evt_drop_count,
  output logic [15:0] req_unsupported_count,
  output logic [15:0] parity_err_count,
  output logic [15:0] replay_defer_count,
  output logic        parity_status_valid,
  output logic [1:0]  parity_status_bank,
  output logic [9:0]  parity_status_entry
);

  // --------------------------------------------------------------------------
  // Event registers
  // --------------------------------------------------------------------------
  // The error pulses come from partition flops across the strip, so they are
  // registered here before any arithmetic.
  logic       evt_drop_seen;
  logic       req_unsupported_seen;
  logic [2:0] parity_events;
  logic [2:0] defer_events;
  logic       first_parity_valid;
  logic [1:0] first_parity_bank;
  logic [9:0] first_parity_entry;
  logic [1:0] lowest_bank;

  // Two banks in one cycle: the lower bank is recorded
  always_comb begin
    casez (err_parity)
      4'b???1: lowest_bank = 2'd0;
      4'b??10: lowest_bank = 2'd1;
      4'b?100: lowest_bank = 2'd2;
      default: lowest_bank = 2'd3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_drop_seen        <= 1'b0;
      req_unsupported_seen <= 1'b0;
      parity_events        <= '0;
      defer_events         <= '0;
      first_parity_valid   <= 1'b0;
    end else begin
      evt_drop_seen        <= err_evt_drop;
      req_unsupported_seen <= err_req_unsupported;
      parity_events        <= 3'(err_parity[0]) + 3'(err_parity[1]) + 3'(err_parity[2]) + 3'(err_parity[3]);
      defer_events         <= 3'(credit_defer[0]) + 3'(credit_defer[1]) + 3'(credit_defer[2]) + 3'(credit_defer[3]);
      first_parity_valid   <= |err_parity;
    end
  end

  always_ff @(posedge clk) begin
    first_parity_bank  <= lowest_bank;
    first_parity_entry <= err_parity_entry[10*lowest_bank +: 10];
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  msix_saturating_counter #(.STEP_WIDTH(1)) u_evt_drop (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_evt_drop),
    .step    (evt_drop_seen),
    .count   (evt_drop_count)
  );

  msix_saturating_counter #(.STEP_WIDTH(1)) u_req_unsupported (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_req_unsupported),
    .step    (req_unsupported_seen),
    .count   (req_unsupported_count)
  );

  msix_saturating_counter #(.STEP_WIDTH(3)) u_parity_err (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_parity_err),
    .step    (parity_events),
    .count   (parity_err_count)
  );

  msix_saturating_counter #(.STEP_WIDTH(3)) u_replay_defer (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_replay_defer),
    .step    (defer_events),
    .count   (replay_defer_count)
  );

  // --------------------------------------------------------------------------
  // Parity status
  // --------------------------------------------------------------------------
  // First error since clear. An error in the clearing cycle is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_status_valid <= 1'b0;
      parity_status_bank  <= '0;
      parity_status_entry <= '0;
    end else if (first_parity_valid && (clear_parity_status || !parity_status_valid)) begin
      parity_status_valid <= 1'b1;
      parity_status_bank  <= first_parity_bank;
      parity_status_entry <= first_parity_entry;
    end else if (clear_parity_status) begin
      parity_status_valid <= 1'b0;
      parity_status_bank  <= '0;
      parity_status_entry <= '0;
    end
  end

endmodule
