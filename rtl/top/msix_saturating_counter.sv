// ============================================================================
// msix_saturating_counter.sv : 16-bit saturating event counter
// ============================================================================

module msix_saturating_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [15:0]           count
);

  logic [15:0] start;
  logic [16:0] sum;
  logic        update;
  logic        counter_clk;

  // Events of the clearing cycle are counted after the clear
  assign start  = clear ? 16'd0 : count;
  assign sum    = {1'b0, start} + {{(17-STEP_WIDTH){1'b0}}, step};
  assign update = clear || (step != '0) || !rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
