// ============================================================================
// msix_bank_queue.sv : bank message queue, head register and credits
// ============================================================================

module msix_bank_queue
  import msix_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Message from the decide register
  input  logic        push_valid,
  input  logic        push_credited,
  input  logic [63:2] push_address,
  input  logic [31:0] push_data,
  input  logic [10:0] push_function,

  input  logic        unsent_credit,
  output logic        spare_available,

  output logic        msg_valid,
  input  logic        msg_ready,
  output logic [63:2] msg_addr,
  output logic [31:0] msg_data,
  output logic [10:0] msg_function,

  output logic [1:0]  credit_return
);

  // The head register holds one message, so the slots hold one fewer than
  // the credits and spares together.
  localparam int         SLOTS       = QUEUE_DEPTH + QUEUE_SPARE - 1;
  localparam int         WIDTH       = 1 + 11 + 32 + 62;
  localparam logic [4:0] LAST_SLOT   = 5'(SLOTS - 1);
  localparam logic [2:0] SPARE_LIMIT = 3'(QUEUE_SPARE);

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  // Pointers are a slot index and a lap bit, so equal pointers mean empty
  // slots even when every slot is held. Every push writes the write slot and
  // advances the write pointer, also when the message goes straight to the
  // head; the read pointer then advances with it.
  logic [4:0] write_index;
  logic       write_lap;
  logic [4:0] read_index;
  logic       read_lap;
  logic [5:0] write_advanced;
  logic [5:0] write_next;
  logic [5:0] read_advanced;
  logic       storage_empty;

  always_comb begin
    if (write_index == LAST_SLOT) begin
      write_advanced = {!write_lap, 5'd0};
    end else begin
      write_advanced = {write_lap, write_index + 5'd1};
    end
    if (read_index == LAST_SLOT) begin
      read_advanced = {!read_lap, 5'd0};
    end else begin
      read_advanced = {read_lap, read_index + 5'd1};
    end
  end

  assign write_next = push_valid ? write_advanced : {write_lap, write_index};

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0]            push_payload;
  logic [SLOTS-1:0][WIDTH-1:0] slot_payload;
  logic [WIDTH-1:0]            oldest_payload;

  assign push_payload = {push_credited, push_function, push_data, push_address};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] payload;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid && write_index == 5'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      payload <= push_payload;
    end

    assign slot_payload[slot] = payload;
  end

  always_comb begin
    oldest_payload = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (read_index == 5'(slot)) begin
        oldest_payload = oldest_payload | slot_payload[slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pop control
  // --------------------------------------------------------------------------
  // msg_ready arrives with about 300 ps left. Each next state that depends
  // on it is formed twice from flops, for msg_ready high and low, and
  // msg_ready only selects between the two.
  logic load_if_ready;
  logic load_if_wait;
  logic head_load;
  logic empty_if_advanced;
  logic empty_if_held;
  logic empty_if_ready;
  logic empty_if_wait;

  // The head loads when it is free and a message is waiting
  assign load_if_ready = push_valid || !storage_empty;
  assign load_if_wait  = !msg_valid && load_if_ready;
  assign head_load     = msg_ready ? load_if_ready : load_if_wait;

  assign empty_if_advanced = write_next == read_advanced;
  assign empty_if_held     = write_next == {read_lap, read_index};
  assign empty_if_ready    = load_if_ready ? empty_if_advanced : empty_if_held;
  assign empty_if_wait     = load_if_wait ? empty_if_advanced : empty_if_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_lap     <= 1'b0;
      write_index   <= 5'd0;
      read_lap      <= 1'b0;
      read_index    <= 5'd0;
      storage_empty <= 1'b1;
      msg_valid     <= 1'b0;
    end else begin
      {write_lap, write_index} <= write_next;
      storage_empty            <= msg_ready ? empty_if_ready : empty_if_wait;
      msg_valid                <= msg_ready ? load_if_ready : (msg_valid || load_if_ready);
      if (head_load) begin
        {read_lap, read_index} <= read_advanced;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------
  // A push with the slots empty goes straight to the head.
  logic             head_clk;
  logic             head_credited;
  logic [WIDTH-1:0] head_source;

  assign head_source = storage_empty ? push_payload : oldest_payload;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_credited, msg_function, msg_data, msg_addr} <= head_source;
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // Credit-free messages (table-write replays) are counted from the decide
  // register to the pop; a spare slot is free while fewer than QUEUE_SPARE
  // are held. The count ignores a pop in the same cycle, which only delays
  // a replay and keeps msg_ready off the decide path.
  logic       arriving_uncredited;
  logic       popped_credit;
  logic [1:0] uncredited_count;
  logic [1:0] uncredited_if_wait;
  logic [1:0] uncredited_if_ready;
  logic [1:0] return_if_ready;
  logic [1:0] return_if_wait;

  assign arriving_uncredited = push_valid && !push_credited;
  assign popped_credit       = msg_valid && head_credited;

  assign uncredited_if_wait  = uncredited_count + {1'b0, arriving_uncredited};
  assign uncredited_if_ready = (msg_valid && !head_credited) ? uncredited_if_wait - 2'd1 : uncredited_if_wait;

  assign return_if_ready = {popped_credit && unsent_credit, popped_credit ^ unsent_credit};
  assign return_if_wait  = {1'b0, unsent_credit};

  assign spare_available = ({1'b0, uncredited_count} + {2'b00, arriving_uncredited}) < SPARE_LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncredited_count <= 2'd0;
      credit_return    <= 2'd0;
    end else begin
      uncredited_count <= msg_ready ? uncredited_if_ready : uncredited_if_wait;
      credit_return    <= msg_ready ? return_if_ready : return_if_wait;
    end
  end

endmodule
