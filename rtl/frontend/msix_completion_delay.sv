// ============================================================================
// msix_completion_delay.sv : read descriptor delay from E3 to E7
// ============================================================================

module msix_completion_delay
  import msix_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Descriptor at the dispatch edge (E3)
  input  logic        in_valid,
  input  logic [7:0]  in_tag,
  input  logic [1:0]  in_kind,
  input  logic [1:0]  in_bank,
  input  logic [4:0]  in_pair_shift,
  input  logic        in_is_pf,
  input  logic        in_enable,
  input  logic        in_fmask,

  // Descriptor at the decide edge (E7)
  output logic        cpl_valid,
  output logic [7:0]  cpl_tag,
  output logic [1:0]  cpl_kind,
  output logic [1:0]  cpl_bank,
  output logic [4:0]  cpl_pair_shift,
  output logic        cpl_is_pf,
  output logic        cpl_enable,
  output logic        cpl_fmask
);

  // Registers at E3, E4, E5 and E6; the outputs are the E7 register
  localparam int STAGES = 4;
  localparam int WIDTH  = 20;

  logic [STAGES-1:0]            stage_valid;
  logic [STAGES-1:0][WIDTH-1:0] stage_payload;

  // ==========================================================================
  // Delay stages
  // ==========================================================================
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic             load;
    logic             stage_clk;
    logic             valid;
    logic [WIDTH-1:0] source;
    logic [WIDTH-1:0] payload;

    if (stage == 0) begin : g_first
      assign load   = in_valid;
      assign source = {in_tag, in_kind, in_bank, in_pair_shift, in_is_pf, in_enable, in_fmask};
    end else begin : g_next
      assign load   = stage_valid[stage-1];
      assign source = stage_payload[stage-1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      payload <= source;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= load;
      end
    end

    assign stage_valid[stage]   = valid;
    assign stage_payload[stage] = payload;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic [7:0]  last_tag;
  logic [1:0]  last_kind;
  logic [1:0]  last_bank;
  logic [4:0]  last_pair_shift;
  logic        last_is_pf;
  logic        last_enable;
  logic        last_fmask;
  logic        output_clk;

  assign {last_tag, last_kind, last_bank, last_pair_shift, last_is_pf, last_enable, last_fmask}
      = stage_payload[STAGES-1];

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid[STAGES-1]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cpl_tag        <= last_tag;
    cpl_bank       <= last_bank;
    cpl_pair_shift <= last_pair_shift;
    cpl_is_pf      <= last_is_pf;
    cpl_enable     <= last_enable;
    cpl_fmask      <= last_fmask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_kind  <= CPL_TABLE;
    end else begin
      cpl_valid <= stage_valid[STAGES-1];
      if (stage_valid[STAGES-1]) begin
        cpl_kind <= last_kind;
      end
    end
  end

endmodule
