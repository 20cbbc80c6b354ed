// ============================================================================
// msix_completion.sv : read completion assembly, ordering and buffer
// ============================================================================

module msix_completion
  import msix_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cpl_valid,
  input  logic [7:0]   cpl_tag,
  input  logic [1:0]   cpl_kind,
  input  logic [1:0]   cpl_bank,
  input  logic [4:0]   cpl_pair_shift,
  input  logic         cpl_is_pf,
  input  logic         cpl_enable,
  input  logic         cpl_fmask,
  input  logic [255:0] bank_data,
  input  logic [3:0]   bank_error,

  input  logic [3:0]   msg_push,
  input  logic [3:0]   msg_transfer,

  output logic         tl_cpl_valid,
  input  logic         tl_cpl_ready,
  output logic [63:0]  tl_cpl_data,
  output logic [7:0]   tl_cpl_tag,
  output logic         tl_cpl_status,

  output logic         credit_cpl
);

  // Bits to hold 0 to maximum
  function automatic int count_bits(input int maximum);
    int width;
    width = 1;
    for (int w = 1; w < 31; w++) begin
      if ((1 << w) <= maximum) begin
        width = w + 1;
      end
    end
    return width;
  endfunction

  // A bank holds at most its queue, its spare slots and two entries of the
  // merge buffer between msg_push and the transfer at tl_msg
  localparam int AHEAD_WIDTH   = count_bits(QUEUE_DEPTH + QUEUE_SPARE + 2);
  localparam int QUEUE_ENTRIES = CPL_CREDITS - 1;

  typedef logic [AHEAD_WIDTH-1:0] ahead_t;
  typedef ahead_t [3:0]           bank_ahead_t;

  // A transfer of a bank's message retires one message ahead, if any is left
  function automatic bank_ahead_t count_down(input bank_ahead_t counts, input logic [3:0] retired);
    bank_ahead_t result;
    for (int b = 0; b < 4; b++) begin
      result[b] = counts[b];
      if (retired[b] && (counts[b] != '0)) begin
        result[b] = counts[b] - 1'b1;
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Messages outstanding per bank
  // --------------------------------------------------------------------------
  // Transfers at tl_msg are registered before they reach any counter, which
  // takes tl_msg_ready off the release path. Every counter sees each transfer
  // one cycle late, so a completion leaves one cycle later than it could.
  logic [3:0]  transfer;
  bank_ahead_t outstanding;
  bank_ahead_t outstanding_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer <= '0;
    end else begin
      transfer <= msg_transfer;
    end
  end

  // Counts msg_push minus transfers, so it covers the bank queue and the
  // merge buffer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      outstanding_next[b] = outstanding[b] + ahead_t'(msg_push[b]) - ahead_t'(transfer[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // --------------------------------------------------------------------------
  // Data select
  // --------------------------------------------------------------------------
  logic [63:0] table_data;
  logic        table_error;
  logic [63:0] pba_data;
  logic [10:0] size_field;
  logic [63:0] control_word;
  logic [63:0] select_data;
  logic        select_status;
  logic [4:0]  select_pair_shift;
  logic        select_full_word;

  assign table_data  = bank_data[64*cpl_bank +: 64];
  assign table_error = bank_error[cpl_bank];

  // Control word: Enable, Function Mask and table size minus one
  assign size_field   = cpl_is_pf ? 11'(PF_VECTORS - 1) : 11'(VF_VECTORS - 1);
  assign control_word = {48'd0, cpl_enable, cpl_fmask, 3'd0, size_field};

  // PBA interleave: bit 4j+b comes from bit j of bank b
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      for (int b = 0; b < 4; b++) begin
        pba_data[4*j+b] = bank_data[64*b+j];
      end
    end
  end

  always_comb begin
    select_data       = '0;
    select_status     = 1'b0;
    select_pair_shift = '0;
    select_full_word  = 1'b1;
    case (cpl_kind)
      CPL_TABLE: begin
        select_data   = table_data;
        select_status = table_error;
      end
      CPL_PBA: begin
        select_data       = pba_data;
        select_pair_shift = cpl_pair_shift;
        select_full_word  = cpl_is_pf;
      end
      CPL_LOCAL: begin
        select_data = control_word;
      end
      default: begin
        select_status = 1'b1;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Capture stage
  // --------------------------------------------------------------------------
  logic         capture_valid;
  logic         capture_clk;
  logic [63:0]  capture_data;
  logic         capture_status;
  logic [7:0]   capture_tag;
  logic [4:0]   capture_pair_shift;
  logic         capture_full_word;
  bank_ahead_t  capture_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= cpl_valid;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (cpl_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Messages pushed at the read's own decide edge are counted too. Only one
  // operation decides per cycle, so there are none, and counting them would
  // only hold the completion longer.
  always_ff @(posedge capture_clk) begin
    capture_data       <= select_data;
    capture_status     <= select_status;
    capture_tag        <= cpl_tag;
    capture_pair_shift <= select_pair_shift;
    capture_full_word  <= select_full_word;
    capture_ahead      <= outstanding_next;
  end

  // --------------------------------------------------------------------------
  // PBA shift and count mask
  // --------------------------------------------------------------------------
  // The PF's 64 pending bits fill the word, and a VF keeps its two.
  logic [63:0]  shifted_data;
  logic [63:0]  count_mask;
  logic [63:0]  new_data;
  bank_ahead_t  new_ahead;

  assign shifted_data = capture_data >> {capture_pair_shift, 1'b0};
  assign count_mask   = capture_full_word ? {64{1'b1}} : ~({64{1'b1}} << VF_VECTORS);
  assign new_data     = shifted_data & count_mask;

  assign new_ahead = count_down(capture_ahead, transfer);

  // --------------------------------------------------------------------------
  // Completion buffer
  // --------------------------------------------------------------------------
  // The buffer is a head register, which drives tl_cpl, and a queue of the
  // remaining entries behind it. The front end holds one credit per entry,
  // so a new completion always finds room. tl_cpl_ready only enables the
  // head register's clock and selects the next release state, which keeps
  // it off the wide data selects.
  // A new completion is always written into the free queue slot at the write
  // pointer, even when it goes straight to the head. The slot then stays
  // free, and the write needs no term from tl_cpl_ready.
  logic                            pop;
  logic                            head_free;
  logic                            queue_empty;
  logic                            dequeue;
  logic                            enqueue;
  logic                            head_valid;
  logic                            head_clk;
  logic [63:0]                     head_data;
  logic [7:0]                      head_tag;
  logic                            head_status;
  bank_ahead_t                     head_ahead;
  logic [QUEUE_ENTRIES-1:0]        read_select;
  logic [QUEUE_ENTRIES-1:0]        write_select;
  logic [QUEUE_ENTRIES:0]          queue_fill;
  wire  [QUEUE_ENTRIES-1:0][63:0]  queue_data;
  wire  [QUEUE_ENTRIES-1:0][7:0]   queue_tag;
  wire  [QUEUE_ENTRIES-1:0]        queue_status;
  bank_ahead_t [QUEUE_ENTRIES-1:0] queue_ahead;
  bank_ahead_t [QUEUE_ENTRIES-1:0] queue_counted;
  logic [63:0]                     oldest_data;
  logic [7:0]                      oldest_tag;
  logic                            oldest_status;
  bank_ahead_t                     oldest_ahead;

  assign pop         = tl_cpl_valid && tl_cpl_ready;
  assign head_free   = !head_valid || pop;
  assign queue_empty = queue_fill[0];
  assign dequeue     = head_free && !queue_empty;
  assign enqueue     = capture_valid && !(head_free && queue_empty);

  // Oldest queued entry
  always_comb begin
    oldest_data   = '0;
    oldest_tag    = '0;
    oldest_status = 1'b0;
    oldest_ahead  = '0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      queue_counted[i] = count_down(queue_ahead[i], transfer);
      if (read_select[i]) begin
        oldest_data   = queue_data[i];
        oldest_tag    = queue_tag[i];
        oldest_status = queue_status[i];
        oldest_ahead  = queue_counted[i];
      end
    end
  end

  // Queue occupancy as a one-hot count, pointers as one-hot rings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_fill   <= {{QUEUE_ENTRIES{1'b0}}, 1'b1};
      read_select  <= {{(QUEUE_ENTRIES-1){1'b0}}, 1'b1};
      write_select <= {{(QUEUE_ENTRIES-1){1'b0}}, 1'b1};
    end else begin
      if (enqueue && !dequeue) begin
        queue_fill <= {queue_fill[QUEUE_ENTRIES-1:0], 1'b0};
      end else if (dequeue && !enqueue) begin
        queue_fill <= {1'b0, queue_fill[QUEUE_ENTRIES:1]};
      end
      if (dequeue) begin
        read_select <= {read_select[QUEUE_ENTRIES-2:0], read_select[QUEUE_ENTRIES-1]};
      end
      if (enqueue) begin
        write_select <= {write_select[QUEUE_ENTRIES-2:0], write_select[QUEUE_ENTRIES-1]};
      end
    end
  end

  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_queue
    logic        entry_clk;
    logic [63:0] held_data;
    logic [7:0]  held_tag;
    logic        held_status;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (capture_valid && write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_data   <= new_data;
      held_tag    <= capture_tag;
      held_status <= capture_status;
    end

    assign queue_data[i]   = held_data;
    assign queue_tag[i]    = held_tag;
    assign queue_status[i] = held_status;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (capture_valid && write_select[i]) begin
        queue_ahead[i] <= new_ahead;
      end else begin
        queue_ahead[i] <= queue_counted[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head entry
  // --------------------------------------------------------------------------
  logic        fill_valid;
  bank_ahead_t fill_ahead;
  bank_ahead_t kept_ahead;
  logic        release_next;

  assign fill_valid = !queue_empty || capture_valid;
  assign fill_ahead = queue_empty ? new_ahead : oldest_ahead;
  assign kept_ahead = count_down(head_ahead, transfer);

  // Released only when no message counted ahead of it remains
  assign release_next = head_free ? (fill_valid && (fill_ahead == '0)) : (head_valid && (kept_ahead == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      tl_cpl_valid <= 1'b0;
      credit_cpl   <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= fill_valid;
      end
      tl_cpl_valid <= release_next;
      credit_cpl   <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_ahead <= fill_ahead;
    end else begin
      head_ahead <= kept_ahead;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free && fill_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (queue_empty) begin
      head_data   <= new_data;
      head_tag    <= capture_tag;
      head_status <= capture_status;
    end else begin
      head_data   <= oldest_data;
      head_tag    <= oldest_tag;
      head_status <= oldest_status;
    end
  end

  // --------------------------------------------------------------------------
  // Completion port
  // --------------------------------------------------------------------------
  assign tl_cpl_data   = head_data;
  assign tl_cpl_tag    = head_tag;
  assign tl_cpl_status = head_status;

endmodule
