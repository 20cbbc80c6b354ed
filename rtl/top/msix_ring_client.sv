// ============================================================================
// msix_ring_client.sv : register ring node and request handshake
// ============================================================================

module msix_ring_client
  import msix_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic        request_bit,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // --------------------------------------------------------------------------
  // Incoming frame
  // --------------------------------------------------------------------------
  logic [1:0]  in_kind;
  logic [5:0]  in_node;
  logic [7:0]  in_address;
  logic [31:0] in_data;
  logic        for_node;
  logic        pass;
  logic        accept;
  logic        reject;

  assign in_kind    = ring_in_data[47:46];
  assign in_node    = ring_in_data[45:40];
  assign in_address = ring_in_data[39:32];
  assign in_data    = ring_in_data[31:0];

  // Requests carry kind 0 or 1
  assign for_node = ring_in_valid && !in_kind[1] && (in_node == RING_NODE);
  assign pass     = ring_in_valid && !for_node;

  // --------------------------------------------------------------------------
  // Access state
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    START   = 2'd1,
    WAIT    = 2'd2,
    RESPOND = 2'd3
  } state_t;

  state_t state;
  logic   acknowledge_synced;
  logic   capture;
  logic   access_error;
  logic   send_response;

  sync_2ff u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_synced)
  );

  assign accept        = for_node && (state == IDLE) && core_rst_n;
  assign reject        = for_node && !accept;
  assign capture       = (state == WAIT) && acknowledge_synced;
  assign send_response = (state == RESPOND) && !ring_in_valid;

  // A new access raises request only after the previous acknowledge has
  // dropped. It can still be high with a slow core clock, or after a ring
  // reset cut an access short.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= START;
          end
        end
        START: begin
          if (!acknowledge_synced) begin
            state   <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_synced) begin
            state   <= RESPOND;
            request <= 1'b0;
          end
        end
        default: begin
          if (send_response) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Any sight of the core reset between acceptance and the response makes it
  // an error response
  always_ff @(posedge ring_clk) begin
    if (!rst_n || accept) begin
      access_error <= 1'b0;
    end else if (state != IDLE) begin
      access_error <= access_error || !core_rst_n || (capture && response_error);
    end
  end

  // --------------------------------------------------------------------------
  // Held request
  // --------------------------------------------------------------------------
  // The write data register is reused for the read data of the response.
  logic        data_load;
  logic        data_clk;
  logic [31:0] frame_data;

  assign data_load = accept || (capture && !request_write);

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      request_write   <= in_kind[0];
      request_address <= in_address;
    end
  end

  assign request_bit = frame_data[0];

  clock_gate u_data_gate (
    .clk         (ring_clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (accept) begin
      frame_data <= in_data;
    end else begin
      frame_data <= response_data;
    end
  end

  // --------------------------------------------------------------------------
  // Outgoing frame
  // --------------------------------------------------------------------------
  logic        out_load;
  logic        out_clk;
  logic [1:0]  response_kind;
  logic [31:0] reject_data;

  assign out_load      = pass || reject || send_response;
  assign response_kind = access_error ? RING_RESP_ERROR : RING_RESP_OK;
  assign reject_data   = in_kind[0] ? in_data : 32'd0;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= out_load;
    end
  end

  clock_gate u_out_gate (
    .clk         (ring_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // A rejected request is answered in the slot that it leaves free
  always_ff @(posedge out_clk) begin
    if (pass) begin
      ring_out_data <= ring_in_data;
    end else if (reject) begin
      ring_out_data <= {RING_RESP_ERROR, RING_NODE, in_address, reject_data};
    end else begin
      ring_out_data <= {response_kind, RING_NODE, request_address, frame_data};
    end
  end

endmodule
