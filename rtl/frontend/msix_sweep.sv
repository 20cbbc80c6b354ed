// ============================================================================
// msix_sweep.sv : replay sweep over unmasked functions
// ============================================================================

module msix_sweep
  import msix_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Sweep requests
  input  logic        push,
  input  logic [10:0] push_function,
  input  logic [3:0]  credit_defer,

  // Arbitration
  input  logic [3:0]  blocked_next,
  output logic        request,
  input  logic        grant,

  // Dispatch result of the oldest granted replay
  input  logic        rewind,
  input  logic [10:0] rewind_function,
  input  logic [5:0]  rewind_vector,
  input  logic        rewind_is_pf,
  input  logic        done,

  // Replay granted at the last edge
  output logic [10:0] granted_function,
  output logic [5:0]  granted_vector,
  output logic        granted_is_pf,
  output logic        granted_last
);

  localparam int QUEUE = 4;

  // ==========================================================================
  // Function queue
  // ==========================================================================
  logic [QUEUE-1:0][10:0] queue_function;
  logic [1:0]             queue_read;
  logic [1:0]             queue_write;
  logic [2:0]             queue_count;
  logic [1:0]             queue_slot;
  logic                   queue_accept;
  logic                   queue_overflow;
  logic                   queue_pop;
  logic                   queue_clear;

  // ==========================================================================
  // Job and position
  // ==========================================================================
  logic        job_active;
  logic        job_full;
  logic        full_pending;
  logic [3:0]  defer_seen;
  logic        issued_all;
  logic [10:0] position_function;
  logic [5:0]  position_vector;
  logic        position_is_pf;

  logic        start_full;
  logic        start_queued;
  logic        start;
  logic [10:0] start_function;

  assign start_full     = ~job_active & full_pending;
  assign start_queued   = ~job_active & ~full_pending & (queue_count != 3'd0);
  assign start          = start_full | start_queued;
  assign start_function = start_full ? 11'd0 : queue_function[queue_read];

  // Queue entries present when a full sweep starts are covered by it
  assign queue_pop      = start_queued;
  assign queue_clear    = start_full;
  assign queue_accept   = push & ((queue_count != 3'(QUEUE)) | queue_pop | queue_clear);
  assign queue_overflow = push & ~queue_accept;
  assign queue_slot     = queue_clear ? queue_read : queue_write;

  // --------------------------------------------------------------------------
  // Next position
  // --------------------------------------------------------------------------
  logic        at_last_vector;
  logic        job_last;
  logic [10:0] next_function;
  logic [5:0]  next_vector;
  logic        next_is_pf;

  assign at_last_vector = position_is_pf ? (position_vector == 6'd63) : position_vector[0];
  assign job_last       = at_last_vector & (~job_full | (position_function == 11'(LAST_FUNCTION)));
  assign next_function  = at_last_vector ? position_function + 11'd1 : position_function;
  assign next_vector    = at_last_vector ? 6'd0 : position_vector + 6'd1;
  assign next_is_pf     = ~at_last_vector & position_is_pf;

  // --------------------------------------------------------------------------
  // Request for the next cycle
  // --------------------------------------------------------------------------
  logic [1:0] position_bank;
  logic [1:0] next_bank;
  logic [1:0] rewind_bank;
  logic [1:0] start_bank;
  logic       request_next;

  assign position_bank = {position_is_pf ? position_vector[1] : ~position_function[0], position_vector[0]};
  assign next_bank     = {next_is_pf ? next_vector[1] : ~next_function[0], next_vector[0]};
  assign rewind_bank   = {rewind_is_pf ? rewind_vector[1] : ~rewind_function[0], rewind_vector[0]};
  assign start_bank    = {(start_function != 11'd0) & ~start_function[0], 1'b0};

  always_comb begin
    if (rewind) begin
      request_next = ~blocked_next[rewind_bank];
    end else if (grant) begin
      request_next = ~job_last & ~blocked_next[next_bank];
    end else if (start) begin
      request_next = ~blocked_next[start_bank];
    end else begin
      request_next = job_active & ~issued_all & ~done & ~blocked_next[position_bank];
    end
  end

  // ==========================================================================
  // State update
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read   <= '0;
      queue_write  <= '0;
      queue_count  <= '0;
      job_active   <= 1'b0;
      job_full     <= 1'b0;
      full_pending <= 1'b0;
      defer_seen   <= '0;
      issued_all   <= 1'b0;
      request      <= 1'b0;
    end else begin
      defer_seen <= credit_defer;
      request    <= request_next;

      // Queue
      if (queue_clear) begin
        queue_write <= queue_read + {1'b0, queue_accept};
        queue_count <= {2'd0, queue_accept};
      end else begin
        queue_read  <= queue_read + {1'b0, queue_pop};
        queue_write <= queue_write + {1'b0, queue_accept};
        queue_count <= queue_count - {2'd0, queue_pop} + {2'd0, queue_accept};
      end

      // A deferred replay or a lost queue entry asks for a full sweep
      if (start_full) begin
        full_pending <= 1'b0;
      end else if ((|defer_seen) | queue_overflow) begin
        full_pending <= 1'b1;
      end

      // Job
      if (start) begin
        job_active <= 1'b1;
        job_full   <= start_full;
      end else if (done) begin
        job_active <= 1'b0;
      end

      if (rewind) begin
        issued_all <= 1'b0;
      end else if (grant) begin
        issued_all <= job_last;
      end else if (start) begin
        issued_all <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_accept) begin
      queue_function[queue_slot] <= push_function;
    end
  end

  logic position_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (rewind | grant | start),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rewind) begin
      position_function <= rewind_function;
      position_vector   <= rewind_vector;
      position_is_pf    <= rewind_is_pf;
    end else if (grant) begin
      position_function <= next_function;
      position_vector   <= next_vector;
      position_is_pf    <= next_is_pf;
    end else begin
      position_function <= start_function;
      position_vector   <= 6'd0;
      position_is_pf    <= (start_function == 11'd0);
    end
  end

  // ==========================================================================
  // Granted replay
  // ==========================================================================
  logic granted_clk;

  clock_gate u_granted_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (granted_clk)
  );

  always_ff @(posedge granted_clk) begin
    granted_function <= position_function;
    granted_vector   <= position_vector;
    granted_is_pf    <= position_is_pf;
    granted_last     <= job_last;
  end

endmodule
