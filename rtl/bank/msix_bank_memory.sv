// ============================================================================
// msix_bank_memory.sv : table SRAM pairs, read select and write-back
// ============================================================================

module msix_bank_memory
  import msix_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Read request (E4, sampled by the SRAMs at E5)
  input  logic        e4_reads,
  input  logic [9:0]  e4_entry,

  // Read select (E5)
  input  logic        e5_reads,
  input  logic [1:0]  e5_pair,

  // Write-back from the decide register (written at E8)
  input  logic        writeback_valid,
  input  logic        writeback_qword,
  input  logic [9:0]  writeback_entry,
  input  logic [63:2] writeback_address,
  input  logic [31:0] writeback_data,
  input  logic        writeback_mask,
  input  logic [2:0]  writeback_bad,

  // Read-data register (E6)
  output logic [63:2] stored_address,
  output logic [31:0] stored_data,
  output logic        stored_mask,
  output logic [2:0]  stored_bad
);

  // --------------------------------------------------------------------------
  // Initialization sweep
  // --------------------------------------------------------------------------
  // Every row of all eight SRAMs is written with its reset value, one row per
  // cycle, starting at the first edge after reset is released.
  logic       init_active;
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row    <= 8'd0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hff) begin
        init_active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write-back words
  // --------------------------------------------------------------------------
  // A group recorded bad is written with its parity bit inverted.
  logic        parity_low;
  logic        parity_high;
  logic        parity_data;
  logic [63:0] writeback_address_word;
  logic [33:0] writeback_data_word;

  assign parity_low  = (^writeback_address[32:2]) ^ writeback_bad[0];
  assign parity_high = (^writeback_address[63:33]) ^ writeback_bad[1];
  assign parity_data = (^{writeback_mask, writeback_data}) ^ writeback_bad[2];

  assign writeback_address_word = {parity_high, writeback_address[63:33], parity_low, writeback_address[32:2]};
  assign writeback_data_word    = {parity_data, writeback_mask, writeback_data};

  // --------------------------------------------------------------------------
  // Port control
  // --------------------------------------------------------------------------
  // Priority: initialization, then write-back, then read. The slot rule keeps
  // reads away from the write-back edge.
  logic        write_address_word;
  logic        write_data_word;
  logic        address_write_enable;
  logic        data_write_enable;
  logic [7:0]  row;
  logic [7:0]  writeback_row;
  logic [7:0]  read_row;
  logic [1:0]  writeback_pair;
  logic [1:0]  read_pair;
  logic        read_request;
  logic [63:0] address_write_word;
  logic [33:0] data_write_word;

  assign write_address_word = writeback_valid && !writeback_qword;
  assign write_data_word    = writeback_valid && writeback_qword;
  assign read_request       = e4_reads && !writeback_valid;

  assign address_write_enable = init_active || write_address_word;
  assign data_write_enable    = init_active || write_data_word;

  assign writeback_pair = writeback_entry[9:8];
  assign writeback_row  = writeback_entry[7:0];
  assign read_pair      = e4_entry[9:8];
  assign read_row       = e4_entry[7:0];

  always_comb begin
    if (init_active) begin
      row = init_row;
    end else if (writeback_valid) begin
      row = writeback_row;
    end else begin
      row = read_row;
    end
  end

  assign address_write_word = init_active ? ADDRESS_WORD_INIT : writeback_address_word;
  assign data_write_word    = init_active ? DATA_WORD_INIT : writeback_data_word;

  // --------------------------------------------------------------------------
  // SRAM pairs
  // --------------------------------------------------------------------------
  logic [3:0][63:0] address_read_word;
  logic [3:0][33:0] data_read_word;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic address_enable;
    logic data_enable;
    logic pair_read;

    assign pair_read      = read_request && read_pair == 2'(pair);
    assign address_enable = init_active || (write_address_word && writeback_pair == 2'(pair)) || pair_read;
    assign data_enable    = init_active || (write_data_word && writeback_pair == 2'(pair)) || pair_read;

    msix_sram_256x64 u_address_sram (
      .clk          (clk),
      .enable       (address_enable),
      .write_enable (address_write_enable),
      .address      (row),
      .write_data   (address_write_word),
      .read_data    (address_read_word[pair])
    );

    msix_sram_256x34 u_data_sram (
      .clk          (clk),
      .enable       (data_enable),
      .write_enable (data_write_enable),
      .address      (row),
      .write_data   (data_write_word),
      .read_data    (data_read_word[pair])
    );
  end

  // --------------------------------------------------------------------------
  // Read select and read-data register (E6)
  // --------------------------------------------------------------------------
  // Parity is checked here on the raw word, so the decide stage sees only
  // one bad flag per group.
  logic [63:0] address_selected;
  logic [33:0] data_selected;
  logic        read_clk;

  assign address_selected = address_read_word[e5_pair];
  assign data_selected    = data_read_word[e5_pair];

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (e5_reads),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    stored_address <= {address_selected[62:32], address_selected[30:0]};
    stored_data    <= data_selected[31:0];
    stored_mask    <= data_selected[32];
    stored_bad[0]  <= ^address_selected[31:0];
    stored_bad[1]  <= ^address_selected[63:32];
    stored_bad[2]  <= ^data_selected;
  end

endmodule
