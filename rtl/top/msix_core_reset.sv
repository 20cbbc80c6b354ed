// ============================================================================
// msix_core_reset.sv : core reset synchronizer and distribution
// ============================================================================

module msix_core_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       frontend_rst_n,
  output logic [3:0] bank_rst_n,
  output logic       top_rst_n,
  output logic       ring_copy_rst_n
);

  logic synced_rst_n;

  sync_2ff u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (synced_rst_n)
  );

  // Distribution stage
  // Every destination gets its own register behind the synchronizer, so the
  // partitions and the top's logic all leave reset at the same edge.
  // The ring copy is taken from the same stage, so the ring domain never sees
  // the core out of reset before the core logic is.
  always_ff @(posedge clk) begin
    frontend_rst_n  <= synced_rst_n;
    bank_rst_n      <= {4{synced_rst_n}};
    top_rst_n       <= synced_rst_n;
    ring_copy_rst_n <= synced_rst_n;
  end

endmodule
