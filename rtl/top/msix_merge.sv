// ============================================================================
// msix_merge.sv : round-robin merge of bank messages onto tl_msg
// ============================================================================

module msix_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   msg_valid,
  output logic [3:0]   msg_ready,
  input  logic [247:0] msg_addr,
  input  logic [127:0] msg_data,
  input  logic [43:0]  msg_function,

  output logic         tl_msg_valid,
  input  logic         tl_msg_ready,
  output logic [63:0]  tl_msg_addr,
  output logic [31:0]  tl_msg_data,
  output logic [10:0]  tl_msg_function,

  output logic [3:0]   msg_transfer
);

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------
  logic             out_valid;
  logic             skid_valid;
  logic             accept;
  logic [1:0]       last_bank;
  logic [15:0]      precedes;
  logic [1:0]       rank_b;
  logic [1:0]       rank_c;
  logic [3:0]       grant;
  logic             push;
  logic [1:0]       push_bank;

  localparam logic [7:0] BANK_IDS = {2'd3, 2'd2, 2'd1, 2'd0};

  // The grant depends only on registered occupancy, never on tl_msg_ready
  assign accept = !(out_valid && skid_valid);

  // Bit 4b+c: bank c precedes bank b in the rotation, which starts at
  // the bank after the last grant
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 4; c++) begin
        rank_b          = BANK_IDS[2*b +: 2] - last_bank - 2'd1;
        rank_c          = BANK_IDS[2*c +: 2] - last_bank - 2'd1;
        precedes[4*b+c] = rank_c < rank_b;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      grant[b] = accept && msg_valid[b] && !(|(msg_valid & precedes[4*b +: 4]));
    end
  end

  assign msg_ready = grant;
  assign push      = |grant;
  assign push_bank = {grant[3] | grant[2], grant[3] | grant[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= 2'd3;
    end else if (push) begin
      last_bank <= push_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Granted message
  // --------------------------------------------------------------------------
  logic [61:0] push_addr;
  logic [31:0] push_data;
  logic [10:0] push_function;

  always_comb begin
    push_addr     = '0;
    push_data     = '0;
    push_function = '0;
    for (int b = 0; b < 4; b++) begin
      push_addr     = push_addr     | (msg_addr[62*b +: 62]     & {62{grant[b]}});
      push_data     = push_data     | (msg_data[32*b +: 32]     & {32{grant[b]}});
      push_function = push_function | (msg_function[11*b +: 11] & {11{grant[b]}});
    end
  end

  // --------------------------------------------------------------------------
  // Two-entry buffer
  // --------------------------------------------------------------------------
  // The output entry drives tl_msg. The skid entry takes a message granted
  // while the output entry is held.
  logic        pop;
  logic        out_load;
  logic        skid_load;
  logic        out_clk;
  logic        skid_clk;
  logic [61:0] out_addr;
  logic [31:0] out_data;
  logic [10:0] out_function;
  logic [1:0]  out_bank;
  logic [61:0] skid_addr;
  logic [31:0] skid_data;
  logic [10:0] skid_function;
  logic [1:0]  skid_bank;

  assign pop       = out_valid && tl_msg_ready;
  assign out_load  = (!out_valid || pop) && (skid_valid || push);
  assign skid_load = push && out_valid && !pop && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!out_valid || pop) begin
        out_valid <= skid_valid || push;
      end
      if (skid_valid) begin
        skid_valid <= !pop;
      end else begin
        skid_valid <= skid_load;
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_addr     <= skid_addr;
      out_data     <= skid_data;
      out_function <= skid_function;
      out_bank     <= skid_bank;
    end else begin
      out_addr     <= push_addr;
      out_data     <= push_data;
      out_function <= push_function;
      out_bank     <= push_bank;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_addr     <= push_addr;
    skid_data     <= push_data;
    skid_function <= push_function;
    skid_bank     <= push_bank;
  end

  // --------------------------------------------------------------------------
  // Posted-write port
  // --------------------------------------------------------------------------
  assign tl_msg_valid    = out_valid;
  assign tl_msg_addr     = {out_addr, 2'b00};
  assign tl_msg_data     = out_data;
  assign tl_msg_function = out_function;

  assign msg_transfer = {4{pop}} & (4'b0001 << out_bank);

endmodule
