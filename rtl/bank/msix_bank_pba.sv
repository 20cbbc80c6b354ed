// ============================================================================
// msix_bank_pba.sv : pending-bit flops of the bank's 1,024 entries
// ============================================================================

module msix_bank_pba
  import msix_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Group read (E4, registered at E5)
  input  logic        e4_valid,
  input  logic [5:0]  e4_group,

  // Bit select (E5, registered at E6)
  input  logic        e5_valid,
  input  logic [3:0]  e5_bit,

  // Update from the decide stage (written at E7)
  input  logic        write_enable,
  input  logic [9:0]  write_entry,
  input  logic        write_value,

  output logic        stored_pending,
  output logic [15:0] stored_group
);

  localparam int GROUPS = ENTRIES / 16;

  // --------------------------------------------------------------------------
  // Pending bits
  // --------------------------------------------------------------------------
  // The bits clear from a copy of reset registered here, one cycle behind
  // rst_n, so its 1,088 loads get a whole cycle. No operation reaches them
  // within 256 cycles of reset, so the lag is not visible.
  logic clear;

  always_ff @(posedge clk) begin
    clear <= !rst_n;
  end

  // One clock gate per 16-entry group; clear opens every gate
  logic [GROUPS-1:0][15:0] pending;
  logic [3:0]              write_bit;
  logic [5:0]              write_group;
  logic [15:0]             write_select;

  assign write_bit   = write_entry[3:0];
  assign write_group = write_entry[9:4];

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      write_select[index] = write_bit == 4'(index);
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic        group_enable;
    logic        group_clk;
    logic [15:0] group_bits;

    assign group_enable = clear || (write_enable && write_group == 6'(group));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (clear) begin
        group_bits <= '0;
      end else begin
        group_bits <= (group_bits & ~write_select) | ({16{write_value}} & write_select);
      end
    end

    assign pending[group] = group_bits;
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  // The group is sampled at E5 and the bit at E6. Updates made at E5 and E6
  // by the two ops ahead are forwarded by the decide stage.
  logic        e5_clk;
  logic        e6_clk;
  logic [15:0] e5_group;

  clock_gate u_e5_gate (
    .clk         (clk),
    .enable      (e4_valid),
    .test_enable (scan_en),
    .gated_clk   (e5_clk)
  );

  always_ff @(posedge e5_clk) begin
    e5_group <= pending[e4_group];
  end

  clock_gate u_e6_gate (
    .clk         (clk),
    .enable      (e5_valid),
    .test_enable (scan_en),
    .gated_clk   (e6_clk)
  );

  always_ff @(posedge e6_clk) begin
    stored_pending <= e5_group[e5_bit];
    stored_group   <= e5_group;
  end

endmodule
