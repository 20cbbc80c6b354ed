// ============================================================================
// scan_tb.sv : scan shift through every chain of msix_top
// ============================================================================

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS  = 24;
  localparam int LONGEST = 1500;
  localparam int WINDOW  = 256;
  localparam int CYCLES  = LONGEST + WINDOW;
  localparam real PERIOD = 10.0;

  logic                clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  logic [15:0]         evt_ready;
  logic                tl_req_ready;
  logic                tl_cpl_valid;
  logic [63:0]         tl_cpl_data;
  logic [7:0]          tl_cpl_tag;
  logic                tl_cpl_status;
  logic                tl_msg_valid;
  logic [63:0]         tl_msg_addr;
  logic [31:0]         tl_msg_data;
  logic [10:0]         tl_msg_function;
  logic                ring_out_valid;
  logic [47:0]         ring_out_data;

  // Both clocks at the shift period, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  // ==========================================================================
  // Design
  // ==========================================================================
  // Resets are held, since with scan_en high every flop takes its scan input.
  msix_top dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .evt_valid       (16'h0),
    .evt_ready       (evt_ready),
    .evt_function    (176'h0),
    .evt_vector      (96'h0),
    .tl_req_valid    (1'b0),
    .tl_req_ready    (tl_req_ready),
    .tl_req_write    (1'b0),
    .tl_req_space    (2'h0),
    .tl_req_function (11'h0),
    .tl_req_offset   (7'h0),
    .tl_req_be       (8'h0),
    .tl_req_data     (64'h0),
    .tl_req_tag      (8'h0),
    .tl_cpl_valid    (tl_cpl_valid),
    .tl_cpl_ready    (1'b0),
    .tl_cpl_data     (tl_cpl_data),
    .tl_cpl_tag      (tl_cpl_tag),
    .tl_cpl_status   (tl_cpl_status),
    .tl_msg_valid    (tl_msg_valid),
    .tl_msg_ready    (1'b0),
    .tl_msg_addr     (tl_msg_addr),
    .tl_msg_data     (tl_msg_data),
    .tl_msg_function (tl_msg_function),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_data    (48'h0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain gets its own pseudo-random stream, seeded with the chain
  // number, so that a chain which carries another chain's data is told apart
  // from one that shifts.
  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  logic [31:0]       state [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h5CA0_0000 | 32'(c + 1);
      for (int t = 0; t < CYCLES; t++) begin
        state[c] = next_state(state[c]);
        sent[c][t] = state[c][0];
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================
  // scan_in changes and scan_out is sampled at the falling edge, so the value
  // sent in cycle t leaves a chain of n flops in cycle t + n - 1.
  int failures = 0;

  initial begin
    #(0.1);
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = sent[c][0];
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
        if (t + 1 < CYCLES)
          scan_in[c] = sent[c][t + 1];
      end
    end
    for (int c = 0; c < CHAINS; c++)
      check_chain(c);
    $display("SCAN %0d of %0d chains shift in %0d cycles of %0.1f ns", CHAINS - failures, CHAINS, CYCLES, PERIOD);
    $finish;
  end

  // ==========================================================================
  // Length and inversion of one chain
  // ==========================================================================
  // The last WINDOW samples are matched against every length up to LONGEST;
  // the one match found must then hold from the first cycle that it covers.
  task automatic check_chain(int c);
    int length;
    int found;
    bit inverted;
    int errors;
    int source;
    length = 0;
    found = 0;
    inverted = 1'b0;
    for (int n = 1; n <= LONGEST; n++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if ((seen[c][LONGEST +: WINDOW] ^ {WINDOW{polarity[0]}}) == sent[c][LONGEST - n + 1 +: WINDOW]) begin
          length = n;
          inverted = polarity[0];
          found++;
        end
      end
    end

    if (found != 1) begin
      source = -1;
      for (int other = 0; other < CHAINS; other++)
        for (int n = 1; n <= LONGEST; n++)
          if ((seen[c][LONGEST +: WINDOW] == sent[other][LONGEST - n + 1 +: WINDOW]) ||
              (~seen[c][LONGEST +: WINDOW] == sent[other][LONGEST - n + 1 +: WINDOW]))
            source = other;
      if (source >= 0 && source != c)
        $display("SCAN chain %0d carries the pattern of chain %0d", c, source);
      $display("SCAN chain %0d no shift (%0d matching lengths)", c, found);
      failures++;
      return;
    end

    errors = 0;
    for (int t = length - 1; t < CYCLES; t++)
      if ((seen[c][t] ^ inverted) != sent[c][t - length + 1])
        errors++;
    if (errors != 0) begin
      $display("SCAN chain %0d no shift (%0d errors after the first %0d cycles)", c, errors, length);
      failures++;
      return;
    end
    if (inverted)
      $display("SCAN chain %0d length %0d inverted", c, length);
    else
      $display("SCAN chain %0d length %0d true", c, length);
  endtask

endmodule
