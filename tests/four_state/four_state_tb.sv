// ============================================================================
// four_state_tb.sv : control outputs known after reset (Icarus)
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  reg          clk;
  reg          rst_n;
  reg  [15:0]  evt_valid;
  wire [15:0]  evt_ready;
  reg  [175:0] evt_function;
  reg  [95:0]  evt_vector;
  reg          tl_req_valid;
  wire         tl_req_ready;
  reg          tl_req_write;
  reg  [1:0]   tl_req_space;
  reg  [10:0]  tl_req_function;
  reg  [6:0]   tl_req_offset;
  reg  [7:0]   tl_req_be;
  reg  [63:0]  tl_req_data;
  reg  [7:0]   tl_req_tag;
  wire         tl_cpl_valid;
  reg          tl_cpl_ready;
  wire [63:0]  tl_cpl_data;
  wire [7:0]   tl_cpl_tag;
  wire         tl_cpl_status;
  wire         tl_msg_valid;
  reg          tl_msg_ready;
  wire [63:0]  tl_msg_addr;
  wire [31:0]  tl_msg_data;
  wire [10:0]  tl_msg_function;
  reg          ring_clk;
  reg          ring_rst_n;
  reg          ring_in_valid;
  reg  [47:0]  ring_in_data;
  wire         ring_out_valid;
  wire [47:0]  ring_out_data;
  reg          scan_en;
  reg  [23:0]  scan_in;
  wire [23:0]  scan_out;

  msix_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_function    (evt_function),
    .evt_vector      (evt_vector),
    .tl_req_valid    (tl_req_valid),
    .tl_req_ready    (tl_req_ready),
    .tl_req_write    (tl_req_write),
    .tl_req_space    (tl_req_space),
    .tl_req_function (tl_req_function),
    .tl_req_offset   (tl_req_offset),
    .tl_req_be       (tl_req_be),
    .tl_req_data     (tl_req_data),
    .tl_req_tag      (tl_req_tag),
    .tl_cpl_valid    (tl_cpl_valid),
    .tl_cpl_ready    (tl_cpl_ready),
    .tl_cpl_data     (tl_cpl_data),
    .tl_cpl_tag      (tl_cpl_tag),
    .tl_cpl_status   (tl_cpl_status),
    .tl_msg_valid    (tl_msg_valid),
    .tl_msg_ready    (tl_msg_ready),
    .tl_msg_addr     (tl_msg_addr),
    .tl_msg_data     (tl_msg_data),
    .tl_msg_function (tl_msg_function),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #0.5555 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  integer errors;
  integer checked;
  reg     core_judged;
  reg     ring_judged;

  always @(negedge clk) begin
    if (core_judged) begin
      checked = checked + 1;
      if ($isunknown(evt_ready))
        report("evt_ready", {112'd0, evt_ready});
      if ($isunknown(tl_req_ready))
        report("tl_req_ready", {127'd0, tl_req_ready});
      if ($isunknown(tl_cpl_valid))
        report("tl_cpl_valid", {127'd0, tl_cpl_valid});
      if ($isunknown(tl_msg_valid))
        report("tl_msg_valid", {127'd0, tl_msg_valid});
    end
  end

  always @(negedge ring_clk) begin
    if (ring_judged && $isunknown(ring_out_valid))
      report("ring_out_valid", {127'd0, ring_out_valid});
  end

  task report(input [8*16-1:0] name, input [127:0] value);
    begin
      errors = errors + 1;
      if (errors <= 10)
        $display("FOUR_STATE FAIL at %0.3f ns: %0s is %b", $realtime, name, value[15:0]);
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task ring_frame(input [1:0] kind, input [5:0] node, input [7:0] address, input [31:0] data);
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = {kind, node, address, data};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
    end
  endtask

  task request(input write, input [1:0] space, input [10:0] fn, input [6:0] offset, input [63:0] data);
    begin
      @(negedge clk);
      tl_req_valid    = 1'b1;
      tl_req_write    = write;
      tl_req_space    = space;
      tl_req_function = fn;
      tl_req_offset   = offset;
      tl_req_be       = 8'hFF;
      tl_req_data     = data;
      tl_req_tag      = tl_req_tag + 8'd1;
      @(posedge clk);
      while (tl_req_ready !== 1'b1)
        @(posedge clk);
      @(negedge clk);
      tl_req_valid = 1'b0;
    end
  endtask

  initial begin
    errors          = 0;
    checked         = 0;
    core_judged     = 1'b0;
    ring_judged     = 1'b0;
    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    evt_valid       = 16'd0;
    evt_function    = 176'd0;
    evt_vector      = 96'd0;
    tl_req_valid    = 1'b0;
    tl_req_write    = 1'b0;
    tl_req_space    = 2'd0;
    tl_req_function = 11'd0;
    tl_req_offset   = 7'd0;
    tl_req_be       = 8'd0;
    tl_req_data     = 64'd0;
    tl_req_tag      = 8'd0;
    tl_cpl_ready    = 1'b1;
    tl_msg_ready    = 1'b1;
    ring_in_valid   = 1'b0;
    ring_in_data    = 48'd0;
    scan_en         = 1'b0;
    scan_in         = 24'd0;

    // Reset at its minimum length; outputs are judged once it has acted
    #40.0;
    core_judged = 1'b1;
    ring_judged = 1'b1;
    #41.0;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    // Initialization, then a little traffic of every kind
    repeat (400) @(posedge clk);
    request(1'b1, 2'd2, 11'd0, 7'd0, 64'h8000);
    request(1'b1, 2'd0, 11'd0, 7'd1, 64'h0000_0000_1234_5678);
    request(1'b0, 2'd0, 11'd0, 7'd1, 64'd0);
    request(1'b0, 2'd1, 11'd0, 7'd0, 64'd0);
    @(negedge clk);
    evt_valid    = 16'h0003;
    evt_function = 176'd0;
    evt_vector   = {90'd0, 6'd0};
    @(negedge clk);
    evt_valid = 16'h0000;
    ring_frame(2'd0, 6'd1, 8'h00, 32'd0);
    ring_frame(2'd0, 6'd5, 8'h03, 32'd7);
    repeat (300) @(posedge clk);

    if (checked < 500)
      $display("FOUR_STATE FAIL: only %0d cycles judged", checked);
    else if (errors == 0)
      $display("FOUR_STATE PASS: %0d cycles judged", checked);
    else
      $display("FOUR_STATE FAIL: %0d unknown values", errors);
    $finish;
  end

endmodule
