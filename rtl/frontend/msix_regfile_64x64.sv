// ============================================================================
// msix_regfile_64x64.sv : function state memory with same-edge bypass
// ============================================================================

module msix_regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic [63:0] macro_data;

  fakeregfile_64x64 u_macro (
    .rdata_out (macro_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .wclk      (clk)
  );

  // --------------------------------------------------------------------------
  // Same-word bypass
  // --------------------------------------------------------------------------
  // The macro returns the old word when one word is read and written at the
  // same edge. The written bits are kept for that one read and merged over
  // the macro output, so the read sees the new bits.
  logic        bypass_load;
  logic        bypass_hit;
  logic        bypass_clk;
  logic [63:0] bypass_data;
  logic [63:0] bypass_mask;

  assign bypass_load = read_enable & write_enable & (read_address == write_address);

  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_load),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= write_data;
    bypass_mask <= write_mask;
  end

  always_ff @(posedge clk) begin
    bypass_hit <= bypass_load;
  end

  assign read_data = bypass_hit ? ((macro_data & ~bypass_mask) | (bypass_data & bypass_mask))
                                : macro_data;

endmodule
