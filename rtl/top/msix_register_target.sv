// ============================================================================
// msix_register_target.sv : core side of the ring register access
// ============================================================================

module msix_register_target
  import msix_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic        request_bit,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  input  logic [15:0] evt_drop_count,
  input  logic [15:0] req_unsupported_count,
  input  logic [15:0] parity_err_count,
  input  logic [15:0] replay_defer_count,
  input  logic        parity_status_valid,
  input  logic [1:0]  parity_status_bank,
  input  logic [9:0]  parity_status_entry,
  input  logic        err_inject_armed,

  output logic        clear_evt_drop,
  output logic        clear_req_unsupported,
  output logic        clear_parity_err,
  output logic        clear_parity_status,
  output logic        clear_replay_defer,
  output logic        err_inject_req
);

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  // The request fields are ring-domain registers held stable while request is
  // high, so they are sampled directly once the request is synchronized.
  logic request_synced;
  logic serve;

  sync_2ff u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_synced)
  );

  assign serve = request_synced && !acknowledge;

  // Acknowledge and the held response have no reset, because a core reset
  // must not clear them while the ring side still waits to sample them.
  // Acknowledge follows the synchronized request, so it clears only when the
  // request is withdrawn.
  always_ff @(posedge clk) begin
    acknowledge <= request_synced;
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (request_address)
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_EVT_DROP: begin
        read_value[15:0] = evt_drop_count;
      end
      REG_REQ_UNSUP: begin
        read_value[15:0] = req_unsupported_count;
      end
      REG_PARITY_ERR: begin
        read_value[15:0] = parity_err_count;
      end
      REG_PARITY_STATUS: begin
        read_value[31]    = parity_status_valid;
        read_value[13:12] = parity_status_bank;
        read_value[9:0]   = parity_status_entry;
      end
      REG_PARITY_INJECT: begin
        read_value[0] = err_inject_armed;
      end
      REG_REPLAY_DEFER: begin
        read_value[15:0] = replay_defer_count;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (serve),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // An access served while the core logic is in reset returns an error. The
  // ring's own view of the core reset lags by a synchronizer, and this flag
  // covers a reset that begins just before the access is served.
  always_ff @(posedge response_clk) begin
    response_data  <= read_value;
    response_error <= !rst_n;
  end

  // --------------------------------------------------------------------------
  // Register write
  // --------------------------------------------------------------------------
  logic write_now;

  assign write_now = serve && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_evt_drop        <= 1'b0;
      clear_req_unsupported <= 1'b0;
      clear_parity_err      <= 1'b0;
      clear_parity_status   <= 1'b0;
      clear_replay_defer    <= 1'b0;
      err_inject_req        <= 1'b0;
    end else begin
      clear_evt_drop        <= write_now && (request_address == REG_EVT_DROP);
      clear_req_unsupported <= write_now && (request_address == REG_REQ_UNSUP);
      clear_parity_err      <= write_now && (request_address == REG_PARITY_ERR);
      clear_parity_status   <= write_now && (request_address == REG_PARITY_STATUS);
      clear_replay_defer    <= write_now && (request_address == REG_REPLAY_DEFER);
      err_inject_req        <= write_now && (request_address == REG_PARITY_INJECT) && request_bit;
    end
  end

endmodule
