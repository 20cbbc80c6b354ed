// ============================================================================
// msix_arbiter.sv : 17-way round robin and grant register
// ============================================================================

module msix_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // Requests: engines 0 to 15, shared slot 16
  input  logic [16:0] request,
  input  logic        shared_select,

  output logic [16:0] grant,

  // Grant register: sources 0 to 15 engines, 16 request path, 17 sweep
  output logic        grant_valid,
  output logic [17:0] grant_source
);

  localparam int SLOTS        = 17;
  localparam int PREFIX_STEPS = 5;

  // --------------------------------------------------------------------------
  // Priority search
  // --------------------------------------------------------------------------
  // Requests above the last grant are searched first. The prefix ORs that
  // find the first request also give the next mask, so the mask update is
  // no deeper than the grant.
  logic [SLOTS-1:0] priority_mask;
  logic [SLOTS-1:0] masked_request;
  logic [SLOTS-1:0] masked_below;
  logic [SLOTS-1:0] request_below;
  logic [SLOTS-1:0] masked_grant;
  logic [SLOTS-1:0] plain_grant;
  logic             masked_any;
  logic             request_any;

  assign masked_request = request & priority_mask;
  assign masked_any     = |masked_request;
  assign request_any    = |request;

  // Exclusive prefix OR, spans 1, 2, 4, 8 and 16
  always_comb begin
    masked_below  = masked_request << 1;
    request_below = request << 1;
    for (int step = 0; step < PREFIX_STEPS; step++) begin
      masked_below  = masked_below | (masked_below << (1 << step));
      request_below = request_below | (request_below << (1 << step));
    end
  end

  assign masked_grant = masked_request & ~masked_below;
  assign plain_grant  = request & ~request_below;
  assign grant        = masked_any ? masked_grant : plain_grant;

  // --------------------------------------------------------------------------
  // Mask and grant register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
      grant_valid   <= 1'b0;
    end else begin
      if (request_any) begin
        priority_mask <= masked_any ? masked_below : request_below;
      end
      grant_valid <= request_any;
    end
  end

  always_ff @(posedge clk) begin
    grant_source <= {grant[16] & ~shared_select, grant[16] & shared_select, grant[15:0]};
  end

endmodule
