// ============================================================================
// msix_ring_reset.sv : ring-domain reset and core reset view
// ============================================================================

module msix_ring_reset (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic core_rst_n,
  output logic ring_logic_rst_n,
  output logic ring_core_rst_n
);

  // The ring logic is small enough at 100 MHz to take the synchronizer
  // output without a distribution stage
  sync_2ff u_ring_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_logic_rst_n)
  );

  // Core reset as seen by the ring client
  sync_2ff u_core_sync (
    .clk      (ring_clk),
    .async_in (core_rst_n),
    .sync_out (ring_core_rst_n)
  );

endmodule
