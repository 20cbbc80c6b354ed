// ============================================================================
// msix_request.sv : transaction-layer request capture and decode
// ============================================================================

module msix_request
  import msix_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_done,

  // Request link
  input  logic        tl_req_valid,
  output logic        tl_req_ready,
  input  logic        tl_req_write,
  input  logic [1:0]  tl_req_space,
  input  logic [10:0] tl_req_function,
  input  logic [6:0]  tl_req_offset,
  input  logic [7:0]  tl_req_be,
  input  logic [63:0] tl_req_data,
  input  logic [7:0]  tl_req_tag,

  // Completion credit from the top
  input  logic        credit_cpl,

  // Arbitration
  input  logic [3:0]  blocked_next,
  output logic        request,
  input  logic        grant,

  // Held request, read by the E2 register one edge after its grant
  output logic [2:0]  held_op,
  output logic        held_read,
  output logic [1:0]  held_kind,
  output logic        held_unsupported,
  output logic        held_control_write,
  output logic [10:0] held_function,
  output logic [5:0]  held_vector,
  output logic        held_is_pf,
  output logic        held_qword,
  output logic [7:0]  held_be,
  output logic [63:0] held_data,
  output logic [7:0]  held_tag
);

  // ==========================================================================
  // Capture register
  // ==========================================================================
  logic        capture_valid;
  logic        capture_clk;
  logic        accept;
  logic        move;
  logic        capture_write;
  logic [1:0]  capture_space;
  logic [10:0] capture_function;
  logic [6:0]  capture_offset;
  logic [7:0]  capture_be;
  logic [63:0] capture_data;
  logic [7:0]  capture_tag;

  assign accept = tl_req_valid & tl_req_ready;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_write    <= tl_req_write;
    capture_space    <= tl_req_space;
    capture_function <= tl_req_function;
    capture_offset   <= tl_req_offset;
    capture_be       <= tl_req_be;
    capture_data     <= tl_req_data;
    capture_tag      <= tl_req_tag;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic       decode_is_pf;
  logic       decode_function_exists;
  logic       decode_supported;
  logic [2:0] decode_op;
  logic [1:0] decode_kind;
  logic       decode_control_write;
  logic [1:0] decode_bank;
  logic [3:0] decode_banks;
  logic [5:0] decode_vector;

  assign decode_is_pf           = (capture_function == 11'd0);
  assign decode_function_exists = ~((&capture_function[10:5]) & (|capture_function[4:0]));

  // Range checks
  always_comb begin
    case (capture_space)
      SPACE_TABLE:   decode_supported = decode_function_exists & (decode_is_pf | (capture_offset[6:2] == 5'd0));
      SPACE_PBA:     decode_supported = decode_function_exists & (capture_offset == 7'd0);
      SPACE_CONTROL: decode_supported = decode_function_exists & (capture_offset == 7'd0);
      default:       decode_supported = 1'b0;
    endcase
  end

  // Bank operation and completion kind
  always_comb begin
    decode_op   = OP_NONE;
    decode_kind = CPL_UNSUPPORTED;
    if (decode_supported) begin
      case (capture_space)
        SPACE_TABLE: begin
          decode_op   = capture_write ? OP_TWRITE : OP_TREAD;
          decode_kind = CPL_TABLE;
        end
        SPACE_PBA: begin
          decode_op   = capture_write ? OP_NONE : OP_PBA;
          decode_kind = CPL_PBA;
        end
        default: begin
          decode_op   = OP_NONE;
          decode_kind = CPL_LOCAL;
        end
      endcase
    end
  end

  assign decode_control_write = decode_supported & capture_write & (capture_space == SPACE_CONTROL)
                              & capture_be[1];

  // Table qword 2v or 2v+1 holds vector v, so the offset gives the vector
  assign decode_vector = (capture_space == SPACE_TABLE) ? capture_offset[6:1] : 6'd0;
  assign decode_bank   = {decode_is_pf ? capture_offset[2] : ~capture_function[0], capture_offset[1]};

  // Banks whose SRAM the operation reads, for the slot rule
  always_comb begin
    case (decode_op)
      OP_TWRITE, OP_TREAD: decode_banks = 4'b0001 << decode_bank;
      OP_PBA:              decode_banks = 4'b1111;
      default:             decode_banks = 4'b0000;
    endcase
  end

  // ==========================================================================
  // Held register
  // ==========================================================================
  // The held request stays until the E2 register has read it, one edge
  // after its grant, so the path takes at most one request every two cycles.
  logic       held_valid;
  logic       held_fetch;
  logic       held_clk;
  logic [3:0] held_banks;

  assign move = capture_valid & (~held_valid | held_fetch);

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_op            <= decode_op;
    held_read          <= ~capture_write;
    held_kind          <= decode_kind;
    held_unsupported   <= ~decode_supported;
    held_control_write <= decode_control_write;
    held_function      <= capture_function;
    held_vector        <= decode_vector;
    held_is_pf         <= decode_is_pf;
    held_qword         <= capture_offset[0];
    held_be            <= capture_be;
    held_data          <= capture_data;
    held_tag           <= capture_tag;
    held_banks         <= decode_banks;
  end

  // ==========================================================================
  // Completion slots
  // ==========================================================================
  // A read takes one of the four completion slots when it transfers at
  // tl_req, and credit_cpl frees one after its completion has transferred at
  // tl_cpl, so the count is the reads that the transaction layer has
  // outstanding. A write takes no slot. While every slot is taken,
  // tl_req_ready rises only for a write held at tl_req, which stays there
  // until its transfer (interface specification, section 2).
  logic [2:0] reads_outstanding;
  logic [2:0] reads_next;
  logic       slot_free_next;
  logic       write_waiting;

  assign reads_next     = reads_outstanding + {2'd0, accept & ~tl_req_write} - {2'd0, credit_cpl};
  assign slot_free_next = (reads_next < 3'(CPL_CREDITS));
  assign write_waiting  = tl_req_valid & tl_req_write & ~accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_outstanding <= 3'd0;
    end else begin
      reads_outstanding <= reads_next;
    end
  end

  // ==========================================================================
  // Request for the next cycle
  // ==========================================================================
  // Every accepted read holds a completion slot, so only the slot rule of
  // the banks decides the request.
  logic held_open;
  logic capture_open;
  logic request_next;

  assign held_open    = ~|(held_banks & blocked_next);
  assign capture_open = ~|(decode_banks & blocked_next);
  assign request_next = ~grant & ((held_valid & ~held_fetch) ? held_open : (move & capture_open));

  // ==========================================================================
  // Handshake state
  // ==========================================================================
  logic capture_valid_next;

  assign capture_valid_next = accept | (capture_valid & ~move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      held_valid    <= 1'b0;
      held_fetch    <= 1'b0;
      request       <= 1'b0;
      tl_req_ready  <= 1'b0;
    end else begin
      capture_valid <= capture_valid_next;
      held_valid    <= move | (held_valid & ~held_fetch);
      held_fetch    <= grant;
      request       <= request_next;
      tl_req_ready  <= init_done & ~capture_valid_next & (slot_free_next | write_waiting);
    end
  end

endmodule
