// ============================================================================
// msix_tb.sv : self-checking top-level testbench of msix_top
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Macro pins of the banks
// ============================================================================

// The checks bound into the banks and their macros meet here, because a bound
// instance cannot name the bench. Arrays are [bank][column][pair], with
// column 0 the 256x64 and column 1 the 256x34. Bank and pair are read from
// the instance path, which the RTL, the flattened mutants and the netlists
// all keep (u_bank1, g_pair[1]).
package msix_tb_macros;

  bit    attached [4][2][4];
  bit    enable   [4][2][4];
  bit    write    [4][2][4];
  string faults   [$];

  function automatic int number_after(string path, string key);
    int value;
    value = -1;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        for (int j = i + key.len(); j < path.len(); j++) begin
          byte character;
          character = path[j];
          if (character < 8'd48 || character > 8'd57)
            break;
          value = (value < 0 ? 0 : 10 * value) + (character - 8'd48);
        end
        return value;
      end
    end
    return -1;
  endfunction

endpackage

module msix_tb;

  // ==========================================================================
  // Constants of the specification
  // ==========================================================================

`ifdef MSIX_QUEUE_DEPTH
  localparam int          QUEUE_DEPTH       = `MSIX_QUEUE_DEPTH;
`else
  localparam int          QUEUE_DEPTH       = 20;
`endif
  localparam int          VECTORS           = 4096;
  localparam int          LAST_FUNCTION     = 2016;
  localparam logic [1:0]  SPACE_TABLE       = 2'd0;
  localparam logic [1:0]  SPACE_PBA         = 2'd1;
  localparam logic [1:0]  SPACE_CONTROL     = 2'd2;
  localparam int          CONTROL_ENABLE    = 15;
  localparam int          CONTROL_FMASK     = 14;
  localparam logic [5:0]  RING_NODE         = 6'd1;
  localparam logic [1:0]  RING_READ         = 2'd0;
  localparam logic [1:0]  RING_WRITE        = 2'd1;
  localparam logic [1:0]  RING_RESP_OK      = 2'd2;
  localparam logic [1:0]  RING_RESP_ERROR   = 2'd3;
  localparam logic [7:0]  REG_ID            = 8'h00;
  localparam logic [7:0]  REG_EVT_DROP      = 8'h01;
  localparam logic [7:0]  REG_REQ_UNSUP     = 8'h02;
  localparam logic [7:0]  REG_PARITY_ERR    = 8'h03;
  localparam logic [7:0]  REG_PARITY_STATUS = 8'h04;
  localparam logic [7:0]  REG_PARITY_INJECT = 8'h05;
  localparam logic [7:0]  REG_REPLAY_DEFER  = 8'h06;
  localparam logic [31:0] ID_VALUE          = 32'h4D58_0001;
  localparam int          INIT_CYCLES       = 256;
  localparam real         RESET_MIN_NS      = 80.0;
  localparam real         RING_PERIOD_NS    = 10.0;
  localparam int          LATENCY_BOUND     = 13;
  localparam int          SWEEPS_WAITING    = 4;
  // Reads that may be outstanding at tl_req: transferred there, completion
  // not yet transferred at tl_cpl (interface specification, section 8)
  localparam int          COMPLETION_SLOTS  = 4;

  // ==========================================================================
  // Constants of the bench
  // ==========================================================================

  // The ports open at most 272 cycles after rst_n rises, which leaves 16 of
  // them for the synchronizer and the distribution stages. The same 16 cycles
  // are allowed for a falling rst_n to act.
  localparam int          RESET_ACT_CYCLES  = 16;
  localparam int          READY_DEADLINE    = 272;
  localparam int          RING_RESET_ACT    = 6;
  localparam int          RING_TIMEOUT      = 300;
  localparam int          RING_DROP_WINDOW  = 50;
  localparam int          MAX_ERRORS        = 30;
  localparam int          SURE_AFTER        = 40;
  localparam int          SURE_BEFORE       = 4;
  localparam int          TL_ACCEPT_BOUND   = 40;
  localparam int          SWEEP_PIPELINE    = 24;

  // A falling rst_n reaches the ring client within three clk and two
  // ring_clk edges (24 ns). An access still in progress one ring_clk later
  // has seen it, and its response leaves at least one more cycle after that.
  localparam real         CORE_SEEN_NS      = 55.0;

  // With tl_msg_ready held high the merge takes a message every cycle, as
  // many as are dispatched, so the queues hold no backlog. A read then waits
  // at most one arbiter round (17 cycles) for each of the four reads that may
  // hold the completion slots and for its own grant, and about 12 cycles from
  // its grant to tl_cpl, so 5 x 17 + 12 = 97 cycles.
  localparam int          TL_CPL_BOUND      = 100;

  localparam int          READY_ALWAYS      = 0;
  localparam int          READY_NEVER       = 1;
  localparam int          READY_RANDOM      = 2;
  localparam int          READY_STRETCH     = 3;
  // High until the number of transfers in the pattern's count has happened
  localparam int          READY_COUNTED     = 4;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk;
  logic         rst_n = 1'b0;
  logic [15:0]  evt_valid = '0;
  logic [15:0]  evt_ready;
  logic [175:0] evt_function;
  logic [95:0]  evt_vector;
  logic         tl_req_valid = 1'b0;
  logic         tl_req_ready;
  logic         tl_req_write;
  logic [1:0]   tl_req_space;
  logic [10:0]  tl_req_function;
  logic [6:0]   tl_req_offset;
  logic [7:0]   tl_req_be;
  logic [63:0]  tl_req_data;
  logic [7:0]   tl_req_tag;
  logic         tl_cpl_valid;
  logic         tl_cpl_ready;
  logic [63:0]  tl_cpl_data;
  logic [7:0]   tl_cpl_tag;
  logic         tl_cpl_status;
  logic         tl_msg_valid;
  logic         tl_msg_ready;
  logic [63:0]  tl_msg_addr;
  logic [31:0]  tl_msg_data;
  logic [10:0]  tl_msg_function;
  logic         ring_clk;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  msix_top dut (.*);

  // ==========================================================================
  // Values that the bench drives onto the ports
  // ==========================================================================

  // The bench procedures write these, and module code at the end of the file
  // copies them onto the ports. Verilator 5.046 does not re-evaluate the
  // design's continuous assignments after a class method writes a module
  // variable, so a port written from the class would reach the logic one
  // cycle late while the flops sampled it fresh.
  typedef struct {
    logic [15:0]  evt_valid;
    logic [175:0] evt_function;
    logic [95:0]  evt_vector;
    logic         tl_req_valid;
    logic         tl_req_write;
    logic [1:0]   tl_req_space;
    logic [10:0]  tl_req_function;
    logic [6:0]   tl_req_offset;
    logic [7:0]   tl_req_be;
    logic [63:0]  tl_req_data;
    logic [7:0]   tl_req_tag;
    logic         tl_msg_ready;
    logic         tl_cpl_ready;
  } core_drive_t;

  typedef struct {
    logic         ring_in_valid;
    logic [47:0]  ring_in_data;
  } ring_drive_t;

  core_drive_t core_drive;
  ring_drive_t ring_drive;
  logic        core_reset_drive = 1'b0;
  logic        ring_reset_drive = 1'b0;
  event        reset_changed;

  // ==========================================================================
  // Run control
  // ==========================================================================

  string   test_name;
  string   revision;
  bit      revision_eco;
  real     period_ns;
  longint  cycle;
  longint  rcycle;
  int      errors;
  bit      verbose;
  longint  cycle_limit;
  bit      finished;
  real     ring_phase_ns;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic [63:2] m_addr   [VECTORS];
  logic [31:0] m_data   [VECTORS];
  bit          m_mask   [VECTORS];
  bit          m_pend   [VECTORS];
  bit          m_bad_lo [VECTORS];
  bit          m_bad_hi [VECTORS];
  bit          m_bad_dat[VECTORS];
  bit          m_enable [2048];
  bit          m_fmask  [2048];
  int          m_count_drop;
  int          m_count_unsup;
  int          m_count_parity;
  int          m_count_defer;
  bit          m_status_valid;
  logic [1:0]  m_status_bank;
  logic [9:0]  m_status_entry;
  bit          m_inject_armed;

  // Functions and vectors whose outcome a test judges itself
  bit          manual_function[2048];
  bit          optional_vector[VECTORS];

  // ==========================================================================
  // Expected messages
  // ==========================================================================

  typedef struct {
    logic [63:0] addr;
    logic [31:0] data;
    int          function_number;
    longint      accept_cycle;
    int          engine;
    longint      order;
    bit          optional;
  } expected_message_t;

  expected_message_t expected_messages[VECTORS][$];
  int          required_messages;
  longint      message_sequence;
  longint      messages_out;
  longint      messages_expected_total;
  int          latency_max;
  longint      latency_sum;
  int          latency_samples;
  bit          check_engine_order;
  longint      last_engine_sequence[16][4];
  longint      message_log[VECTORS][$];
  bit          log_messages;

  // ==========================================================================
  // Model of one accepted event or request
  // ==========================================================================

  typedef struct {
    int     engine;
    int     vector;
    longint accept_cycle;
  } event_record_t;

  event_record_t manual_events[$];

  // ==========================================================================
  // Transaction-layer requests and expected completions
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [1:0]  space;
    int          function_number;
    int          offset;
    logic [7:0]  be;
    logic [63:0] data;
    longint      not_before;
    bit          given;
    bit          given_status;
    logic [63:0] given_data;
    logic [63:0] given_mask;
    longint      fence;
    int          bound;
  } tl_request_t;

  typedef struct {
    logic [7:0]  tag;
    bit          status;
    logic [63:0] data;
    logic [63:0] mask;
    longint      accept_cycle;
    longint      fence;
    int          bound;
    bit          unsupported;
    string       what;
  } expected_completion_t;

  tl_request_t          tl_queue[$];
  tl_request_t          tl_current;
  bit                   tl_valid_r;
  bit                   tl_fire;
  longint               tl_valid_since;
  logic [7:0]           tl_tag_next;
  expected_completion_t expected_completions[$];
  expected_completion_t cancelled_completions[$];
  longint               tl_accepted;
  longint               tl_writes_accepted;
  longint               completions_out;
  longint               last_accept_cycle;
  int                   tl_accept_bound;

  // ==========================================================================
  // Event sources
  // ==========================================================================

  typedef struct {
    int     function_number;
    int     vector;
    longint not_before;
  } event_t;

  event_t  event_queue[16][$];
  bit      evt_valid_r[16];
  bit      evt_fire[16];
  int      evt_function_r[16];
  int      evt_vector_r[16];
  bit      generate_on[16];
  int      generate_left[16];
  int      generate_gap[16];
  int      generate_wait[16];
  int      generate_drop_permille;
  int      engine_pool[16][$];
  int      shared_pool[$];
  longint  events_accepted;
  longint  engine_last_accept[16];
  longint  settled_events;
  int      tl_background_permille;

  // ==========================================================================
  // Ready patterns of the two output channels
  // ==========================================================================

  typedef struct {
    int mode;
    int percent;
    int on_min;
    int on_max;
    int off_min;
    int off_max;
    int left;
    bit state;
  } ready_pattern_t;

  ready_pattern_t msg_pattern;
  ready_pattern_t cpl_pattern;

  // ==========================================================================
  // Core reset bookkeeping
  // ==========================================================================

  realtime core_fall_time[$];
  realtime core_rise_time[$];
  bit      core_reset_prev;
  longint  core_fall_cycle;
  longint  core_rise_cycle;
  bit      core_in_reset;
  bit      core_blackout;
  bit      core_waiting;
  bit      core_ready;
  bit      evt_ready_seen;
  bit      tl_ready_seen;

  // ==========================================================================
  // Per-cycle drivers and monitors of the core ports
  // ==========================================================================

  // Every output is a flop, so what the bench sampled at the falling edge must
  // still stand at the next rising edge.
  logic [15:0]  negedge_evt_ready;
  logic         negedge_tl_req_ready;
  logic         negedge_tl_msg_valid;
  logic         negedge_tl_cpl_valid;

  always @(posedge clk) begin
    if (!finished && judge_outputs && rst_n) begin
      if (evt_ready != negedge_evt_ready)
        bench::fail($sformatf("evt_ready changed from %04h to %04h after its inputs were driven", negedge_evt_ready,
                              evt_ready));
      if (tl_req_ready != negedge_tl_req_ready)
        bench::fail("tl_req_ready changed after its inputs were driven");
      if (tl_msg_valid != negedge_tl_msg_valid)
        bench::fail("tl_msg_valid changed after its inputs were driven");
      if (tl_cpl_valid != negedge_tl_cpl_valid)
        bench::fail("tl_cpl_valid changed after its inputs were driven");
    end
  end

  bit          msg_hold;
  logic [63:0] msg_hold_addr;
  logic [31:0] msg_hold_data;
  logic [10:0] msg_hold_function;
  bit          cpl_hold;
  logic [63:0] cpl_hold_data;
  logic [7:0]  cpl_hold_tag;
  bit          cpl_hold_status;
  bit          msg_fire;
  bit          cpl_fire;
  bit          judge_outputs;

  // ==========================================================================
  // Register ring
  // ==========================================================================

  typedef struct {
    logic [1:0]  kind;
    logic [5:0]  node;
    logic [7:0]  address;
    logic [31:0] data;
    longint      not_before;
    int          access;
  } ring_frame_t;

  typedef struct {
    logic [1:0]  kind;
    logic [7:0]  address;
    logic [31:0] data;
    bit          sent;
    longint      sent_rcycle;
    realtime     sent_time;
    bit          responded;
    logic [1:0]  response_kind;
    logic [31:0] response_data;
    realtime     response_time;
    longint      response_rcycle;
    bit          may_drop;
    bit          abandoned;
    longint      abandon_rcycle;
  } ring_access_t;

  typedef struct {
    logic [47:0] frame;
    longint      due;
    bit          tolerated;
  } ring_pass_t;

  ring_frame_t  ring_queue[$];
  ring_access_t ring_log[$];
  int           ring_outstanding[$];
  ring_pass_t   ring_pass[$];
  bit           ring_reset_prev;
  bit           ring_in_reset;
  longint       ring_fall_rcycle;
  longint       ring_rise_rcycle;
  longint       ring_judged_from;
  longint       ring_frames_passed;
  longint       ring_responses;
  int           ring_access_cycles;

  // ==========================================================================
  // Bench procedures
  // ==========================================================================

  // The procedures are static methods of a class because Verilator inlines a
  // module's tasks at every call, which makes this bench too large to compile.
  class bench;

    // ========================================================================
    // Run control
    // ========================================================================

    static function automatic void fail(string text);
      if (finished)
        return;
      errors++;
      $display("BENCH FAIL [%s] cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, text);
      if (errors >= MAX_ERRORS && !finished) begin
        $display("[%s] %0d events, %0d messages, %0d requests, %0d completions, %0d ring responses",
                 test_name, events_accepted, messages_out, tl_accepted, completions_out, ring_responses);
        $display("BENCH FAIL [%s] stopped after %0d errors", test_name, errors);
        finished = 1;
        $finish;
      end
    endfunction

    static function automatic void note(string text);
      $display("[%s] cycle %0d: %s", test_name, cycle, text);
    endfunction

    // ========================================================================
    // Vector numbering
    // ========================================================================

    static function automatic int vector_index(int fn, int k);
      return (fn == 0) ? k : 64 + 2 * (fn - 1) + k;
    endfunction

    static function automatic int vector_count(int fn);
      return (fn == 0) ? 64 : 2;
    endfunction

    static function automatic int index_function(int v);
      return (v < 64) ? 0 : (v - 64) / 2 + 1;
    endfunction

    static function automatic int index_vector(int v);
      return (v < 64) ? v : (v - 64) % 2;
    endfunction

    // ========================================================================
    // Reference model
    // ========================================================================

    static function automatic void model_reset();
      for (int v = 0; v < VECTORS; v++) begin
        m_addr[v]    = '0;
        m_data[v]    = '0;
        m_mask[v]    = 1'b1;
        m_pend[v]    = 1'b0;
        m_bad_lo[v]  = 1'b0;
        m_bad_hi[v]  = 1'b0;
        m_bad_dat[v] = 1'b0;
      end
      for (int f = 0; f < 2048; f++) begin
        m_enable[f] = 1'b0;
        m_fmask[f]  = 1'b0;
      end
      m_count_drop   = 0;
      m_count_unsup  = 0;
      m_count_parity = 0;
      m_count_defer  = 0;
      m_status_valid = 1'b0;
      m_status_bank  = '0;
      m_status_entry = '0;
      m_inject_armed = 1'b0;
    endfunction

    static function automatic int saturate(int value);
      return (value >= 65535) ? 65535 : value + 1;
    endfunction

    static function automatic bit parity_ok(int v);
      return !(m_bad_lo[v] || m_bad_hi[v] || m_bad_dat[v]);
    endfunction

    static function automatic void parity_error(int v);
      m_count_parity = saturate(m_count_parity);
      if (!m_status_valid) begin
        m_status_valid = 1'b1;
        m_status_bank  = v[1:0];
        m_status_entry = v[11:2];
      end
    endfunction

    // Stored parity of one group after a write
    static function automatic bit group_bad(bit old_bad, bit touched, bit covered, bit inject);
      if (!touched)
        return old_bad;
      if (inject)
        return 1'b1;
      if (covered)
        return 1'b0;
      return old_bad;
    endfunction

    static function automatic bit request_unsupported(bit write, logic [1:0] space, int fn, int offset);
      if (fn > LAST_FUNCTION)
        return 1'b1;
      case (space)
        SPACE_TABLE:   return (fn != 0) && (offset > 3);
        SPACE_PBA:     return offset != 0;
        SPACE_CONTROL: return offset != 0;
        default:       return 1'b1;
      endcase
    endfunction

    static function automatic logic [31:0] register_value(logic [7:0] address);
      case (address)
        REG_ID:            return ID_VALUE;
        REG_EVT_DROP:      return 32'(m_count_drop);
        REG_REQ_UNSUP:     return 32'(m_count_unsup);
        REG_PARITY_ERR:    return 32'(m_count_parity);
        REG_PARITY_STATUS: return {m_status_valid, 17'd0, m_status_bank, 2'd0, m_status_entry};
        REG_PARITY_INJECT: return {31'd0, m_inject_armed};
        REG_REPLAY_DEFER:  return 32'(m_count_defer);
        default:           return 32'd0;
      endcase
    endfunction

    static function automatic void register_write(logic [7:0] address, logic [31:0] data);
      case (address)
        REG_EVT_DROP:      m_count_drop   = 0;
        REG_REQ_UNSUP:     m_count_unsup  = 0;
        REG_PARITY_ERR:    m_count_parity = 0;
        REG_PARITY_STATUS: begin
          m_status_valid = 1'b0;
          m_status_bank  = '0;
          m_status_entry = '0;
        end
        REG_PARITY_INJECT: if (data[0]) m_inject_armed = 1'b1;
        REG_REPLAY_DEFER:  m_count_defer  = 0;
        default: ;
      endcase
    endfunction

    // ========================================================================
    // Expected messages
    // ========================================================================

    static function automatic void expect_message(int v, int engine, longint stamp, bit optional);
      expected_message_t entry;
      entry.addr            = {m_addr[v], 2'b00};
      entry.data            = m_data[v];
      entry.function_number = index_function(v);
      entry.accept_cycle    = stamp;
      entry.engine          = engine;
      entry.order        = message_sequence++;
      entry.optional        = optional | optional_vector[v];
      expected_messages[v].push_back(entry);
      if (!entry.optional) begin
        required_messages++;
        messages_expected_total++;
      end
    endfunction

    static function automatic void clear_expected_messages();
      for (int v = 0; v < VECTORS; v++) begin
        for (int i = 0; i < expected_messages[v].size(); i++)
          if (!expected_messages[v][i].optional)
            fail($sformatf("message for vector %0d (function %0d) never arrived", v, index_function(v)));
        expected_messages[v].delete();
      end
      required_messages = 0;
    endfunction

    static function automatic void drop_optional_messages();
      for (int v = 0; v < VECTORS; v++) begin
        for (int i = expected_messages[v].size() - 1; i >= 0; i--)
          if (expected_messages[v][i].optional)
            expected_messages[v].delete(i);
      end
    endfunction

    static function automatic void make_all_messages_optional();
      for (int v = 0; v < VECTORS; v++)
        for (int i = 0; i < expected_messages[v].size(); i++)
          if (!expected_messages[v][i].optional) begin
            expected_messages[v][i].optional = 1'b1;
            required_messages--;
          end
    endfunction

    // ========================================================================
    // Model of one accepted event or request
    // ========================================================================

    static function automatic void model_event(int engine, int fn, int vec, longint stamp);
      int v;
      if (fn > LAST_FUNCTION || vec >= vector_count(fn)) begin
        m_count_drop = saturate(m_count_drop);
        return;
      end
      v = vector_index(fn, vec);
      if (manual_function[fn]) begin
        event_record_t record;
        record.engine       = engine;
        record.vector       = v;
        record.accept_cycle = stamp;
        manual_events.push_back(record);
        return;
      end
      if (!m_enable[fn]) begin
        m_count_drop = saturate(m_count_drop);
        return;
      end
      if (!parity_ok(v)) begin
        parity_error(v);
        return;
      end
      if (m_mask[v] || m_fmask[fn]) begin
        m_pend[v] = 1'b1;
        return;
      end
      expect_message(v, engine, stamp, 1'b0);
      m_pend[v] = 1'b0;
    endfunction

    static function automatic void model_sweep(int fn, longint stamp);
      for (int k = 0; k < vector_count(fn); k++) begin
        int v;
        v = vector_index(fn, k);
        if (m_pend[v] && !m_mask[v]) begin
          if (parity_ok(v)) begin
            expect_message(v, -1, stamp, 1'b0);
            m_pend[v] = 1'b0;
          end
          else begin
            parity_error(v);
          end
        end
      end
    endfunction

    static function automatic void model_table_write(int fn, int offset, logic [7:0] be, logic [63:0] data,
                                              longint stamp);
      int          v;
      bit          inject;
      bit          old_mask;
      logic [63:0] word;
      v        = vector_index(fn, offset / 2);
      inject   = m_inject_armed;
      old_mask = m_mask[v];
      m_inject_armed = 1'b0;
      if (offset % 2 == 0) begin
        word = {m_addr[v], 2'b00};
        for (int b = 0; b < 8; b++)
          if (be[b])
            word[8*b +: 8] = data[8*b +: 8];
        m_addr[v]   = word[63:2];
        m_bad_lo[v] = group_bad(m_bad_lo[v], |be[4:0], &be[4:0], inject);
        m_bad_hi[v] = group_bad(m_bad_hi[v], |be[7:4], &be[7:4], inject);
      end
      else begin
        for (int b = 0; b < 4; b++)
          if (be[b])
            m_data[v][8*b +: 8] = data[8*b +: 8];
        if (be[4])
          m_mask[v] = data[32];
        m_bad_dat[v] = group_bad(m_bad_dat[v], |be[4:0], &be[4:0], inject);
        if (old_mask && !m_mask[v] && m_pend[v] && m_enable[fn] && !m_fmask[fn]) begin
          if (parity_ok(v)) begin
            expect_message(v, -1, stamp, 1'b0);
            m_pend[v] = 1'b0;
          end
          else begin
            parity_error(v);
          end
        end
      end
    endfunction

    static function automatic void model_control_write(int fn, logic [7:0] be, logic [63:0] data, longint stamp);
      bit was_open;
      if (!be[1])
        return;
      was_open    = m_enable[fn] && !m_fmask[fn];
      m_enable[fn] = data[CONTROL_ENABLE];
      m_fmask[fn]  = data[CONTROL_FMASK];
      if (!was_open && m_enable[fn] && !m_fmask[fn] && !manual_function[fn])
        model_sweep(fn, stamp);
    endfunction

    static function automatic logic [63:0] model_pba(int fn);
      logic [63:0] bits;
      bits = '0;
      for (int k = 0; k < vector_count(fn); k++)
        bits[k] = m_pend[vector_index(fn, k)];
      return bits;
    endfunction

    // ========================================================================
    // Transaction-layer requests and expected completions
    // ========================================================================

    static function automatic string request_text(tl_request_t r);
      return $sformatf("%s space %0d function %0d offset %0d be %02h data %016h",
                       r.write ? "write" : "read", r.space, r.function_number, r.offset, r.be, r.data);
    endfunction

    static function automatic void model_request(tl_request_t r, logic [7:0] tag, longint stamp);
      expected_completion_t c;
      bit unsupported;
      int v;
      unsupported = request_unsupported(r.write, r.space, r.function_number, r.offset);
      if (unsupported)
        m_count_unsup = saturate(m_count_unsup);
      if (r.write) begin
        if (unsupported)
          return;
        case (r.space)
          SPACE_TABLE:   model_table_write(r.function_number, r.offset, r.be, r.data, stamp);
          SPACE_CONTROL: model_control_write(r.function_number, r.be, r.data, stamp);
          default: ;
        endcase
        return;
      end
      c.tag          = tag;
      c.accept_cycle = stamp;
      c.fence        = r.fence;
      c.bound        = r.bound;
      c.unsupported  = unsupported;
      c.status       = 1'b0;
      c.data         = '0;
      c.mask         = '1;
      c.what         = request_text(r);
      if (unsupported) begin
        c.status = 1'b1;
      end
      else begin
        case (r.space)
          SPACE_TABLE: begin
            v = vector_index(r.function_number, r.offset / 2);
            if (r.offset % 2 == 0) begin
              c.data = {m_addr[v], 2'b00};
              if (m_bad_lo[v] || m_bad_hi[v]) begin
                c.status = 1'b1;
                parity_error(v);
              end
            end
            else begin
              c.data = {31'd0, m_mask[v], m_data[v]};
              if (m_bad_dat[v]) begin
                c.status = 1'b1;
                parity_error(v);
              end
            end
          end
          SPACE_PBA: c.data = model_pba(r.function_number);
          default: begin
            c.data                 = '0;
            c.data[CONTROL_ENABLE] = m_enable[r.function_number];
            c.data[CONTROL_FMASK]  = m_fmask[r.function_number];
            c.data[10:0]           = 11'(vector_count(r.function_number) - 1);
          end
        endcase
      end
      if (r.given) begin
        c.status = r.given_status;
        c.data   = r.given_data;
        c.mask   = r.given_mask;
      end
      expected_completions.push_back(c);
    endfunction

    // ========================================================================
    // Event sources
    // ========================================================================

    static function automatic void pick_event(int e, output int fn, output int vec);
      int v;
      if (generate_drop_permille > 0 && $urandom_range(999) < generate_drop_permille) begin
        case ($urandom_range(2))
          0: begin fn = 2017 + $urandom_range(30); vec = $urandom_range(1); end
          1: begin fn = 1 + $urandom_range(2015); vec = 2 + $urandom_range(61); end
          default: begin fn = 2047; vec = $urandom_range(63); end
        endcase
        return;
      end
      if (engine_pool[e].size() > 0)
        v = engine_pool[e][$urandom_range(engine_pool[e].size() - 1)];
      else
        v = shared_pool[$urandom_range(shared_pool.size() - 1)];
      fn  = index_function(v);
      vec = index_vector(v);
    endfunction

    // ========================================================================
    // Ready patterns of the two output channels
    // ========================================================================

    static function automatic bit next_ready(inout ready_pattern_t p);
      case (p.mode)
        READY_ALWAYS: return 1'b1;
        READY_NEVER:  return 1'b0;
        READY_RANDOM: return $urandom_range(99) < p.percent;
        READY_COUNTED: return p.left > 0;
        default: begin
          if (p.left <= 0) begin
            p.state = !p.state;
            p.left  = p.state ? p.on_min + $urandom_range(p.on_max - p.on_min)
                              : p.off_min + $urandom_range(p.off_max - p.off_min);
          end
          p.left--;
          return p.state;
        end
      endcase
    endfunction

    static function automatic void set_pattern(inout ready_pattern_t p, input int mode, input int percent = 50,
                                        int on_min = 1, int on_max = 1, int off_min = 1, int off_max = 1);
      p.mode    = mode;
      p.percent = percent;
      p.on_min  = on_min;
      p.on_max  = on_max;
      p.off_min = off_min;
      p.off_max = off_max;
      p.left    = 0;
      p.state   = 1'b0;
    endfunction

    // ========================================================================
    // Core reset bookkeeping
    // ========================================================================

    static function automatic void core_reset_fall(longint stamp);
      core_in_reset   = 1'b1;
      core_blackout   = 1'b1;
      core_waiting    = 1'b1;
      core_ready      = 1'b0;
      evt_ready_seen  = 1'b0;
      tl_ready_seen   = 1'b0;
      core_fall_cycle = stamp;
      model_reset();
      make_all_messages_optional();
      while (expected_completions.size() > 0)
        cancelled_completions.push_back(expected_completions.pop_front());
      for (int e = 0; e < 16; e++)
        for (int b = 0; b < 4; b++)
          last_engine_sequence[e][b] = -1;
    endfunction

    // ========================================================================
    // Per-cycle drivers and monitors of the core ports
    // ========================================================================

    static function automatic void check_message(longint stamp);
      int  fn;
      bit  matched;
      int  mv;
      expected_message_t entry;
      fn = tl_msg_function;
      matched = 1'b0;
      mv = -1;
      if (tl_msg_addr[1:0] != 2'b00)
        fail($sformatf("tl_msg_addr[1:0] = %0d, expected 0", tl_msg_addr[1:0]));
      if (fn <= LAST_FUNCTION) begin
        for (int k = 0; k < vector_count(fn) && !matched; k++) begin
          int v;
          v = vector_index(fn, k);
          for (int i = 0; i < expected_messages[v].size(); i++) begin
            if (expected_messages[v][i].addr == tl_msg_addr && expected_messages[v][i].data == tl_msg_data) begin
              for (int j = 0; j < i; j++)
                if (!expected_messages[v][j].optional)
                  fail($sformatf("message of vector %0d out of order: got data %08h addr %016h, expected first data %08h addr %016h",
                                 v, tl_msg_data, tl_msg_addr, expected_messages[v][j].data, expected_messages[v][j].addr));
              entry = expected_messages[v][i];
              expected_messages[v].delete(i);
              matched = 1'b1;
              mv = v;
              break;
            end
          end
        end
      end
      if (!matched && fn <= LAST_FUNCTION && manual_function[fn]) begin
        for (int k = 0; k < vector_count(fn) && !matched; k++) begin
          int v;
          v = vector_index(fn, k);
          if ({m_addr[v], 2'b00} == tl_msg_addr && m_data[v] == tl_msg_data) begin
            message_log[v].push_back(stamp);
            matched = 1'b1;
          end
        end
        messages_out++;
        if (!matched)
          fail($sformatf("unexpected message: function %0d addr %016h data %08h", fn, tl_msg_addr, tl_msg_data));
        return;
      end
      messages_out++;
      if (!matched) begin
        fail($sformatf("unexpected message: function %0d addr %016h data %08h", fn, tl_msg_addr, tl_msg_data));
        return;
      end
      if (!entry.optional)
        required_messages--;
      if (log_messages)
        message_log[mv].push_back(stamp);
      if (entry.engine >= 0) begin
        int latency;
        latency = int'(stamp - entry.accept_cycle);
        if (latency > latency_max)
          latency_max = latency;
        latency_sum += latency;
        latency_samples++;
        if (check_engine_order) begin
          if (entry.order < last_engine_sequence[entry.engine][mv % 4])
            fail($sformatf("message of engine %0d to bank %0d (vector %0d, event accepted at cycle %0d) came after a younger one of the same engine and bank, or an older message of the vector was lost",
                           entry.engine, mv % 4, mv, entry.accept_cycle));
          else
            last_engine_sequence[entry.engine][mv % 4] = entry.order;
        end
      end
    endfunction

    static function automatic void check_completion(longint stamp);
      expected_completion_t c;
      if (expected_completions.size() == 0) begin
        for (int i = 0; i < cancelled_completions.size(); i++)
          if (cancelled_completions[i].tag == tl_cpl_tag && core_blackout) begin
            cancelled_completions.delete(i);
            return;
          end
        fail($sformatf("unexpected completion: tag %0d status %0d data %016h", tl_cpl_tag, tl_cpl_status, tl_cpl_data));
        return;
      end
      if (tl_cpl_tag != expected_completions[0].tag) begin
        int found;
        found = -1;
        for (int i = 1; i < expected_completions.size(); i++)
          if (expected_completions[i].tag == tl_cpl_tag) begin
            found = i;
            break;
          end
        if (found < 0) begin
          fail($sformatf("completion with tag %0d matches no outstanding read, expected tag %0d (%s)", tl_cpl_tag,
                         expected_completions[0].tag, expected_completions[0].what));
          return;
        end
        for (int i = 0; i < found; i++)
          fail($sformatf("completion tag %0d (%s, accepted at cycle %0d) skipped: tag %0d came first",
                         expected_completions[i].tag, expected_completions[i].what, expected_completions[i].accept_cycle,
                         tl_cpl_tag));
        for (int i = 0; i < found; i++)
          void'(expected_completions.pop_front());
      end
      c = expected_completions.pop_front();
      completions_out++;
      if (tl_cpl_status != c.status)
        fail($sformatf("completion tag %0d (%s): status %0d, expected %0d, data %016h",
                       c.tag, c.what, tl_cpl_status, c.status, tl_cpl_data));
      else if ((c.status == 1'b0 || c.unsupported) && ((tl_cpl_data ^ c.data) & c.mask) != 0)
        fail($sformatf("completion tag %0d (%s): data %016h, expected %016h (mask %016h)",
                       c.tag, c.what, tl_cpl_data, c.data, c.mask));
      if (c.fence > messages_out)
        fail($sformatf("completion tag %0d (%s) overtook %0d older message(s)", c.tag, c.what, c.fence - messages_out));
      if (c.bound > 0 && stamp - c.accept_cycle > c.bound)
        fail($sformatf("completion tag %0d (%s) took %0d cycles, bound %0d", c.tag, c.what,
                       stamp - c.accept_cycle, c.bound));
    endfunction

    static function automatic tl_request_t background_read();
      tl_request_t r;
      int v;
      v = shared_pool[$urandom_range(shared_pool.size() - 1)];
      case ($urandom_range(3))
        0: r = make_request(1'b0, SPACE_PBA, index_function(v), 0, 8'hFF, '0);
        1: r = make_request(1'b0, SPACE_CONTROL, index_function(v), 0, 8'hFF, '0);
        default: r = make_request(1'b0, SPACE_TABLE, index_function(v), 2 * index_vector(v) + $urandom_range(1), 8'hFF,
                                  '0);
      endcase
      r.bound = completion_bound();
      return r;
    endfunction

    // Under a random tl_msg_ready a read first waits for a completion slot,
    // which is freed once the messages older than the oldest completion have
    // transferred, and then for its own older messages. Each of these groups
    // is at most what the banks and the top hold (4 x QUEUE_DEPTH + 2), so
    // 2 x (4 x QUEUE_DEPTH + 2) transfers at tl_msg can stand before it. They
    // take 100 / percent cycles each on average, and 25% more covers the
    // spread of the random pattern (six standard deviations at depth 20 and
    // 80%).
    static function automatic int completion_bound();
      if (msg_pattern.mode == READY_ALWAYS)
        return TL_CPL_BOUND;
      if (msg_pattern.mode == READY_RANDOM && msg_pattern.percent > 0)
        return TL_CPL_BOUND + (2 * (4 * QUEUE_DEPTH + 2) * 125) / msg_pattern.percent;
      return 0;
    endfunction

    static function automatic void core_step();
      longint stamp;
      stamp = cycle + 1;

      // Reset edges and the windows they open
      if (!core_reset_drive && core_reset_prev)
        core_reset_fall(stamp);
      if (core_reset_drive && !core_reset_prev) begin
        core_in_reset   = 1'b0;
        core_rise_cycle = stamp;
      end
      core_reset_prev = core_reset_drive;
      if (core_blackout && stamp >= core_fall_cycle + RESET_ACT_CYCLES) begin
        core_blackout = 1'b0;
        drop_optional_messages();
        cancelled_completions.delete();
      end
      judge_outputs = !core_blackout;

      // Outputs held low through reset and initialization
      if (judge_outputs && core_waiting) begin
        if (tl_msg_valid)
          fail("tl_msg_valid high during reset or initialization");
        if (tl_cpl_valid)
          fail("tl_cpl_valid high during reset or initialization");
        if (evt_ready != 0) begin
          if (core_in_reset)
            fail($sformatf("evt_ready %04h high during reset", evt_ready));
          else if (stamp - core_rise_cycle <= INIT_CYCLES)
            fail($sformatf("evt_ready high %0d cycles after reset, before initialization", stamp - core_rise_cycle));
          evt_ready_seen = 1'b1;
        end
        if (tl_req_ready) begin
          if (core_in_reset)
            fail("tl_req_ready high during reset");
          else if (stamp - core_rise_cycle <= INIT_CYCLES)
            fail($sformatf("tl_req_ready high %0d cycles after reset, before initialization", stamp - core_rise_cycle));
          tl_ready_seen = 1'b1;
        end
        if (evt_ready_seen && tl_ready_seen) begin
          core_waiting     = 1'b0;
          core_ready       = 1'b1;
        end
        else if (!core_in_reset && stamp - core_rise_cycle > READY_DEADLINE) begin
          fail($sformatf("ports not ready %0d cycles after reset (evt_ready %04h tl_req_ready %0d)",
                         READY_DEADLINE, evt_ready, tl_req_ready));
          core_waiting = 1'b0;
          core_ready   = 1'b1;
        end
      end
      else if (judge_outputs && !core_in_reset && tl_msg_addr[1:0] != 2'b00) begin
        fail("tl_msg_addr[1:0] not 0");
      end

      // Event sources
      for (int e = 0; e < 16; e++) begin
        if (evt_fire[e])
          evt_valid_r[e] = 1'b0;
        if (!evt_valid_r[e]) begin
          if (event_queue[e].size() > 0 && event_queue[e][0].not_before <= stamp) begin
            event_t ev;
            ev = event_queue[e].pop_front();
            evt_valid_r[e]    = 1'b1;
            evt_function_r[e] = ev.function_number;
            evt_vector_r[e]   = ev.vector;
          end
          else if (generate_on[e] && generate_left[e] != 0) begin
            if (generate_wait[e] > 0) begin
              generate_wait[e]--;
            end
            else begin
              int fn;
              int vec;
              pick_event(e, fn, vec);
              evt_valid_r[e]    = 1'b1;
              evt_function_r[e] = fn;
              evt_vector_r[e]   = vec;
              if (generate_left[e] > 0)
                generate_left[e]--;
              generate_wait[e] = (generate_gap[e] > 0) ? $urandom_range(generate_gap[e]) : 0;
            end
          end
        end
        // Payloads are random while valid is low, to catch a port that samples outside the transfer
        core_drive.evt_valid[e] = evt_valid_r[e];
        if (evt_valid_r[e]) begin
          core_drive.evt_function[11*e +: 11] = 11'(evt_function_r[e]);
          core_drive.evt_vector[6*e +: 6]     = 6'(evt_vector_r[e]);
        end
        else begin
          core_drive.evt_function[11*e +: 11] = 11'($urandom);
          core_drive.evt_vector[6*e +: 6]     = 6'($urandom);
        end
        evt_fire[e] = evt_valid_r[e] && evt_ready[e];
        if (evt_fire[e]) begin
          if (verbose)
            note($sformatf("event accepted at %0d: engine %0d function %0d vector %0d", stamp, e, evt_function_r[e],
                           evt_vector_r[e]));
          events_accepted++;
          engine_last_accept[e] = stamp;
          if (!core_blackout)
            model_event(e, evt_function_r[e], evt_vector_r[e], stamp);
        end
      end

      // Transaction-layer requests
      if (tl_fire)
        tl_valid_r = 1'b0;
      if (tl_background_permille > 0 && tl_queue.size() == 0 && !tl_valid_r && shared_pool.size() > 0
          && $urandom_range(999) < tl_background_permille)
        tl_queue.push_back(background_read());
      if (!tl_valid_r && tl_queue.size() > 0 && tl_queue[0].not_before <= stamp) begin
        tl_current     = tl_queue.pop_front();
        tl_valid_r     = 1'b1;
        tl_valid_since = stamp;
        tl_tag_next    = tl_tag_next + 8'd1;
      end
      core_drive.tl_req_valid = tl_valid_r;
      if (tl_valid_r) begin
        core_drive.tl_req_write    = tl_current.write;
        core_drive.tl_req_space    = tl_current.space;
        core_drive.tl_req_function = 11'(tl_current.function_number);
        core_drive.tl_req_offset   = 7'(tl_current.offset);
        core_drive.tl_req_be       = tl_current.be;
        core_drive.tl_req_data     = tl_current.data;
        core_drive.tl_req_tag      = tl_tag_next;
      end
      else begin
        core_drive.tl_req_write    = 1'($urandom);
        core_drive.tl_req_space    = 2'($urandom);
        core_drive.tl_req_function = 11'($urandom);
        core_drive.tl_req_offset   = 7'($urandom);
        core_drive.tl_req_be       = 8'($urandom);
        core_drive.tl_req_data     = {$urandom, $urandom};
        core_drive.tl_req_tag      = 8'($urandom);
      end
      tl_fire = tl_valid_r && tl_req_ready;
      if (tl_valid_r && !tl_fire && core_ready && tl_accept_bound > 0 && stamp - tl_valid_since == tl_accept_bound)
        fail($sformatf("request not accepted within %0d cycles: %s", tl_accept_bound, request_text(tl_current)));
      if (tl_fire) begin
        if (verbose)
          note($sformatf("request accepted at %0d: tag %0d %s", stamp, tl_tag_next, request_text(tl_current)));
        if (!tl_current.write && !core_blackout && expected_completions.size() >= COMPLETION_SLOTS)
          fail($sformatf("read accepted at tl_req while %0d reads had no completion: %s",
                         expected_completions.size(), request_text(tl_current)));
        tl_accepted++;
        last_accept_cycle = stamp;
        if (tl_current.write)
          tl_writes_accepted++;
        if (!core_blackout)
          model_request(tl_current, tl_tag_next, stamp);
      end

      // Posted writes
      core_drive.tl_msg_ready = next_ready(msg_pattern);
      if (judge_outputs && msg_hold) begin
        if (!tl_msg_valid)
          fail($sformatf("tl_msg_valid dropped before its transfer (held function %0d addr %016h data %08h)",
                         msg_hold_function, msg_hold_addr, msg_hold_data));
        else if (tl_msg_addr != msg_hold_addr || tl_msg_data != msg_hold_data || tl_msg_function != msg_hold_function)
          fail($sformatf("tl_msg payload changed before its transfer: function %0d addr %016h data %08h became function %0d addr %016h data %08h", msg_hold_function, msg_hold_addr, msg_hold_data,
                         tl_msg_function, tl_msg_addr, tl_msg_data));
      end
      msg_fire = tl_msg_valid && core_drive.tl_msg_ready && judge_outputs;
      if (msg_fire && verbose)
        note($sformatf("message at %0d: function %0d addr %016h data %08h", stamp, tl_msg_function, tl_msg_addr,
                       tl_msg_data));
      if (msg_fire)
        check_message(stamp);
      msg_hold          = tl_msg_valid && !core_drive.tl_msg_ready && judge_outputs && !core_in_reset;
      msg_hold_addr     = tl_msg_addr;
      msg_hold_data     = tl_msg_data;
      msg_hold_function = tl_msg_function;

      // Completions
      core_drive.tl_cpl_ready = next_ready(cpl_pattern);
      if (judge_outputs && cpl_hold) begin
        if (!tl_cpl_valid)
          fail($sformatf("tl_cpl_valid dropped before its transfer (held tag %0d)", cpl_hold_tag));
        else if (tl_cpl_data != cpl_hold_data || tl_cpl_tag != cpl_hold_tag || tl_cpl_status != cpl_hold_status)
          fail($sformatf("tl_cpl payload changed before its transfer: tag %0d status %0d data %016h became tag %0d status %0d data %016h", cpl_hold_tag, cpl_hold_status, cpl_hold_data,
                         tl_cpl_tag, tl_cpl_status, tl_cpl_data));
      end
      cpl_fire = tl_cpl_valid && core_drive.tl_cpl_ready && judge_outputs;
      if (cpl_fire && verbose)
        note($sformatf("completion at %0d: tag %0d status %0d data %016h", stamp, tl_cpl_tag, tl_cpl_status,
                       tl_cpl_data));
      if (cpl_fire && cpl_pattern.mode == READY_COUNTED)
        cpl_pattern.left--;
      if (cpl_fire)
        check_completion(stamp);
      negedge_evt_ready    = evt_ready;
      negedge_tl_req_ready = tl_req_ready;
      negedge_tl_msg_valid = tl_msg_valid;
      negedge_tl_cpl_valid = tl_cpl_valid;
      cpl_hold        = tl_cpl_valid && !core_drive.tl_cpl_ready && judge_outputs && !core_in_reset;
      cpl_hold_data   = tl_cpl_data;
      cpl_hold_tag    = tl_cpl_tag;
      cpl_hold_status = tl_cpl_status;
    endfunction

    // ========================================================================
    // Register ring
    // ========================================================================

    static function automatic bit ring_blacked_out(longint at);
      return ring_in_reset || at <= ring_rise_rcycle + RING_RESET_ACT;
    endfunction

    static function automatic void ring_step();
      longint now;
      longint next_edge;
      now       = rcycle;
      next_edge = rcycle + 1;

      // Ring reset
      if (!ring_reset_drive && ring_reset_prev) begin
        ring_in_reset    = 1'b1;
        ring_fall_rcycle = next_edge;
        if (ring_judged_from < 0)
          ring_judged_from = next_edge + RING_RESET_ACT;
        for (int i = 0; i < ring_outstanding.size(); i++) begin
          ring_log[ring_outstanding[i]].abandoned      = 1'b1;
          ring_log[ring_outstanding[i]].abandon_rcycle = next_edge;
        end
        for (int i = 0; i < ring_pass.size(); i++)
          ring_pass[i].tolerated = 1'b1;
      end
      if (ring_reset_drive && !ring_reset_prev) begin
        ring_in_reset    = 1'b0;
        ring_rise_rcycle = next_edge;
      end
      ring_reset_prev = ring_reset_drive;

      // Frame leaving the client in this cycle
      begin
        bit expected_pass;
        expected_pass = 1'b0;
        while (ring_pass.size() > 0 && ring_pass[0].due < now) begin
          if (!ring_pass[0].tolerated)
            fail($sformatf("ring frame %012h not passed on", ring_pass[0].frame));
          void'(ring_pass.pop_front());
        end
        if (ring_pass.size() > 0 && ring_pass[0].due == now) begin
          ring_pass_t p;
          p = ring_pass.pop_front();
          expected_pass = 1'b1;
          if (!ring_out_valid) begin
            if (!p.tolerated)
              fail($sformatf("ring frame %012h not passed on one ring_clk later", p.frame));
          end
          else if (ring_out_data != p.frame) begin
            if (!p.tolerated)
              fail($sformatf("ring frame passed on as %012h, expected %012h", ring_out_data, p.frame));
          end
          else begin
            ring_frames_passed++;
          end
        end
        // The client starts in an unknown state, so nothing is judged before the first reset has acted
        if (ring_judged_from >= 0 && now >= ring_judged_from) begin
          if (ring_out_valid && !expected_pass && !(ring_in_reset && now >= ring_fall_rcycle + RING_RESET_ACT))
            ring_response(now);
          else if (ring_out_valid && ring_in_reset && now >= ring_fall_rcycle + RING_RESET_ACT)
            fail($sformatf("ring_out_valid high during ring reset (frame %012h)", ring_out_data));
        end
      end

      // Requests that never got an answer
      for (int i = 0; i < ring_outstanding.size(); i++) begin
        int id;
        id = ring_outstanding[i];
        if (ring_log[id].abandoned && now > ring_log[id].abandon_rcycle + RING_RESET_ACT) begin
          ring_outstanding.delete(i);
          i--;
        end
        else if (ring_log[id].may_drop && now - ring_log[id].sent_rcycle > RING_DROP_WINDOW) begin
          ring_outstanding.delete(i);
          i--;
        end
        else if (!ring_log[id].abandoned && !ring_log[id].may_drop && now - ring_log[id].sent_rcycle > RING_TIMEOUT) begin
          fail($sformatf("ring %s of register %02h got no response", ring_log[id].kind == RING_READ ? "read" : "write",
                         ring_log[id].address));
          ring_outstanding.delete(i);
          i--;
        end
      end

      // Next frame in
      ring_drive.ring_in_valid = 1'b0;
      ring_drive.ring_in_data  = {$urandom, $urandom};
      if (ring_queue.size() > 0 && ring_queue[0].not_before <= next_edge) begin
        ring_frame_t f;
        logic [47:0] frame;
        f = ring_queue.pop_front();
        frame = {f.kind, f.node, f.address, f.data};
        ring_drive.ring_in_valid = 1'b1;
        ring_drive.ring_in_data  = frame;
        if (f.access >= 0) begin
          ring_log[f.access].sent        = 1'b1;
          ring_log[f.access].sent_rcycle = next_edge;
          ring_log[f.access].sent_time   = $realtime;
          if (ring_blacked_out(next_edge))
            ring_log[f.access].may_drop = 1'b1;
          ring_outstanding.push_back(f.access);
        end
        else begin
          ring_pass_t p;
          p.frame     = frame;
          p.due       = next_edge;
          p.tolerated = ring_blacked_out(next_edge);
          ring_pass.push_back(p);
        end
      end
    endfunction

    static function automatic void ring_response(longint now);
      logic [1:0]  kind;
      logic [5:0]  node;
      logic [7:0]  address;
      logic [31:0] data;
      {kind, node, address, data} = ring_out_data;
      if (kind != RING_RESP_OK && kind != RING_RESP_ERROR) begin
        fail($sformatf("ring frame %012h sent by the client is not a response", ring_out_data));
        return;
      end
      if (node != RING_NODE) begin
        fail($sformatf("ring response %012h carries node %0d", ring_out_data, node));
        return;
      end
      for (int i = 0; i < ring_outstanding.size(); i++) begin
        int id;
        id = ring_outstanding[i];
        if (ring_log[id].address == address) begin
          ring_log[id].responded       = 1'b1;
          ring_log[id].response_kind   = kind;
          ring_log[id].response_data   = data;
          ring_log[id].response_time   = $realtime;
          ring_log[id].response_rcycle = now;
          ring_outstanding.delete(i);
          ring_responses++;
          if (ring_log[id].kind == RING_WRITE && kind == RING_RESP_OK && data != ring_log[id].data)
            fail($sformatf("ring write response of register %02h echoes %08h, written %08h", address, data,
                           ring_log[id].data));
          return;
        end
      end
      fail($sformatf("ring response %012h matches no request in progress", ring_out_data));
    endfunction

    // ========================================================================
    // Test routines: waiting
    // ========================================================================

    static task automatic cycles(int n);
      repeat (n) @(posedge clk);
    endtask

    static task automatic ring_cycles(int n);
      repeat (n) @(posedge ring_clk);
    endtask

    static function automatic bit traffic_pending();
      for (int e = 0; e < 16; e++)
        if (event_queue[e].size() > 0 || evt_valid_r[e] || (generate_on[e] && generate_left[e] != 0))
          return 1'b1;
      if (tl_queue.size() > 0 || tl_valid_r)
        return 1'b1;
      if (required_messages > 0 || expected_completions.size() > 0)
        return 1'b1;
      return 1'b0;
    endfunction

    static function automatic void report_outstanding();
      int shown;
      shown = 0;
      for (int v = 0; v < VECTORS && shown < 6; v++)
        for (int i = 0; i < expected_messages[v].size(); i++)
          if (!expected_messages[v][i].optional && shown < 6) begin
            fail($sformatf("missing message: vector %0d (function %0d vector %0d bank %0d) addr %016h data %08h accepted at cycle %0d",
                           v, index_function(v), index_vector(v), v % 4, expected_messages[v][i].addr,
                           expected_messages[v][i].data, expected_messages[v][i].accept_cycle));
            shown++;
          end
      if (expected_completions.size() > 0)
        fail($sformatf("%0d completion(s) missing, first tag %0d (%s) accepted at cycle %0d",
                       expected_completions.size(), expected_completions[0].tag, expected_completions[0].what,
                       expected_completions[0].accept_cycle));
      for (int e = 0; e < 16; e++)
        if (evt_valid_r[e])
          fail($sformatf("engine %0d event (function %0d vector %0d) never accepted", e, evt_function_r[e],
                         evt_vector_r[e]));
      if (tl_valid_r)
        fail($sformatf("request never accepted: %s", request_text(tl_current)));
    endfunction

    static task automatic wait_quiet(int idle = 30, int timeout = 6000);
      longint start;
      int     quiet;
      start = cycle;
      quiet = 0;
      while (quiet < idle) begin
        @(posedge clk);
        if (traffic_pending() || msg_fire || cpl_fire)
          quiet = 0;
        else
          quiet++;
        if (cycle - start > timeout) begin
          fail($sformatf("traffic did not drain within %0d cycles", timeout));
          report_outstanding();
          clear_expected_messages();
          expected_completions.delete();
          return;
        end
      end
    endtask

    static function automatic bit events_waiting();
      for (int e = 0; e < 16; e++)
        if (event_queue[e].size() > 0 || evt_valid_r[e])
          return 1'b1;
      return 1'b0;
    endfunction

    static task automatic wait_messages(int timeout = 2000);
      longint start;
      start = cycle;
      while (events_waiting() || required_messages > 0) begin
        @(posedge clk);
        if (cycle - start > timeout) begin
          fail($sformatf("messages did not arrive within %0d cycles", timeout));
          report_outstanding();
          clear_expected_messages();
          return;
        end
      end
    endtask

    // Wait until every queued event has been accepted
    static task automatic wait_events_accepted(int timeout);
      longint start;
      start = cycle;
      while (events_waiting()) begin
        @(posedge clk);
        if (cycle - start > timeout) begin
          fail($sformatf("events not accepted within %0d cycles", timeout));
          report_outstanding();
          return;
        end
      end
    endtask

    static task automatic wait_requests(int timeout = 2000);
      longint start;
      start = cycle;
      while (tl_queue.size() > 0 || tl_valid_r) begin
        @(posedge clk);
        if (cycle - start > timeout) begin
          fail($sformatf("requests not accepted within %0d cycles", timeout));
          report_outstanding();
          return;
        end
      end
    endtask

    static task automatic wait_core_ready(int timeout = 2000);
      longint start;
      start = cycle;
      while (!core_ready) begin
        @(posedge clk);
        if (cycle - start > timeout) begin
          fail("core never became ready");
          return;
        end
      end
    endtask

    // ========================================================================
    // Test routines: stimulus
    // ========================================================================

    static function automatic tl_request_t make_request(bit write, logic [1:0] space, int fn, int offset,
                                                 logic [7:0] be, logic [63:0] data);
      tl_request_t r;
      r.write           = write;
      r.space           = space;
      r.function_number = fn;
      r.offset          = offset;
      r.be              = be;
      r.data            = data;
      r.not_before      = 0;
      r.given           = 1'b0;
      r.given_status    = 1'b0;
      r.given_data      = '0;
      r.given_mask      = '1;
      r.fence           = 0;
      r.bound           = 0;
      return r;
    endfunction

    static task automatic request_write(logic [1:0] space, int fn, int offset, logic [7:0] be, logic [63:0] data,
                                 longint not_before = 0);
      tl_request_t r;
      r = make_request(1'b1, space, fn, offset, be, data);
      r.not_before = not_before;
      tl_queue.push_back(r);
    endtask

    static task automatic request_read(logic [1:0] space, int fn, int offset, longint not_before = 0, int bound = 0);
      tl_request_t r;
      r = make_request(1'b0, space, fn, offset, 8'hFF, {$urandom, $urandom});
      r.not_before = not_before;
      r.bound      = bound;
      tl_queue.push_back(r);
    endtask

    static task automatic read_table(int v, int qword);
      request_read(SPACE_TABLE, index_function(v), 2 * index_vector(v) + qword);
    endtask

    static task automatic read_pba(int fn);
      request_read(SPACE_PBA, fn, 0);
    endtask

    static task automatic set_control(int fn, bit enable, bit fmask, longint not_before = 0);
      logic [63:0] data;
      data = {$urandom, $urandom};
      data[CONTROL_ENABLE] = enable;
      data[CONTROL_FMASK]  = fmask;
      request_write(SPACE_CONTROL, fn, 0, 8'h02, data, not_before);
    endtask

    static task automatic write_address(int v, logic [63:0] address, logic [7:0] be = 8'hFF);
      request_write(SPACE_TABLE, index_function(v), 2 * index_vector(v), be, address);
    endtask

    static task automatic write_data(int v, logic [31:0] data, bit mask, logic [7:0] be = 8'h1F, longint not_before = 0);
      logic [63:0] word;
      word = {$urandom, $urandom};
      word[31:0] = data;
      word[32]   = mask;
      request_write(SPACE_TABLE, index_function(v), 2 * index_vector(v) + 1, be, word, not_before);
    endtask

    static task automatic write_mask(int v, bit mask, longint not_before = 0);
      logic [63:0] word;
      word = {$urandom, $urandom};
      word[32] = mask;
      request_write(SPACE_TABLE, index_function(v), 2 * index_vector(v) + 1, 8'h10, word, not_before);
    endtask

    // Table write of random bytes that leaves the vector masked
    static task automatic parity_write(int v, int qword, logic [7:0] be);
      logic [63:0] word;
      word = {$urandom, $urandom};
      if (qword == 1)
        word[32] = 1'b1;
      request_write(SPACE_TABLE, index_function(v), 2 * index_vector(v) + qword, be, word);
    endtask

    static task automatic program_vector(int v, bit mask);
      logic [63:0] address;
      logic [31:0] data;
      address = {$urandom, $urandom};
      data    = {$urandom, 12'(v)};
      data[11:0] = 12'(v);
      write_address(v, address);
      write_data(v, data, mask);
    endtask

    static task automatic send_event(int engine, int v, longint not_before = 0);
      event_t ev;
      ev.function_number = index_function(v);
      ev.vector          = index_vector(v);
      ev.not_before      = not_before;
      event_queue[engine].push_back(ev);
    endtask

    static task automatic send_raw_event(int engine, int fn, int vec, longint not_before = 0);
      event_t ev;
      ev.function_number = fn;
      ev.vector          = vec;
      ev.not_before      = not_before;
      event_queue[engine].push_back(ev);
    endtask

    static task automatic generators(int first, int last, int count = -1, int gap = 0);
      for (int e = first; e <= last; e++) begin
        generate_on[e]   = 1'b1;
        generate_left[e] = count;
        generate_gap[e]  = gap;
        generate_wait[e] = 0;
      end
    endtask

    static function automatic bit generators_running();
      for (int e = 0; e < 16; e++)
        if (generate_on[e] && generate_left[e] != 0)
          return 1'b1;
      return 1'b0;
    endfunction

    static task automatic stop_generators();
      for (int e = 0; e < 16; e++)
        generate_on[e] = 1'b0;
    endtask

    static task automatic clear_pools();
      shared_pool.delete();
      for (int e = 0; e < 16; e++)
        engine_pool[e].delete();
    endtask

    // At most four sweeps wait, and a fifth turns them into a sweep of every
    // function (4,096 replays) that takes slots from the events for thousands
    // of cycles. Functions are therefore enabled four at a time. A sweep has
    // one replay for each vector, one dispatch slot each, and each group is
    // given twice that plus the pipeline to finish before the next.
    static task automatic enable_functions(int fns[$]);
      int replays;
      replays = 0;
      foreach (fns[i]) begin
        set_control(fns[i], 1'b1, 1'b0);
        replays += vector_count(fns[i]);
        if (i % SWEEPS_WAITING == SWEEPS_WAITING - 1 || i == fns.size() - 1) begin
          wait_requests();
          cycles(2 * replays + SWEEP_PIPELINE);
          replays = 0;
        end
      end
    endtask

    static task automatic program_pool();
      int done[int];
      int fns[$];
      foreach (shared_pool[i]) begin
        int fn;
        fn = index_function(shared_pool[i]);
        if (!done.exists(fn)) begin
          done[fn] = 1;
          fns.push_back(fn);
        end
        program_vector(shared_pool[i], 1'b0);
      end
      enable_functions(fns);
    endtask

    // Enabled, unmasked vectors of the PF and of VFs spread over the index range
    static task automatic build_pool(int vfs, int bank = -1, bit write_table = 1'b1, bit include_pf = 1'b1,
                              int first_vf = 1, int last_vf = LAST_FUNCTION);
      int fns[$];
      int used[int];
      if (include_pf)
        fns.push_back(0);
      for (int i = 0; i < vfs; i++) begin
        int fn;
        fn = first_vf + (i * (last_vf - first_vf)) / (vfs > 1 ? vfs - 1 : 1) + $urandom_range(3);
        if (fn > last_vf)
          fn = last_vf;
        if (!used.exists(fn)) begin
          used[fn] = 1;
          fns.push_back(fn);
        end
      end
      foreach (fns[i]) begin
        for (int k = 0; k < vector_count(fns[i]); k++) begin
          int v;
          v = vector_index(fns[i], k);
          if (bank < 0 || v % 4 == bank) begin
            if (write_table)
              program_vector(v, 1'b0);
            shared_pool.push_back(v);
          end
        end
      end
      if (write_table)
        enable_functions(fns);
    endtask

    static task automatic split_pool(int first, int last);
      int n;
      n = last - first + 1;
      for (int e = first; e <= last; e++)
        engine_pool[e].delete();
      foreach (shared_pool[i])
        engine_pool[first + i % n].push_back(shared_pool[i]);
    endtask

    // ========================================================================
    // Test routines: register ring
    // ========================================================================

    static function automatic int ring_start(logic [1:0] kind, logic [7:0] address, logic [31:0] data,
                                      longint not_before = 0);
      ring_access_t a;
      ring_frame_t  f;
      a.kind          = kind;
      a.address       = address;
      a.data          = data;
      a.sent          = 1'b0;
      a.sent_rcycle   = 0;
      a.sent_time     = 0;
      a.responded     = 1'b0;
      a.response_kind = '0;
      a.response_data = '0;
      a.response_time = 0;
      a.response_rcycle = 0;
      a.may_drop      = 1'b0;
      a.abandoned     = 1'b0;
      a.abandon_rcycle = 0;
      ring_log.push_back(a);
      f.kind       = kind;
      f.node       = RING_NODE;
      f.address    = address;
      f.data       = data;
      f.not_before = not_before;
      f.access     = ring_log.size() - 1;
      ring_queue.push_back(f);
      return ring_log.size() - 1;
    endfunction

    static task automatic ring_pass_frame(logic [1:0] kind, logic [5:0] node, logic [7:0] address, logic [31:0] data);
      ring_frame_t f;
      f.kind       = kind;
      f.node       = node;
      f.address    = address;
      f.data       = data;
      f.not_before = 0;
      f.access     = -1;
      ring_queue.push_back(f);
    endtask

    // Wait for an answer; returns 0 when none came
    static task automatic ring_wait(int id, output bit answered, input int timeout = RING_TIMEOUT + 20);
      longint start;
      start = rcycle;
      answered = 1'b0;
      while (!ring_log[id].responded) begin
        @(posedge ring_clk);
        if (rcycle - start > timeout)
          return;
        if (ring_log[id].sent && !ring_log[id].responded && (ring_log[id].abandoned || ring_log[id].may_drop)
            && rcycle - ring_log[id].sent_rcycle > RING_DROP_WINDOW + 2)
          return;
      end
      answered = 1'b1;
    endtask

    static task automatic ring_read(logic [7:0] address, output logic [31:0] data);
      int id;
      bit answered;
      id = ring_start(RING_READ, address, '0);
      ring_wait(id, answered);
      data = ring_log[id].response_data;
      if (!answered)
        fail($sformatf("ring read of register %02h got no response", address));
      else if (ring_log[id].response_kind != RING_RESP_OK)
        fail($sformatf("ring read of register %02h answered with kind %0d", address, ring_log[id].response_kind));
    endtask

    static task automatic ring_write(logic [7:0] address, logic [31:0] data);
      int id;
      bit answered;
      id = ring_start(RING_WRITE, address, data);
      ring_wait(id, answered);
      if (!answered)
        fail($sformatf("ring write of register %02h got no response", address));
      else if (ring_log[id].response_kind != RING_RESP_OK)
        fail($sformatf("ring write of register %02h answered with kind %0d", address, ring_log[id].response_kind));
      else
        register_write(address, data);
    endtask

    static task automatic check_register(logic [7:0] address, string what = "");
      logic [31:0] data;
      logic [31:0] expected;

      // Dropped events leave no trace at the ports, so let the buffers drain first
      if (events_accepted != settled_events && !generators_running()) begin
        wait_quiet(160);
        settled_events = events_accepted;
      end

      ring_read(address, data);
      expected = register_value(address);
      if (data !== expected)
        fail($sformatf("register %02h %s reads %08h, expected %08h", address, what, data, expected));
    endtask

    static task automatic check_counters(string what = "");
      check_register(REG_EVT_DROP, {"EVT_DROP ", what});
      check_register(REG_REQ_UNSUP, {"REQ_UNSUP ", what});
      check_register(REG_PARITY_ERR, {"PARITY_ERR ", what});
      check_register(REG_PARITY_STATUS, {"PARITY_STATUS ", what});
      check_register(REG_PARITY_INJECT, {"PARITY_INJECT ", what});
      check_register(REG_REPLAY_DEFER, {"REPLAY_DEFER ", what});
    endtask

    // ========================================================================
    // Test routines: resets
    // ========================================================================

    static function automatic void drive_core_reset(logic value);
      core_reset_drive = value;
      -> reset_changed;
    endfunction

    static function automatic void drive_ring_reset(logic value);
      ring_reset_drive = value;
      -> reset_changed;
    endfunction

    static task automatic pulse_core_reset(real length_ns);
      core_fall_time.push_back($realtime);
      drive_core_reset(1'b0);
      #(length_ns);
      drive_core_reset(1'b1);
      core_rise_time.push_back($realtime);
    endtask

    static task automatic pulse_ring_reset(real length_ns);
      drive_ring_reset(1'b0);
      #(length_ns);
      drive_ring_reset(1'b1);
    endtask

    // Whether a ring access may, or must, be answered with kind 3 because of a core reset
    static function automatic void core_reset_overlap(realtime t0, realtime t1, output bit may_error, output bit must_error);
      realtime init_ns;
      init_ns    = (INIT_CYCLES + 60) * period_ns;
      may_error  = 1'b0;
      must_error = 1'b0;
      for (int i = 0; i < core_fall_time.size(); i++) begin
        realtime fall;
        realtime rise;
        fall = core_fall_time[i];
        rise = (i < core_rise_time.size()) ? core_rise_time[i] : $realtime + 1.0e6;
        if (fall <= t1 && rise + init_ns >= t0 - 3.0 * RING_PERIOD_NS)
          may_error = 1'b1;
        if (t0 >= fall + 3.0 * RING_PERIOD_NS && t0 <= rise)
          must_error = 1'b1;
        if (t0 <= rise && t1 >= fall + CORE_SEEN_NS)
          must_error = 1'b1;
      end
    endfunction

    // ========================================================================
    // Start of every run
    // ========================================================================

    static task automatic initial_reset();
      real first;
      real second;
      drive_core_reset(1'b0);
      drive_ring_reset(1'b0);
      core_fall_time.push_back(0.0);
      #(RESET_MIN_NS + 1.0);
      first  = $urandom_range(2000) / 100.0;
      second = $urandom_range(2000) / 100.0;
      if ($urandom_range(1)) begin
        #(first);
        drive_core_reset(1'b1);
        core_rise_time.push_back($realtime);
        #(second);
        drive_ring_reset(1'b1);
      end
      else begin
        #(first);
        drive_ring_reset(1'b1);
        #(second);
        drive_core_reset(1'b1);
        core_rise_time.push_back($realtime);
      end
      wait_core_ready();
      ring_cycles(4);
    endtask

    static task automatic finish_run();
      wait_quiet(30, 6000);
      if (required_messages > 0 || expected_completions.size() > 0)
        report_outstanding();
      $display("FIGURE cycles %0d", cycle);
      $display("[%s] %0d events, %0d messages, %0d requests, %0d completions, %0d ring responses, %0d ring frames passed",
               test_name, events_accepted, messages_out, tl_accepted, completions_out, ring_responses, ring_frames_passed);
      finished = 1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL [%s] %0d error(s)", test_name, errors);
      $finish;
    endtask

    // ========================================================================
    // Throughput window
    // ========================================================================

    static task automatic measure(int window, output real rate, output longint requests);
      longint first_message;
      longint first_request;
      first_message = messages_out;
      first_request = tl_accepted;
      cycles(window);
      rate     = real'(messages_out - first_message) / real'(window);
      requests = tl_accepted - first_request;
    endtask

    // ========================================================================
    // Test: sustained workload
    // ========================================================================

    static task automatic test_workload();
      real     rate;
      longint  requests;
      realtime start_ns;
      realtime end_ns;
      build_pool(48);
      wait_quiet();
      generators(0, 15);
      cycles(300);
      start_ns = $realtime;
      measure(2000, rate, requests);
      end_ns = $realtime;
      stop_generators();
      wait_quiet();
      $display("FIGURE messages_per_cycle %0.3f", rate);
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", end_ns);
      if (rate < 1.0)
        fail($sformatf("workload gave %0.3f messages per cycle, expected 1.000", rate));
      check_counters("after the workload");
    endtask

    // ========================================================================
    // Test: uncontended latency
    // ========================================================================

    static task automatic test_latency();
      build_pool(24);
      wait_quiet();
      latency_max     = 0;
      latency_sum     = 0;
      latency_samples = 0;
      for (int i = 0; i < 300; i++) begin
        send_event($urandom_range(15), shared_pool[$urandom_range(shared_pool.size() - 1)]);
        wait_messages(200);
        cycles($urandom_range(6));
      end
      wait_quiet();
      $display("FIGURE max_latency_cycles %0d", latency_max);
      note($sformatf("latency over %0d events: max %0d, mean %0.2f cycles", latency_samples, latency_max,
                     real'(latency_sum) / real'(latency_samples)));
      if (latency_max > LATENCY_BOUND)
        fail($sformatf("uncontended latency %0d cycles exceeds %0d", latency_max, LATENCY_BOUND));
      if (latency_samples != 300)
        fail($sformatf("latency measured on %0d events, expected 300", latency_samples));
    endtask

    // ========================================================================
    // Test: every event into bank 3
    // ========================================================================

    static task automatic single_bank_stream(int first, int last, string what, inout real worst);
      real    rate;
      longint requests;
      generators(first, last);
      cycles(200);
      measure(1500, rate, requests);
      stop_generators();
      wait_quiet();
      note($sformatf("bank 3 from %s: %0.3f messages per cycle", what, rate));
      if (rate < 1.0)
        fail($sformatf("bank 3 stream from %s gave %0.3f messages per cycle, expected 1.000", what, rate));
      if (rate < worst)
        worst = rate;
    endtask

    static task automatic test_single_bank();
      real worst;
      worst = 2.0;
      note($sformatf("queue depth %0d", QUEUE_DEPTH));
      build_pool(60, 3);
      wait_quiet();
      check_engine_order = 1'b1;
      split_pool(0, 7);
      single_bank_stream(0, 7, "eight engines", worst);
      for (int e = 0; e < 16; e++)
        engine_pool[e].delete();
      engine_pool[5] = shared_pool;
      single_bank_stream(5, 5, "one engine", worst);
      split_pool(0, 15);
      single_bank_stream(0, 15, "sixteen engines", worst);
      $display("FIGURE single_bank_messages_per_cycle %0.3f", worst);
      check_counters("after the bank 3 streams");
    endtask

    // ========================================================================
    // Test: table, PBA and control accesses
    // ========================================================================

    static task automatic test_table();
      int          list[$];
      logic [7:0]  addresses[$];
      int          vectors[$];
      int          v;
      int          id;
      int          id2;
      bit          answered;
      logic [31:0] data;
      logic [63:0] word;

      // Control words at reset
      request_read(SPACE_CONTROL, 0, 0);
      request_read(SPACE_CONTROL, 1, 0);
      request_read(SPACE_CONTROL, 1024, 0);
      request_read(SPACE_CONTROL, LAST_FUNCTION, 0);
      set_control(0, 1'b1, 1'b1);
      request_read(SPACE_CONTROL, 0, 0);
      request_write(SPACE_CONTROL, 0, 0, 8'hFD, 64'h0);
      request_read(SPACE_CONTROL, 0, 0);
      set_control(7, 1'b1, 1'b0);
      set_control(31, 1'b0, 1'b1);
      set_control(32, 1'b1, 1'b1);
      request_read(SPACE_CONTROL, 7, 0);
      request_read(SPACE_CONTROL, 31, 0);
      request_read(SPACE_CONTROL, 32, 0);
      request_read(SPACE_CONTROL, 33, 0);
      wait_quiet();

      // Table words at reset
      list = '{0, 63, 64, 2047, 2048, 3000, VECTORS - 1};
      foreach (list[i]) begin
        read_table(list[i], 0);
        read_table(list[i], 1);
      end
      wait_quiet();

      // Every pending bit set, read, cleared and read again
      every_pending_bit();

      // Byte-enable writes and reads, back to back
      vectors = '{0, 5, 63, vector_index(1, 0), vector_index(2, 1), vector_index(700, 0),
                  vector_index(1500, 1), vector_index(LAST_FUNCTION, 1)};
      for (int i = 0; i < 8; i++)
        vectors.push_back($urandom_range(VECTORS - 1));
      foreach (vectors[i]) begin
        write_address(vectors[i], {$urandom, $urandom});
        read_table(vectors[i], 0);
        write_data(vectors[i], $urandom, 1'($urandom), 8'h1F);
        read_table(vectors[i], 1);
      end
      for (int i = 0; i < 400; i++) begin
        v = vectors[$urandom_range(3)];
        if ($urandom_range(1))
          v = vectors[$urandom_range(vectors.size() - 1)];
        case ($urandom_range(3))
          0: write_address(v, {$urandom, $urandom}, 8'($urandom));
          1: request_write(SPACE_TABLE, index_function(v), 2 * index_vector(v) + 1, 8'($urandom), {$urandom, $urandom});
          default: read_table(v, $urandom_range(1));
        endcase
        if ($urandom_range(7) == 0)
          wait_requests();
      end
      wait_quiet();

      // PBA of the PF
      set_control(0, 1'b1, 1'b0);
      list = '{3, 17, 40, 63, 0};
      foreach (list[i]) begin
        write_mask(list[i], 1'b1);
      end
      wait_quiet();
      list = '{3, 17, 40, 63, 0};
      foreach (list[i]) begin
        send_event(i, list[i]);
      end
      wait_quiet();
      read_pba(0);

      // PBA of VFs: odd VF 9, even VF 10 between pending neighbours
      list = '{9, 10, 11, 1000, 1001, LAST_FUNCTION};
      foreach (list[i]) begin
        set_control(list[i], 1'b1, 1'b0);
        write_mask(vector_index(list[i], 0), 1'b1);
        write_mask(vector_index(list[i], 1), 1'b1);
      end
      wait_quiet();
      send_event(0, vector_index(9, 0));
      send_event(1, vector_index(9, 1));
      send_event(2, vector_index(11, 0));
      send_event(3, vector_index(11, 1));
      send_event(4, vector_index(10, 1));
      send_event(5, vector_index(1001, 0));
      send_event(6, vector_index(LAST_FUNCTION, 1));
      wait_quiet();
      list = '{9, 10, 11, 1000, 1001, LAST_FUNCTION, 8, 12};
      foreach (list[i]) begin
        read_pba(list[i]);
      end
      wait_quiet();

      // A PBA write is ignored without error
      request_write(SPACE_PBA, 0, 0, 8'hFF, '1);
      request_write(SPACE_PBA, 10, 0, 8'hFF, '1);
      read_pba(0);
      read_pba(10);
      wait_quiet();

      // Range checks
      program_vector(vector_index(4, 0), 1'b1);
      program_vector(60, 1'b1);
      program_vector(0, 1'b1);
      wait_quiet();
      request_read(SPACE_TABLE, 3, 4);
      request_write(SPACE_TABLE, 3, 4, 8'hFF, {$urandom, $urandom});
      request_write(SPACE_TABLE, 3, 5, 8'hFF, {$urandom, $urandom});
      read_table(vector_index(4, 0), 0);
      read_table(vector_index(4, 0), 1);
      list = '{5, 7, 64, 127};
      foreach (list[i]) begin
        request_read(SPACE_TABLE, 1 + $urandom_range(LAST_FUNCTION - 1), list[i]);
        request_write(SPACE_TABLE, 1 + $urandom_range(LAST_FUNCTION - 1), list[i], 8'hFF, {$urandom, $urandom});
      end
      list = '{2017, 2047, 2018, 2040};
      foreach (list[i]) begin
        request_read(SPACE_TABLE, list[i], 0);
        request_read(SPACE_TABLE, list[i], 1);
        request_write(SPACE_TABLE, list[i], 0, 8'hFF, {$urandom, $urandom});
        request_write(SPACE_TABLE, list[i], 1, 8'hFF, 64'h0000_0000_1234_5678);
        request_read(SPACE_PBA, list[i], 0);
        request_read(SPACE_CONTROL, list[i], 0);
        set_control(list[i], 1'b1, 1'b0);
        send_raw_event(7, list[i], 0);
      end
      read_table(0, 0);
      read_table(0, 1);
      read_table(60, 0);
      read_table(60, 1);
      request_read(SPACE_PBA, 0, 1);
      request_read(SPACE_PBA, 5, 127);
      request_write(SPACE_PBA, 0, 1, 8'hFF, '1);
      request_read(SPACE_CONTROL, 0, 1);
      request_read(SPACE_CONTROL, 9, 64);
      request_write(SPACE_CONTROL, 9, 1, 8'hFF, '1);
      request_read(SPACE_CONTROL, 9, 0);
      request_read(2'd3, 0, 0);
      request_read(2'd3, 5, 1);
      request_write(2'd3, 0, 0, 8'hFF, '1);
      request_read(SPACE_TABLE, 0, 127);
      request_read(SPACE_TABLE, 0, 64);
      request_read(SPACE_TABLE, 5, 3);
      wait_quiet();
      check_counters("after the range checks");

      // Ring registers
      check_register(REG_ID, "ID");
      addresses = '{8'h07, 8'h10, 8'h80, 8'hFF};
      foreach (addresses[i]) begin
        check_register(addresses[i], "unused");
        ring_write(addresses[i], $urandom);
        check_register(addresses[i], "unused after a write");
      end
      ring_write(REG_ID, 32'h0);
      check_register(REG_ID, "ID after a write");
      ring_write(REG_REQ_UNSUP, $urandom);
      check_register(REG_REQ_UNSUP, "REQ_UNSUP after clearing");

      // Frames for other nodes and responses pass through
      for (int i = 0; i < 24; i++) begin
        logic [5:0] node;
        node = 6'($urandom);
        if (node == RING_NODE)
          node = 6'd2;
        if (i % 3 == 2)
          ring_pass_frame(2'(2 + $urandom_range(1)), 6'($urandom), 8'($urandom), $urandom);
        else
          ring_pass_frame(2'($urandom_range(1)), node, 8'($urandom), $urandom);
      end
      ring_cycles(40);

      // Response held back while frames pass
      id = ring_start(RING_READ, REG_ID, '0);
      for (int i = 0; i < 12; i++)
        ring_pass_frame(RING_READ, 6'd9, 8'(i), $urandom);
      ring_wait(id, answered);
      if (!answered || ring_log[id].response_kind != RING_RESP_OK || ring_log[id].response_data != ID_VALUE)
        fail("ring read of ID among passing frames failed");
      else if (ring_log[id].response_rcycle <= ring_log[id].sent_rcycle + 12)
        fail("ring response sent while frames were passing");

      // A second request while one is in progress is refused
      for (int i = 0; i < 3; i++)
        send_raw_event(i, 2030, 0);
      request_read(2'd3, 1, 0);
      wait_quiet();
      id  = ring_start(RING_READ, REG_REQ_UNSUP, '0);
      id2 = ring_start(RING_WRITE, REG_EVT_DROP, 32'h1);
      ring_wait(id, answered);
      ring_wait(id2, answered);
      if (!ring_log[id].responded || ring_log[id].response_kind != RING_RESP_OK
          || ring_log[id].response_data != register_value(REG_REQ_UNSUP))
        fail($sformatf("first of two ring requests: kind %0d data %08h, expected kind 2 data %08h",
                       ring_log[id].response_kind, ring_log[id].response_data, register_value(REG_REQ_UNSUP)));
      if (!ring_log[id2].responded || ring_log[id2].response_kind != RING_RESP_ERROR)
        fail($sformatf("second ring request while one was in progress: kind %0d, expected 3",
                       ring_log[id2].response_kind));
      check_register(REG_EVT_DROP, "EVT_DROP after a refused clear");
      check_register(REG_PARITY_INJECT, "PARITY_INJECT");
      check_counters("at the end of the table run");
    endtask

    // ========================================================================
    // Test: every pending bit
    // ========================================================================

    // Every vector is pended and read back through the PBA of its function,
    // first a random half and then the rest, so that a bit that cannot be
    // set, or one set by a write to another entry, shows in some read. The
    // unmasking writes then replay every vector and clear its bit, and a
    // second read of every PBA must find them all clear. Every vector must
    // still be masked when this starts.
    static task automatic read_every_pba();
      for (int fn = 0; fn <= LAST_FUNCTION; fn++)
        read_pba(fn);
      wait_quiet(30, 20000);
    endtask

    static task automatic pend_vectors(bit chosen[VECTORS], bit value);
      for (int v = 0; v < VECTORS; v++)
        if (chosen[v] == value)
          send_event($urandom_range(15), v);
      wait_quiet(30, 12000);
    endtask

    static task automatic every_pending_bit();
      bit chosen[VECTORS];
      int order[$];
      for (int fn = 0; fn <= LAST_FUNCTION; fn++)
        set_control(fn, 1'b1, 1'b0);
      wait_requests(20000);
      wait_quiet(30, 12000);
      for (int v = 0; v < VECTORS; v++) begin
        chosen[v] = 1'($urandom_range(1));
        order.push_back(v);
      end
      pend_vectors(chosen, 1'b1);
      read_every_pba();
      pend_vectors(chosen, 1'b0);
      order.shuffle();
      foreach (order[i])
        write_mask(order[i], 1'b0);
      wait_quiet(30, 20000);
      read_every_pba();
    endtask

    // ========================================================================
    // Test: mask, unmask and replay
    // ========================================================================

    static task automatic unmask_then_event(int v, int offset, ref int results[int], ref bit gaps[int]);
      int     fn;
      longint start;
      longint write_cycle;
      longint event_cycle;
      int     count;
      fn = index_function(v);
      write_mask(v, 1'b1);
      wait_quiet();
      send_event(0, v);
      wait_quiet();
      optional_vector[v] = 1'b1;
      log_messages       = 1'b1;
      message_log[v].delete();
      start = cycle + 8;
      if (offset >= 0) begin
        write_mask(v, 1'b0, start);
        send_event(1, v, start + offset);
      end
      else begin
        send_event(1, v, start);
        write_mask(v, 1'b0, start - offset);
      end
      wait_requests();
      write_cycle = last_accept_cycle;
      wait_quiet();
      event_cycle = engine_last_accept[1];
      count = message_log[v].size();
      optional_vector[v] = 1'b0;
      m_pend[v] = 1'b0;
      read_pba(fn);
      wait_quiet();
      if (count < 1 || count > 2) begin
        fail($sformatf("vector %0d: event %0d cycles after an unmasking write gave %0d messages, expected 1 or 2",
                       v, event_cycle - write_cycle, count));
        return;
      end
      results[int'(event_cycle - write_cycle)] = count;
      if (count == 2) begin
        int gap;
        gap = int'(message_log[v][1] - message_log[v][0]);
        gaps[gap] = 1'b1;
        if (gap == 3)
          fail($sformatf("vector %0d: an event read the table in the third slot after a table write to its bank", v));
      end
    endtask

    static task automatic event_after_unmask(int v);
      int results[int];
      bit gaps[int];
      int last_single;
      int first_double;
      for (int k = -3; k <= 8; k++)
        unmask_then_event(v, k, results, gaps);
      unmask_then_event(v, 12, results, gaps);
      unmask_then_event(v, 40, results, gaps);
      last_single  = -1000;
      first_double = 1000;
      foreach (results[k]) begin
        if (results[k] == 1 && k > last_single)
          last_single = k;
        if (results[k] == 2 && k < first_double)
          first_double = k;
      end
      if (last_single > first_double)
        fail($sformatf("vector %0d: an event %0d cycles after the unmasking write was merged, one %0d cycles after was not",
                       v, last_single, first_double));
      foreach (results[k])
        if (k >= 12 && results[k] != 2)
          fail($sformatf("vector %0d: event %0d cycles after an unmasking write sent no message of its own", v, k));
      if (revision_eco) begin
        if (gaps.exists(1) || gaps.exists(2))
          fail($sformatf("vector %0d: a replay and an event one or two slots apart sent two messages", v));
      end
      else if (!gaps.exists(1) || !gaps.exists(2)) begin
        fail($sformatf("vector %0d: events one and two slots after the unmasking write were not reached", v));
      end
      note($sformatf("vector %0d: offsets merged up to %0d, slot gaps seen %p", v, last_single, gaps));
    endtask

    static task automatic pba_after_unmask(int fn, int k, int neighbour);
      int v;
      v = vector_index(fn, k);
      write_mask(vector_index(fn, neighbour), 1'b1);
      wait_quiet();
      send_event(3, vector_index(fn, neighbour));
      for (int gap = 0; gap <= 5; gap++) begin
        longint start;
        write_mask(v, 1'b1);
        wait_quiet();
        send_event(2, v);
        wait_quiet();
        start = cycle + 8;
        write_mask(v, 1'b0, start);
        request_read(SPACE_PBA, fn, 0, start + gap);
        wait_quiet();
      end
    endtask

    // Vector v is pended and then replayed from cycle start, by an unmasking
    // write or by the sweep of a Function Mask clear, while engines 1, 2 and
    // on send an event for each probe at start + its offset. Returned are the
    // messages of v and the first message of each other probe, in cycles from
    // start. Every case leaves v's bit clear.
    static task automatic window_trial(int v, int probes[$], int offsets[$], bit sweep, ref longint times[$],
                                       ref longint probe_times[$]);
      int     fn;
      longint start;
      fn = index_function(v);
      if (sweep)
        set_control(fn, 1'b1, 1'b1);
      else
        write_mask(v, 1'b1);
      wait_quiet();
      send_event(0, v);
      wait_quiet();

      optional_vector[v] = 1'b1;
      log_messages       = 1'b1;
      message_log[v].delete();
      foreach (probes[i])
        message_log[probes[i]].delete();
      start = cycle + 8;
      if (sweep)
        set_control(fn, 1'b1, 1'b0, start);
      else
        write_mask(v, 1'b0, start);
      foreach (probes[i])
        send_event(1 + i, probes[i], start + offsets[i]);
      wait_quiet();

      optional_vector[v] = 1'b0;
      for (int i = expected_messages[v].size() - 1; i >= 0; i--)
        if (expected_messages[v][i].optional)
          expected_messages[v].delete(i);
      times.delete();
      probe_times.delete();
      foreach (message_log[v][i])
        times.push_back(message_log[v][i] - start);
      foreach (probes[i])
        if (probes[i] != v && message_log[probes[i]].size() == 1)
          probe_times.push_back(message_log[probes[i]][0] - start);
      m_pend[v] = 1'b0;
      read_pba(fn);
      wait_quiet();
    endtask

    // Each offset runs twice. The probe, another entry of the same bank, sends
    // its own message, so the gap to the replay's message is the slot
    // distance. The event for v itself then meets the replay at that distance.
    static task automatic replay_window(int v, int probe, bit sweep, int first_offset, int last_offset);
      bit    reached[int];
      int    required[4];
      int    edge_after;
      string kind;
      string seen;
      kind       = sweep ? "sweep replay" : "unmasking write";
      edge_after = sweep ? 3 : 4;
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        longint times[$];
        longint probe_times[$];
        int     distance;
        int     expected;

        window_trial(v, '{probe}, '{offset}, sweep, times, probe_times);
        if (times.size() != 1 || probe_times.size() != 1) begin
          fail($sformatf("vector %0d, %s, offset %0d: %0d replay and %0d probe messages, expected one each", v,
                         kind, offset, times.size(), probe_times.size()));
          continue;
        end
        distance = int'(probe_times[0] - times[0]);
        reached[distance] = 1'b1;
        if (distance == 0)
          fail($sformatf("vector %0d, %s: two operations of bank %0d in one slot", v, kind, v % 4));
        if (distance == 3 && !sweep)
          fail($sformatf("vector %0d: an event read the table in the third slot after a table write to bank %0d",
                         v, v % 4));

        window_trial(v, '{v}, '{offset}, sweep, times, probe_times);
        if (distance < 0)
          expected = 1;
        else if (revision_eco && distance <= 2)
          expected = 1;
        else
          expected = 2;
        if (times.size() != expected)
          fail($sformatf("vector %0d, %s revision: event %0d slots after the %s gave %0d messages, expected %0d", v,
                         revision, distance, kind, times.size(), expected));
        else if (expected == 2 && times[1] - times[0] != distance)
          fail($sformatf("vector %0d: messages of a replay and an event %0d slots apart left %0d cycles apart", v,
                         distance, times[1] - times[0]));
        if (verbose)
          note($sformatf("vector %0d, %s, offset %0d: distance %0d, %0d messages", v, kind, offset, distance,
                         times.size()));
      end
      required = '{-1, 1, 2, edge_after};
      foreach (required[i])
        if (!reached.exists(required[i]))
          fail($sformatf("vector %0d: no event %0d slots after the %s", v, required[i], kind));
      seen = "";
      foreach (reached[distance])
        seen = {seen, $sformatf(" %0d", distance)};
      note($sformatf("vector %0d, %s: slot distances reached%s", v, kind, seen));
    endtask

    // Two events after one replay, the pipeline model's counterexample for a
    // merged event that does not pass the replay on to the event behind it.
    // In revision B both events in the window are merged, and a merged event
    // does not stretch the window past the replay's second slot.
    static task automatic replay_two_events(int v, bit sweep, int first_offset, int last_offset);
      bit    reached[string];
      string kind;
      kind = sweep ? "sweep replay" : "unmasking write";
      for (int first = first_offset; first < last_offset; first++) begin
        for (int second = first + 1; second <= last_offset; second++) begin
          longint times[$];
          longint probe_times[$];
          int     distance[2];
          int     expected;

          window_trial(v, '{v + 4, v + 8}, '{first, second}, sweep, times, probe_times);
          if (times.size() != 1 || probe_times.size() != 2) begin
            fail($sformatf("vector %0d, %s, offsets %0d and %0d: %0d replay and %0d probe messages", v, kind, first,
                           second, times.size(), probe_times.size()));
            continue;
          end
          distance[0] = int'(probe_times[0] - times[0]);
          distance[1] = int'(probe_times[1] - times[0]);
          if (verbose)
            note($sformatf("vector %0d, %s, offsets %0d and %0d: distances %0d and %0d", v, kind, first, second,
                           distance[0], distance[1]));
          if (distance[0] <= 0 || distance[1] <= 0)
            continue;
          if (distance[0] == 1)
            reached[distance[1] == 2 ? "in window" : "across edge"] = 1'b1;

          window_trial(v, '{v, v}, '{first, second}, sweep, times, probe_times);
          expected = 1;
          foreach (distance[i])
            if (!(revision_eco && distance[i] <= 2))
              expected++;
          if (times.size() != expected)
            fail($sformatf("vector %0d, %s revision: events %0d and %0d slots after the %s gave %0d messages, expected %0d",
                           v, revision, distance[0], distance[1], kind, times.size(), expected));
        end
      end
      if (!reached.exists("in window") || !reached.exists("across edge"))
        fail($sformatf("vector %0d: events one and two slots, or one and three or more, after the %s were not reached",
                       v, kind));
    endtask

    // A merged event returns its credit at decide. With tl_msg stalled, one
    // engine's events into the bank then fill the bank queue, the top's
    // two-entry buffer and the engine's eight-entry buffer, and no more.
    static task automatic full_queue(int v);
      longint first;
      longint held;
      set_pattern(msg_pattern, READY_NEVER);
      first = events_accepted;
      for (int i = 0; i < QUEUE_DEPTH + 12; i++)
        send_event(2, v);
      cycles(200);
      held = events_accepted - first;
      if (held != QUEUE_DEPTH + 10)
        fail($sformatf("bank %0d took %0d events while tl_msg was stalled, expected %0d", v % 4, held,
                       QUEUE_DEPTH + 10));
      set_pattern(msg_pattern, READY_ALWAYS);
      wait_quiet();
    endtask

    static task automatic control_sweep(int fn, bit enable_variant, int first_offset, int last_offset);
      int vectors[16];
      int total_messages;
      int total_events;
      for (int i = 0; i < 16; i++)
        vectors[i] = vector_index(fn, (fn == 0) ? (i * 5) % 64 : i % 2);
      for (int k = 0; k < vector_count(fn); k++)
        program_vector(vector_index(fn, k), 1'b0);
      set_control(fn, !enable_variant, !enable_variant);
      wait_quiet();
      total_messages = 0;
      total_events   = 0;
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        longint start;
        longint write_cycle;
        tl_request_t r;
        manual_function[fn] = 1'b1;
        manual_events.delete();
        log_messages = 1'b1;
        for (int k = 0; k < vector_count(fn); k++)
          message_log[vector_index(fn, k)].delete();
        start = cycle + 8;
        foreach (vectors[i])
          send_event(2, vectors[i], start + i);
        set_control(fn, 1'b1, 1'b0, start + offset);
        wait_requests();
        write_cycle = last_accept_cycle;
        wait_quiet();
        for (int k = 0; k < vector_count(fn); k++) begin
          int v;
          int events;
          int earlier;
          int after;
          int low;
          int high;
          int got;
          v = vector_index(fn, k);
          events = 0;
          earlier = 0;
          after  = 0;
          foreach (manual_events[i])
            if (manual_events[i].vector == v) begin
              events++;
              if (manual_events[i].accept_cycle <= write_cycle - SURE_BEFORE)
                earlier++;
              if (manual_events[i].accept_cycle >= write_cycle + SURE_AFTER)
                after++;
            end
          got = message_log[v].size();
          if (enable_variant) begin
            low  = after;
            high = events - earlier;
          end
          else begin
            low  = after + ((events > after) ? 1 : 0);
            high = events - earlier + ((earlier > 0) ? 1 : 0);
          end
          if (got < low || got > high)
            fail($sformatf("function %0d vector %0d, control write %0d cycles into a stream: %0d messages for %0d events, expected %0d to %0d",
                           fn, k, offset, got, events, low, high));
          foreach (message_log[v][i])
            if (message_log[v][i] <= write_cycle)
              fail($sformatf("function %0d vector %0d sent a message before the control write was accepted", fn, k));
          total_messages += got;
          total_events   += events;
          m_pend[v] = 1'b0;
        end
        if (enable_variant)
          repeat (manual_events.size() - total_messages_of(fn))
            m_count_drop = saturate(m_count_drop);
        manual_function[fn] = 1'b0;
        r = make_request(1'b0, SPACE_PBA, fn, 0, 8'hFF, '0);
        r.given        = 1'b1;
        r.given_status = 1'b0;
        r.given_data   = '0;
        r.given_mask   = '1;
        tl_queue.push_back(r);
        set_control(fn, !enable_variant, !enable_variant);
        wait_quiet();
      end
      note($sformatf("function %0d %s sweep: %0d events, %0d messages", fn, enable_variant ? "Enable" : "Function Mask",
                     total_events, total_messages));
    endtask

    static function automatic int total_messages_of(int fn);
      int n;
      n = 0;
      for (int k = 0; k < vector_count(fn); k++)
        n += message_log[vector_index(fn, k)].size();
      return n;
    endfunction

    static task automatic test_mask();
      int v;

      // Unmask under Function Mask, then clear Function Mask
      v = vector_index(5, 0);
      set_control(5, 1'b1, 1'b1);
      program_vector(v, 1'b1);
      wait_quiet();
      send_event(0, v);
      wait_quiet();
      read_pba(5);
      write_mask(v, 1'b0);
      wait_quiet();
      read_pba(5);
      set_control(5, 1'b1, 1'b0);
      wait_quiet();
      read_pba(5);
      wait_quiet();

      // The same for the PF, with some vectors still masked
      set_control(0, 1'b1, 1'b1);
      for (int k = 0; k < 64; k++)
        program_vector(k, k % 7 == 0);
      wait_quiet();
      for (int k = 0; k < 64; k++)
        send_event(k % 4, k);
      wait_quiet();
      read_pba(0);
      set_control(0, 1'b1, 1'b0);
      wait_quiet();
      read_pba(0);
      for (int k = 0; k < 64; k += 7)
        write_data(k, m_data[k], 1'b0);
      wait_quiet();
      read_pba(0);
      wait_quiet();

      // Enable clear, unmask, then Enable set
      v = vector_index(6, 1);
      set_control(6, 1'b1, 1'b0);
      program_vector(v, 1'b1);
      wait_quiet();
      send_event(0, v);
      wait_quiet();
      set_control(6, 1'b0, 1'b0);
      wait_quiet();
      write_mask(v, 1'b0);
      wait_quiet();
      read_pba(6);
      send_event(1, v);
      wait_quiet();
      set_control(6, 1'b1, 1'b1);
      wait_quiet();
      read_pba(6);
      set_control(6, 1'b1, 1'b0);
      wait_quiet();
      read_pba(6);
      wait_quiet();

      // Enable set directly from clear, with Function Mask clear
      v = vector_index(8, 0);
      set_control(8, 1'b1, 1'b0);
      program_vector(v, 1'b1);
      wait_quiet();
      send_event(0, v);
      wait_quiet();
      set_control(8, 1'b0, 1'b0);
      write_mask(v, 1'b0);
      set_control(8, 1'b1, 1'b0);
      wait_quiet();
      read_pba(8);
      wait_quiet();

      // Events one, two and three slots after an unmasking write
      set_control(0, 1'b1, 1'b0);
      set_control(300, 1'b1, 1'b0);
      program_vector(9, 1'b1);
      program_vector(vector_index(300, 1), 1'b1);
      wait_quiet();
      event_after_unmask(9);
      event_after_unmask(vector_index(300, 1));

      // Replay and event of one vector in and around the forwarding window, in
      // every bank. VFs 1001 and 1002 hold the replayed vectors, and VFs 1003
      // to 1006 the probes in the same banks.
      for (int fn = 1001; fn <= 1006; fn++) begin
        program_vector(vector_index(fn, 0), 1'b0);
        program_vector(vector_index(fn, 1), 1'b0);
        set_control(fn, 1'b1, 1'b0);
      end
      wait_quiet();
      for (int b = 0; b < 4; b++) begin
        int v;
        v = vector_index(1001 + b / 2, b % 2);
        replay_window(v, v + 4, 1'b0, -1, 5);
        replay_window(v, v + 4, 1'b1, 4, 11);
        replay_two_events(v, 1'b0, 2, 5);
        replay_two_events(v, 1'b1, 7, 10);
        full_queue(v + 4);
      end

      // PBA reads in the slots after an unmasking write
      set_control(10, 1'b1, 1'b0);
      program_vector(vector_index(10, 0), 1'b1);
      program_vector(vector_index(10, 1), 1'b1);
      for (int k = 8; k <= 12; k++)
        program_vector(k, 1'b1);
      wait_quiet();
      pba_after_unmask(0, 8, 12);
      pba_after_unmask(10, 0, 1);

      // Control writes swept across a stream of events
      control_sweep(0, 1'b0, -4, 22);
      control_sweep(77, 1'b0, -4, 22);
      control_sweep(0, 1'b1, -4, 22);
      wait_quiet();
      check_counters("after the mask run");
    endtask

    // ========================================================================
    // Test: stalled output channels
    // ========================================================================

    static task automatic test_stall();
      int          fence_vectors[4];
      int          bank_vectors[$];
      int          pending_vectors[$];
      int          others[$];
      longint      start;
      tl_request_t r;
      int          v;

      build_pool(32, -1, 1'b1, 1'b1, 1, 1500);
      wait_quiet();

      // Long stalls on both channels under traffic and reads, so that every
      // engine's events are squashed and retried
      split_pool(0, 15);
      check_engine_order = 1'b1;
      set_pattern(msg_pattern, READY_STRETCH, 0, 10, 60, 40, 300);
      set_pattern(cpl_pattern, READY_STRETCH, 0, 5, 40, 30, 200);
      generators(0, 15, -1, 3);
      start = cycle;
      while (cycle - start < 3000) begin
        cycles(10 + $urandom_range(40));
        if (tl_queue.size() < 2) begin
          r = background_read();
          r.bound = 0;
          tl_queue.push_back(r);
        end
      end
      stop_generators();
      set_pattern(msg_pattern, READY_ALWAYS);
      set_pattern(cpl_pattern, READY_ALWAYS);
      wait_quiet();
      check_engine_order = 1'b0;

      // A read after a masking write waits for the older messages
      for (int b = 0; b < 4; b++)
        foreach (shared_pool[i])
          if (shared_pool[i] % 4 == b) begin
            fence_vectors[b] = shared_pool[i];
            break;
          end
      set_pattern(msg_pattern, READY_NEVER);
      for (int b = 0; b < 4; b++)
        send_event(b, fence_vectors[b]);
      cycles(40);
      write_mask(fence_vectors[0], 1'b1);
      v = fence_vectors[0];
      r = make_request(1'b0, SPACE_TABLE, index_function(v), 2 * index_vector(v) + 1, 8'hFF, '0);
      r.fence = messages_expected_total;
      tl_queue.push_back(r);
      write_address(fence_vectors[1], {m_addr[fence_vectors[1]], 2'b00});
      read_pba(index_function(fence_vectors[2]));
      start = completions_out;
      cycles(300);
      if (completions_out != start)
        fail("a completion was returned while older messages were held at tl_msg");
      set_pattern(msg_pattern, READY_ALWAYS);
      wait_quiet();
      write_mask(fence_vectors[0], 1'b0);
      wait_quiet();

      // A completion that waits in the buffer behind a held one keeps its
      // count of older messages. One bank at a time holds them, so that its
      // count alone decides the release. Each round enqueues exactly one
      // completion, so three rounds reach every buffer entry, and the two
      // counts set every bit of the counter.
      for (int round = 0; round < 24; round++) begin
        int     ahead;
        int     bank;
        longint released;
        bank  = round / 6;
        ahead = (round % 6 < 3) ? 15 : 16;
        if (ahead > QUEUE_DEPTH)
          ahead = QUEUE_DEPTH - ((round % 6 < 3) ? 1 : 0);
        set_pattern(msg_pattern, READY_NEVER);
        set_pattern(cpl_pattern, READY_NEVER);
        request_read(SPACE_CONTROL, index_function(fence_vectors[round % 4]), 0);
        wait_requests();
        cycles(30);
        for (int i = 0; i < ahead; i++)
          send_event(i % 16, fence_vectors[bank]);
        wait_events_accepted(200);
        cycles(ahead + 40);
        v = fence_vectors[(round + 1) % 4];
        if (round % 2 == 0)
          r = make_request(1'b0, SPACE_TABLE, index_function(v), 2 * index_vector(v), 8'hFF, '0);
        else
          r = make_request(1'b0, SPACE_PBA, index_function(v), 0, 8'hFF, '0);
        r.fence = messages_expected_total;
        tl_queue.push_back(r);
        wait_requests();
        cycles(30);
        released = completions_out;
        set_pattern(cpl_pattern, READY_ALWAYS);
        cycles(40);
        if (completions_out != released + 1)
          fail($sformatf("round %0d: %0d completions left while %0d messages of bank %0d were held at tl_msg, expected 1",
                         round, completions_out - released, ahead, bank));
        set_pattern(msg_pattern, READY_ALWAYS);
        wait_quiet();
      end

      // A completion that waits in the buffer behind a held one counts down
      // the older messages that transfer meanwhile (first twelve rounds), and
      // does not count younger ones that transfer meanwhile (last twelve).
      // Once the held completion leaves, the waiting one follows at once.
      // Each round enqueues one completion, so each half puts every bank's
      // messages against every buffer entry.
      for (int round = 0; round < 24; round++) begin
        longint released;
        int     bank;
        bit     younger;
        bank    = round % 4;
        younger = (round >= 12);
        set_pattern(msg_pattern, READY_NEVER);
        set_pattern(cpl_pattern, READY_NEVER);
        request_read(SPACE_CONTROL, index_function(fence_vectors[bank]), 0);
        wait_requests();
        cycles(30);
        if (!younger) begin
          for (int i = 0; i < 8; i++)
            send_event(i % 16, fence_vectors[bank]);
          wait_events_accepted(200);
          cycles(48);
        end
        v = fence_vectors[(bank + 1) % 4];
        r = make_request(1'b0, SPACE_TABLE, index_function(v), 2 * index_vector(v), 8'hFF, '0);
        r.fence = messages_expected_total;
        tl_queue.push_back(r);
        wait_requests();
        cycles(30);
        if (younger) begin
          for (int i = 0; i < 8; i++)
            send_event(i % 16, fence_vectors[bank]);
          wait_events_accepted(200);
          cycles(48);
        end
        set_pattern(msg_pattern, READY_ALWAYS);
        cycles(40);
        released = completions_out;
        set_pattern(cpl_pattern, READY_ALWAYS);
        cycles(40);
        if (completions_out != released + 2)
          fail($sformatf("round %0d: %0d of 2 completions left after the held one was released, with %0s messages of bank %0d transferred while the second waited",
                         round, completions_out - released, younger ? "younger" : "older", bank));
        wait_quiet();
      end

      // Table writes accepted while tl_msg is stalled and events are blocked
      set_pattern(msg_pattern, READY_NEVER);
      clear_pools();
      build_pool(32, -1, 1'b0, 1'b1, 1, 1500);
      shared_pool.delete();
      foreach (engine_pool[0][i])
        shared_pool.push_back(engine_pool[0][i]);
      if (shared_pool.size() == 0)
        build_pool(32, -1, 1'b0, 1'b1, 1, 1500);
      generators(0, 15);
      cycles(400);
      if (evt_ready != 16'h0000)
        fail($sformatf("events were not blocked by the stalled tl_msg (evt_ready %04h)", evt_ready));
      for (int fn = 1600; fn < 1612; fn++)
        for (int k = 0; k < 2; k++)
          others.push_back(vector_index(fn, k));
      tl_accept_bound = TL_ACCEPT_BOUND;
      foreach (others[i])
        write_data(others[i], $urandom, 1'b1);
      foreach (others[i])
        write_address(others[i], {$urandom, $urandom});
      wait_requests(others.size() * 2 * TL_ACCEPT_BOUND);
      tl_accept_bound = 0;
      cycles(50);
      stop_generators();
      set_pattern(msg_pattern, READY_ALWAYS);
      wait_quiet();
      foreach (others[i]) begin
        read_table(others[i], 0);
        read_table(others[i], 1);
      end
      wait_quiet();

      // Unmask replays beyond the spare queue entries are deferred and swept
      foreach (shared_pool[i])
        if (shared_pool[i] % 4 == 2)
          bank_vectors.push_back(shared_pool[i]);
      for (int n = 1700; n < 1708; n += 2) begin
        set_control(n, 1'b1, 1'b0);
        pending_vectors.push_back(vector_index(n, 0));
      end
      wait_quiet();
      foreach (pending_vectors[i])
        send_event(i, pending_vectors[i]);
      wait_quiet();
      read_pba(1700);
      wait_quiet();
      set_pattern(msg_pattern, READY_NEVER);
      for (int i = 0; i < QUEUE_DEPTH + 8; i++)
        send_event(i % 4, bank_vectors[i % bank_vectors.size()]);
      cycles(150);
      foreach (pending_vectors[i])
        write_mask(pending_vectors[i], 1'b0);
      wait_requests();
      cycles(60);
      set_pattern(msg_pattern, READY_ALWAYS);
      wait_quiet(30, 12000);
      // The first two replays take the two spare queue entries, the other two are deferred
      m_count_defer = saturate(saturate(m_count_defer));
      check_register(REG_REPLAY_DEFER, "after four replays into a full bank queue");
      for (int n = 1700; n < 1708; n += 2)
        read_pba(n);
      wait_quiet();
      check_counters("at the end of the stall run");
    endtask

    // ========================================================================
    // Test: dropped events and parity errors
    // ========================================================================

    static task automatic test_errors();
      int v;
      int v2;
      int v3;
      int v4;
      int v5;
      int v6;

      // Events that are dropped and counted
      set_control(0, 1'b1, 1'b0);
      set_control(21, 1'b1, 1'b0);
      program_vector(vector_index(21, 0), 1'b0);
      wait_quiet();
      send_raw_event(0, 20, 0);
      send_raw_event(1, 20, 1);
      send_raw_event(2, 2017, 0);
      send_raw_event(3, 2047, 1);
      send_raw_event(4, 2047, 63);
      send_raw_event(5, 21, 2);
      send_raw_event(6, 21, 63);
      send_raw_event(7, LAST_FUNCTION, 0);
      send_raw_event(8, 21, 0);
      send_raw_event(9, 1, 2);
      wait_quiet();
      check_register(REG_EVT_DROP, "after single drops");
      generate_drop_permille = 1000;
      generators(0, 15, 12);
      wait_quiet();
      generate_drop_permille = 0;
      stop_generators();
      check_register(REG_EVT_DROP, "after a burst of drops");

      // Injection is armed by the ring and used by the next table write only
      v = vector_index(33, 1);
      set_control(33, 1'b1, 1'b0);
      program_vector(v, 1'b0);
      wait_quiet();
      ring_write(REG_PARITY_INJECT, 32'h1);
      check_register(REG_PARITY_INJECT, "armed");
      request_write(SPACE_TABLE, 33, 4, 8'hFF, '0);
      request_write(SPACE_PBA, 33, 0, 8'hFF, '0);
      set_control(33, 1'b1, 1'b0);
      wait_quiet();
      check_register(REG_PARITY_INJECT, "armed after writes that are not table writes");
      write_data(v, $urandom, 1'b0, 8'h1F);
      wait_quiet();
      check_register(REG_PARITY_INJECT, "after its use");
      send_event(0, v);
      wait_quiet();
      check_register(REG_PARITY_ERR, "after a blocked event");
      check_register(REG_PARITY_STATUS, "after a blocked event");
      read_table(v, 1);
      read_table(v, 0);
      wait_quiet();

      // A mask-only or partial write keeps the parity bad
      write_data(v, $urandom, 1'b0, 8'hF0);
      send_event(1, v);
      read_table(v, 1);
      write_data(v, $urandom, 1'b0, 8'h0F);
      send_event(2, v);
      wait_quiet();
      write_data(v, $urandom, 1'b0, 8'h1F);
      wait_quiet();
      send_event(3, v);
      read_table(v, 1);
      wait_quiet();
      check_counters("after the data group cases");

      // Parity status holds the first error since it was cleared
      ring_write(REG_PARITY_STATUS, 32'h0);
      check_register(REG_PARITY_STATUS, "after clearing");

      // Address groups
      v2 = 14;
      program_vector(v2, 1'b0);
      wait_quiet();
      ring_write(REG_PARITY_INJECT, 32'h1);
      write_address(v2, {$urandom, $urandom}, 8'hFF);
      wait_quiet();
      send_event(1, v2);
      read_table(v2, 0);
      read_table(v2, 1);
      wait_quiet();
      check_register(REG_PARITY_STATUS, "after an address parity error");
      write_address(v2, {$urandom, $urandom}, 8'h0F);
      send_event(2, v2);
      wait_quiet();
      write_address(v2, {$urandom, $urandom}, 8'h1F);
      send_event(3, v2);
      wait_quiet();
      write_address(v2, {$urandom, $urandom}, 8'hF0);
      wait_quiet();
      send_event(4, v2);
      read_table(v2, 0);
      wait_quiet();
      v3 = 23;
      program_vector(v3, 1'b0);
      wait_quiet();
      ring_write(REG_PARITY_INJECT, 32'h1);
      write_address(v3, {$urandom, $urandom}, 8'h01);
      read_table(v3, 0);
      write_address(v3, {$urandom, $urandom}, 8'hF0);
      wait_quiet();
      send_event(5, v3);
      wait_quiet();
      write_address(v3, {$urandom, $urandom}, 8'h1F);
      wait_quiet();
      send_event(6, v3);
      read_table(v3, 0);
      wait_quiet();
      check_counters("after the address group cases");

      // A replay of a vector with bad parity is blocked and stays pending
      v4 = vector_index(40, 0);
      set_control(40, 1'b1, 1'b0);
      program_vector(v4, 1'b1);
      wait_quiet();
      send_event(0, v4);
      wait_quiet();
      ring_write(REG_PARITY_INJECT, 32'h1);
      write_data(v4, $urandom, 1'b1, 8'h0F);
      wait_quiet();
      write_mask(v4, 1'b0);
      wait_quiet();
      read_pba(40);
      write_data(v4, $urandom, 1'b0, 8'h1F);
      wait_quiet();
      read_pba(40);
      set_control(40, 1'b1, 1'b1);
      set_control(40, 1'b1, 1'b0);
      wait_quiet();
      read_pba(40);
      wait_quiet();

      // An event to a masked vector with bad parity is dropped, not held pending
      v5 = vector_index(41, 1);
      set_control(41, 1'b1, 1'b0);
      program_vector(v5, 1'b1);
      wait_quiet();
      ring_write(REG_PARITY_INJECT, 32'h1);
      write_data(v5, $urandom, 1'b1, 8'h1F);
      wait_quiet();
      send_event(7, v5);
      wait_quiet();
      read_pba(41);
      write_data(v5, $urandom, 1'b1, 8'h1F);
      write_mask(v5, 1'b0);
      wait_quiet();
      read_pba(41);
      wait_quiet();
      check_counters("after the masked vector with bad parity");

      // Every byte enable alone on an injected write, and every byte enable
      // missing from a write over a bad group
      v6 = vector_index(42, 1);
      set_control(42, 1'b1, 1'b0);
      program_vector(v6, 1'b1);
      wait_quiet();
      for (int qword = 0; qword < 2; qword++)
        for (int j = 0; j < 8; j++) begin
          ring_write(REG_PARITY_INJECT, 32'h1);
          parity_write(v6, qword, 8'(1 << j));
          read_table(v6, qword);
          parity_write(v6, qword, 8'hFF);
          read_table(v6, qword);
          wait_quiet();
        end
      // Byte 4 belongs to both address groups, so the injected write leaves
      // it out to spoil only the group under test
      for (int group = 0; group < 3; group++) begin
        logic [7:0] group_bytes;
        logic [7:0] spoil_bytes;
        group_bytes = (group == 1) ? 8'hF0 : 8'h1F;
        spoil_bytes = (group == 0) ? 8'h0F : (group == 1) ? 8'hE0 : 8'h1F;
        for (int j = 0; j < 8; j++)
          if (group_bytes[j]) begin
            ring_write(REG_PARITY_INJECT, 32'h1);
            parity_write(v6, group / 2, spoil_bytes);
            parity_write(v6, group / 2, group_bytes & ~8'(1 << j));
            read_table(v6, group / 2);
            parity_write(v6, group / 2, 8'hFF);
            read_table(v6, group / 2);
            wait_quiet();
          end
      end
      check_counters("at the end of the error run");
    endtask

    // ========================================================================
    // Test: message credits
    // ========================================================================

    static task automatic test_credits();
      int     sent_vectors[$];
      int     masked_vectors[$];
      int     masked_functions[$];
      int     sweeps;
      longint start;
      longint first;
      real    rate;
      longint requests;

      note($sformatf("queue depth %0d", QUEUE_DEPTH));
      build_pool(80, 3, 1'b1, 1'b0, 1, 1400);
      sent_vectors = shared_pool;
      for (int n = 1500; n < 1532; n += 2) begin
        masked_functions.push_back(n);
        masked_vectors.push_back(vector_index(n, 1));
      end
      enable_functions(masked_functions);
      set_control(0, 1'b1, 1'b1);
      wait_quiet();

      for (int round = 0; round < 4; round++) begin

        // Sent and masked events interleaved into bank 3
        for (int e = 0; e < 6; e++) begin
          engine_pool[e].delete();
          for (int i = e; i < sent_vectors.size(); i += 3)
            engine_pool[e].push_back(sent_vectors[i]);
          for (int i = e; i < masked_vectors.size(); i += 2)
            engine_pool[e].push_back(masked_vectors[i]);
        end
        if (round % 2 == 0)
          set_pattern(msg_pattern, READY_RANDOM, 60);
        else
          set_pattern(msg_pattern, READY_STRETCH, 0, 1, 6, 1, 12);
        generators(0, 5, -1, round);
        start  = cycle;
        sweeps = 0;
        while (cycle - start < 1500) begin
          cycles(40);
          // At most four PF sweeps a round, so that none becomes a full sweep
          if ((cycle - start) % 300 < 40 && sweeps < SWEEPS_WAITING) begin
            set_control(0, 1'b1, 1'b0);
            set_control(0, 1'b1, 1'b1);
            sweeps++;
          end
          read_table(sent_vectors[$urandom_range(sent_vectors.size() - 1)], 1);
          read_table(masked_vectors[$urandom_range(masked_vectors.size() - 1)], 0);
        end
        stop_generators();
        set_pattern(msg_pattern, READY_ALWAYS);
        wait_quiet();

        // Replays of the PF sweeps take slots, so let them finish
        cycles(2 * 64 * sweeps + SWEEP_PIPELINE);

        // A full queue's worth into bank 3, then released at once
        set_pattern(msg_pattern, READY_NEVER);
        for (int i = 0; i < QUEUE_DEPTH + 2; i++)
          send_event(i % 4, sent_vectors[i % sent_vectors.size()]);
        cycles(100);
        for (int e = 0; e < 4; e++)
          if (event_queue[e].size() > 0 || evt_valid_r[e])
            fail($sformatf("bank 3 did not take %0d events while tl_msg was stalled", QUEUE_DEPTH + 2));
        first = messages_out;
        set_pattern(msg_pattern, READY_ALWAYS);
        cycles(QUEUE_DEPTH + 2 + 3);
        if (messages_out - first != QUEUE_DEPTH + 2)
          fail($sformatf("round %0d: %0d of %0d queued messages left bank 3 in the %0d cycles after the release",
                         round, messages_out - first, QUEUE_DEPTH + 2, QUEUE_DEPTH + 5));
        wait_quiet();

        // One message per cycle into bank 3 afterwards
        for (int e = 0; e < 4; e++) begin
          engine_pool[e].delete();
          for (int i = e; i < sent_vectors.size(); i += 4)
            engine_pool[e].push_back(sent_vectors[i]);
        end
        generators(0, 3);
        cycles(100);
        measure(400, rate, requests);
        stop_generators();
        wait_quiet();
        if (rate < 1.0)
          fail($sformatf("round %0d: bank 3 gave %0.3f messages per cycle after the credit patterns", round, rate));
      end
      read_pba(1500);
      read_pba(1530);
      wait_quiet();
      completion_slots(sent_vectors);
      check_counters("at the end of the credit run");
    endtask

    // Eight reads offered back to back while tl_cpl_ready is low: four
    // transfer at tl_req, then one more for each completion that transfers,
    // and a table write is accepted while four reads are outstanding.
    static task automatic completion_slots(int vectors[$]);
      longint reads_before;
      longint writes_before;
      longint completed;
      set_pattern(cpl_pattern, READY_NEVER);
      reads_before = tl_accepted - tl_writes_accepted;
      for (int i = 0; i < 2 * COMPLETION_SLOTS; i++)
        read_table(vectors[i % vectors.size()], i % 2);
      cycles(200);
      if (tl_accepted - tl_writes_accepted - reads_before != COMPLETION_SLOTS)
        fail($sformatf("%0d of %0d reads transferred at tl_req while tl_cpl_ready was low, expected %0d",
                       tl_accepted - tl_writes_accepted - reads_before, 2 * COMPLETION_SLOTS, COMPLETION_SLOTS));
      for (int k = 1; k <= COMPLETION_SLOTS; k++) begin
        completed = completions_out;
        set_pattern(cpl_pattern, READY_COUNTED);
        cpl_pattern.left = 1;
        cycles(100);
        if (completions_out != completed + 1)
          fail($sformatf("%0d completions transferred with one allowed", completions_out - completed));
        if (tl_accepted - tl_writes_accepted - reads_before != COMPLETION_SLOTS + k)
          fail($sformatf("%0d reads transferred at tl_req after %0d completions, expected %0d",
                         tl_accepted - tl_writes_accepted - reads_before, k, COMPLETION_SLOTS + k));
      end
      // Four reads outstanding again, none waiting: writes are still accepted
      writes_before = tl_writes_accepted;
      tl_accept_bound = TL_ACCEPT_BOUND;
      for (int i = 0; i < 2; i++)
        write_address(vectors[i], {m_addr[vectors[i]], 2'b00});
      wait_requests(4 * TL_ACCEPT_BOUND);
      tl_accept_bound = 0;
      if (tl_writes_accepted - writes_before != 2)
        fail($sformatf("%0d of 2 table writes accepted while four reads were outstanding",
                       tl_writes_accepted - writes_before));
      set_pattern(cpl_pattern, READY_ALWAYS);
      wait_quiet();
    endtask

    // ========================================================================
    // Test: table accesses mixed into saturated events
    // ========================================================================

    static task automatic test_mixed();
      longint first_message;
      longint first_request;
      longint first_write;
      int     window;
      real    rate;
      real    share;
      real    writes;
      int     v;
      window = 3000;
      build_pool(48);
      wait_quiet();
      generators(0, 15);
      cycles(300);
      tl_accept_bound = TL_ACCEPT_BOUND;
      first_message = messages_out;
      first_request = tl_accepted;
      first_write   = tl_writes_accepted;
      for (int i = 0; i < window; i++) begin
        @(posedge clk);
        if (tl_queue.size() == 0 && !tl_valid_r && $urandom_range(29) == 0) begin
          v = shared_pool[$urandom_range(shared_pool.size() - 1)];
          case ($urandom_range(4))
            0: write_data(v, m_data[v], 1'b0);
            1: write_address(v, {m_addr[v], 2'b00});
            2: set_control(index_function(v), 1'b1, 1'b0);
            default: tl_queue.push_back(background_read());
          endcase
        end
      end
      rate   = real'(messages_out - first_message) / real'(window);
      share  = real'(tl_accepted - first_request) / real'(window);
      writes = real'(tl_writes_accepted - first_write) / real'(window);
      tl_accept_bound = 0;
      stop_generators();
      wait_quiet();
      $display("FIGURE mixed_messages_per_cycle %0.3f", rate);
      $display("FIGURE mixed_request_share %0.3f", share);
      if (rate > 1.0 - share + 4.0 / window)
        fail($sformatf("mixed run gave %0.3f messages per cycle with a request share of %0.3f", rate, share));
      if (rate < 1.0 - share - writes - 4.0 / window)
        fail($sformatf("mixed run gave %0.3f messages per cycle, expected %0.3f (request share %0.3f)", rate,
                       1.0 - share, share));
      check_counters("after the mixed window");

      // Table writes back to back against one engine's events into the same
      // bank, so that the slot after each write is offered to that engine
      // alone and an event granted there would meet the write-back
      for (int e = 0; e < 16; e++)
        for (int bank = 0; bank < 4; bank++) begin
          int bank_vectors[$];
          foreach (shared_pool[i])
            if (shared_pool[i] % 4 == bank)
              bank_vectors.push_back(shared_pool[i]);
          stop_generators();
          engine_pool[e] = bank_vectors;
          generators(e, e);
          repeat (60) begin
            @(posedge clk);
            if (tl_queue.size() < 2) begin
              v = bank_vectors[$urandom_range(bank_vectors.size() - 1)];
              if ($urandom_range(1))
                write_data(v, m_data[v], m_mask[v]);
              else
                write_address(v, {m_addr[v], 2'b00});
            end
          end
        end
      stop_generators();
      wait_quiet();
      check_counters("at the end of the mixed run");
    endtask

    // ========================================================================
    // Test: resets
    // ========================================================================

    static task automatic measure_ring_access();
      int id;
      bit answered;
      id = ring_start(RING_READ, REG_ID, '0);
      ring_wait(id, answered);
      if (!answered) begin
        fail("ring read of ID got no response");
        ring_access_cycles = 8;
        return;
      end
      ring_access_cycles = int'(ring_log[id].response_rcycle - ring_log[id].sent_rcycle);
      note($sformatf("a ring access takes %0d ring_clk cycles", ring_access_cycles));
    endtask

    static task automatic start_background(int drops);
      generate_drop_permille = drops;
      generators(0, 3, -1, 6);
      tl_background_permille = 30;
      set_pattern(msg_pattern, READY_RANDOM, 80);
      set_pattern(cpl_pattern, READY_RANDOM, 80);
    endtask

    static task automatic stop_background();
      stop_generators();
      generate_drop_permille = 0;
      tl_background_permille = 0;
      set_pattern(msg_pattern, READY_ALWAYS);
      set_pattern(cpl_pattern, READY_ALWAYS);
    endtask

    static task automatic unsupported_writes(int count);
      repeat (count)
        request_write(2'd3, $urandom_range(2047), $urandom_range(127), 8'hFF, '1);
      wait_requests();
      cycles(12);
    endtask

    static task automatic wait_sent(int id);
      while (!ring_log[id].sent)
        @(posedge ring_clk);
    endtask

    // Status and data of an access that a core reset may have hit
    static task automatic judge_core_hit(int id, logic [31:0] expected, string what);
      bit may_error;
      bit must_error;
      bit answered;
      ring_wait(id, answered);
      if (!answered) begin
        fail($sformatf("%s: no ring response", what));
        return;
      end
      core_reset_overlap(ring_log[id].sent_time, ring_log[id].response_time, may_error, must_error);
      if (ring_log[id].response_kind == RING_RESP_ERROR) begin
        if (!may_error)
          fail($sformatf("%s: kind 3 without a core reset", what));
      end
      else if (must_error) begin
        fail($sformatf("%s: kind %0d for an access that started in core reset", what, ring_log[id].response_kind));
      end
      else if (ring_log[id].kind == RING_READ && ring_log[id].response_data != expected) begin
        fail($sformatf("%s: read %08h, expected %08h", what, ring_log[id].response_data, expected));
      end
    endtask

    static task automatic test_reset_core();
      int          v;
      int          id;
      int          first;
      logic [31:0] earlier;
      longint      passed;
      build_pool(8, -1, 1'b1, 1'b0);
      wait_quiet();
      measure_ring_access();
      for (int op = 0; op < 2; op++)
        for (int d = 0; d <= ring_access_cycles + 1; d++) begin
          string what;
          what = $sformatf("core reset %0d ring cycles into a ring %s", d, op ? "write" : "read");
          start_background(100);
          cycles(60 + $urandom_range(100));
          tl_background_permille = 0;
          unsupported_writes(1 + $urandom_range(4));
          earlier = register_value(REG_REQ_UNSUP);
          id = ring_start(op ? RING_WRITE : RING_READ, REG_REQ_UNSUP, $urandom);
          wait_sent(id);
          ring_cycles(d);
          #($urandom_range(990) / 100.0);
          v = shared_pool[$urandom_range(shared_pool.size() - 1)];
          read_table(v, 1);
          for (int i = 0; i < 3; i++)
            ring_pass_frame(RING_WRITE, 6'd7, 8'(i), $urandom);
          passed = ring_frames_passed;
          pulse_core_reset(RESET_MIN_NS + 0.1);
          first = ring_start(RING_READ, REG_REQ_UNSUP, '0);
          judge_core_hit(id, earlier, what);
          judge_core_hit(first, 32'd0, {what, ", read in the first ring cycle after the reset"});
          wait_core_ready();
          if (ring_frames_passed - passed < 3)
            fail($sformatf("%s: ring frames were not passed on during the core reset", what));
          cycles(20);
          stop_background();
          wait_quiet();
          check_register(REG_REQ_UNSUP, {what, ", REQ_UNSUP after the reset"});
          check_register(REG_EVT_DROP, {what, ", EVT_DROP after the reset"});
          program_pool();
          wait_quiet();
        end
      // Accesses that arrive while the core is in reset, with the client idle
      for (int round = 0; round < 4; round++) begin
        int  ids[$];
        real length;
        length = RESET_MIN_NS + 0.1 + round * 60.0;
        start_background(0);
        cycles(40 + $urandom_range(60));
        fork
          pulse_core_reset(length);
          begin
            realtime fall;
            bit      answered;
            fall = $realtime;
            #(3.0 * RING_PERIOD_NS + $urandom_range(500) / 100.0);
            while ($realtime < fall + length - 10.0 * RING_PERIOD_NS) begin
              ids.push_back(ring_start(($urandom_range(1) ? RING_WRITE : RING_READ), 8'($urandom_range(6)), $urandom));
              ring_wait(ids[$], answered);
            end

            // The last one arrives in the final ring_clk cycle of the reset,
            // so the core would serve it after its own reset has ended
            #(fall + length - RING_PERIOD_NS - 0.5 - $realtime);
            ids.push_back(ring_start(($urandom_range(1) ? RING_WRITE : RING_READ), 8'($urandom_range(6)), $urandom));
          end
        join
        foreach (ids[i])
          judge_core_hit(ids[i], 32'd0, $sformatf("ring access %0d into a core reset of %0.1f ns", i, length));
        wait_core_ready();
        cycles(20);
        stop_background();
        wait_quiet();
        check_counters($sformatf("after a core reset of %0.1f ns", length));
        program_pool();
        wait_quiet();
      end

      start_background(0);
      cycles(300);
      stop_background();
      wait_quiet();
      check_counters("at the end of the core reset run");
    endtask

    static task automatic test_reset_ring();
      int          id;
      int          first;
      bit          answered;
      logic [31:0] earlier;
      logic [31:0] value;
      longint      accepted;
      build_pool(8, -1, 1'b1, 1'b0);
      wait_quiet();
      measure_ring_access();
      start_background(0);
      for (int op = 0; op < 2; op++)
        for (int d = 0; d <= ring_access_cycles + 1; d++) begin
          string what;
          what = $sformatf("ring reset %0d ring cycles into a ring %s", d, op ? "write" : "read");
          tl_background_permille = 0;
          unsupported_writes(1 + $urandom_range(4));
          earlier = register_value(REG_REQ_UNSUP);
          tl_background_permille = 30;
          id = ring_start(op ? RING_WRITE : RING_READ, REG_REQ_UNSUP, $urandom);
          wait_sent(id);
          ring_cycles(d);
          #($urandom_range(990) / 100.0);
          accepted = events_accepted;
          pulse_ring_reset(RESET_MIN_NS + 0.1);
          if (events_accepted - accepted < 4)
            fail($sformatf("%s: events stopped during the ring reset", what));
          first = ring_start(RING_READ, REG_ID, '0);
          ring_wait(first, answered);
          if (answered && (ring_log[first].response_kind != RING_RESP_OK || ring_log[first].response_data != ID_VALUE))
            fail($sformatf("%s: read of ID right after the reset gave kind %0d data %08h", what,
                           ring_log[first].response_kind, ring_log[first].response_data));
          if (ring_log[id].responded) begin
            if (ring_log[id].response_kind != RING_RESP_OK)
              fail($sformatf("%s: answered with kind %0d", what, ring_log[id].response_kind));
            else if (op == 0 && ring_log[id].response_data != earlier)
              fail($sformatf("%s: read %08h, expected %08h", what, ring_log[id].response_data, earlier));
          end
          ring_cycles(3);
          tl_background_permille = 0;
          wait_requests();
          cycles(12);
          ring_read(REG_REQ_UNSUP, value);
          if (op == 0 && value != earlier)
            fail($sformatf("%s: REQ_UNSUP %08h after the ring reset, expected %08h", what, value, earlier));
          if (op == 1 && value != earlier && value != 0)
            fail($sformatf("%s: REQ_UNSUP %08h after the ring reset, expected %08h or 0", what, value, earlier));
          if (op == 1 && ring_log[id].responded && ring_log[id].response_kind == RING_RESP_OK && value != 0)
            fail($sformatf("%s: write was answered but REQ_UNSUP still reads %08h", what, value));
          m_count_unsup = int'(value);
          unsupported_writes(1 + $urandom_range(3));
          check_register(REG_REQ_UNSUP, {what, ", REQ_UNSUP counted on"});
          for (int i = 0; i < 3; i++)
            ring_pass_frame(RING_READ, 6'd12, 8'(i), $urandom);
          tl_background_permille = 30;
          cycles(100 + $urandom_range(100));
        end
      stop_background();
      wait_quiet();
      check_counters("at the end of the ring reset run");
    endtask

    static task automatic test_reset_both();
      int          id;
      int          first;
      bit          answered;
      int          v;
      logic [31:0] earlier;
      for (int round = 0; round < 2; round++) begin
        clear_pools();
        build_pool(8, -1, 1'b1, 1'b0);
        wait_quiet();
        measure_ring_access();
        for (int d = 0; d <= ring_access_cycles + 1; d++) begin
          string what;
          int    spread;
          real   offset;
          real   core_length;
          real   ring_length;
          int    op;
          op = (d + round) % 2;
          what = $sformatf("both resets %0d ring cycles into a ring %s", d, op ? "write" : "read");
          start_background(100);
          cycles(60 + $urandom_range(200));
          tl_background_permille = 0;
          unsupported_writes(1 + $urandom_range(4));
          earlier = register_value(REG_REQ_UNSUP);
          id = ring_start(op ? RING_WRITE : RING_READ, REG_REQ_UNSUP, $urandom);
          wait_sent(id);
          ring_cycles(d);
          #($urandom_range(990) / 100.0);
          v = shared_pool[$urandom_range(shared_pool.size() - 1)];
          read_table(v, 0);
          spread      = $urandom_range(1200);
          offset      = (spread - 600) / 10.0;
          core_length = RESET_MIN_NS + 0.1 + ((round == 0) ? 0.0 : $urandom_range(200) / 10.0);
          ring_length = RESET_MIN_NS + 0.1 + ((round == 0) ? 0.0 : $urandom_range(200) / 10.0);
          first = -1;
          fork
            begin
              if (offset > 0.0)
                #(offset);
              pulse_ring_reset(ring_length);
              first = ring_start(RING_READ, REG_ID, '0);
            end
            begin
              if (offset < 0.0)
                #(-offset);
              pulse_core_reset(core_length);
            end
          join
          ring_wait(id, answered);
          if (answered) begin
            bit may_error;
            bit must_error;
            core_reset_overlap(ring_log[id].sent_time, ring_log[id].response_time, may_error, must_error);
            if (ring_log[id].response_kind == RING_RESP_ERROR && !may_error)
              fail($sformatf("%s: kind 3 without a core reset", what));
            if (ring_log[id].response_kind == RING_RESP_OK && op == 0 && ring_log[id].response_data != earlier)
              fail($sformatf("%s: read %08h, expected %08h", what, ring_log[id].response_data, earlier));
          end
          ring_wait(first, answered);
          if (answered && ring_log[first].response_kind == RING_RESP_OK && ring_log[first].response_data != ID_VALUE)
            fail($sformatf("%s: read of ID after the resets gave %08h", what, ring_log[first].response_data));
          wait_core_ready();
          cycles(20);
          stop_background();
          wait_quiet();
          check_register(REG_ID, {what, ", ID after the resets"});
          check_register(REG_REQ_UNSUP, {what, ", REQ_UNSUP after the resets"});
          check_register(REG_EVT_DROP, {what, ", EVT_DROP after the resets"});
          program_pool();
          wait_quiet();
        end
      end
      start_background(0);
      cycles(300);
      stop_background();
      wait_quiet();
      check_counters("at the end of the combined reset run");
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    static task automatic run();
      int seed;
      errors      = 0;
      finished    = 0;
      cycle_limit = 0;
      test_name   = "workload";
      void'($value$plusargs("test=%s", test_name));
      revision = "base";
      void'($value$plusargs("revision=%s", revision));
      revision_eco = revision == "eco";
      verbose = $test$plusargs("verbose");
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));

      // Bench state
      core_drive.evt_valid       = '0;
      core_drive.evt_function    = '0;
      core_drive.evt_vector      = '0;
      core_drive.tl_req_valid    = 1'b0;
      core_drive.tl_req_write    = 1'b0;
      core_drive.tl_req_space    = '0;
      core_drive.tl_req_function = '0;
      core_drive.tl_req_offset   = '0;
      core_drive.tl_req_be       = '0;
      core_drive.tl_req_data     = '0;
      core_drive.tl_req_tag      = '0;
      core_drive.tl_msg_ready    = 1'b0;
      core_drive.tl_cpl_ready    = 1'b0;
      ring_drive.ring_in_valid   = 1'b0;
      ring_drive.ring_in_data    = '0;
      for (int e = 0; e < 16; e++) begin
        evt_valid_r[e]        = 1'b0;
        evt_fire[e]           = 1'b0;
        evt_function_r[e]     = 0;
        evt_vector_r[e]       = 0;
        generate_on[e]        = 1'b0;
        generate_left[e]      = 0;
        generate_gap[e]       = 0;
        generate_wait[e]      = 0;
        engine_last_accept[e] = 0;
        for (int b = 0; b < 4; b++)
          last_engine_sequence[e][b] = -1;
      end
      for (int f = 0; f < 2048; f++)
        manual_function[f] = 1'b0;
      for (int v = 0; v < VECTORS; v++)
        optional_vector[v] = 1'b0;
      generate_drop_permille  = 0;
      tl_background_permille  = 0;
      tl_valid_r              = 1'b0;
      tl_fire                 = 1'b0;
      tl_valid_since          = 0;
      tl_tag_next             = '0;
      tl_accepted             = 0;
      tl_writes_accepted      = 0;
      tl_accept_bound         = 0;
      completions_out         = 0;
      last_accept_cycle       = 0;
      required_messages       = 0;
      message_sequence        = 0;
      messages_out            = 0;
      messages_expected_total = 0;
      latency_max             = 0;
      latency_sum             = 0;
      latency_samples         = 0;
      check_engine_order      = 1'b0;
      log_messages            = 1'b0;
      events_accepted         = 0;
      settled_events          = 0;
      msg_hold                = 1'b0;
      cpl_hold                = 1'b0;
      msg_fire                = 1'b0;
      cpl_fire                = 1'b0;
      judge_outputs           = 1'b0;
      core_reset_prev         = 1'b1;
      core_in_reset           = 1'b0;
      core_blackout           = 1'b0;
      core_waiting            = 1'b0;
      core_ready              = 1'b0;
      evt_ready_seen          = 1'b0;
      tl_ready_seen           = 1'b0;
      core_fall_cycle         = 0;
      core_rise_cycle         = 0;
      ring_reset_prev         = 1'b1;
      ring_in_reset           = 1'b0;
      ring_fall_rcycle        = 0;
      ring_rise_rcycle        = 0;
      ring_judged_from        = -1;
      ring_frames_passed      = 0;
      ring_responses          = 0;
      ring_access_cycles      = 8;
      set_pattern(msg_pattern, READY_ALWAYS);
      set_pattern(cpl_pattern, READY_ALWAYS);
      model_reset();

      case (test_name)
        "workload":    cycle_limit = 40000;
        "latency":     cycle_limit = 40000;
        "single_bank": cycle_limit = 40000;
        "table":       cycle_limit = 120000;
        "mask":        cycle_limit = 80000;
        "stall":       cycle_limit = 80000;
        "errors":      cycle_limit = 40000;
        "credits":     cycle_limit = 60000;
        "reset_core":  cycle_limit = 80000;
        "reset_ring":  cycle_limit = 80000;
        "reset_both":  cycle_limit = 80000;
        "mixed":       cycle_limit = 40000;
        default:       cycle_limit = 40000;
      endcase

      initial_reset();
      if (revision != "base" && revision != "eco")
        fail($sformatf("unknown revision %s", revision));

      case (test_name)
        "workload":    test_workload();
        "latency":     test_latency();
        "single_bank": test_single_bank();
        "table":       test_table();
        "mask":        test_mask();
        "stall":       test_stall();
        "errors":      test_errors();
        "credits":     test_credits();
        "reset_core":  test_reset_core();
        "reset_ring":  test_reset_ring();
        "reset_both":  test_reset_both();
        "mixed":       test_mixed();
        default:       fail($sformatf("unknown test %s", test_name));
      endcase

      finish_run();
    endtask

  endclass

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk       = 1'b0;
    ring_clk  = 1'b0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  initial begin
    #(0.2);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_phase_ns = 0.1 + $urandom_range(980) / 100.0;
    #(ring_phase_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    cycle  = 0;
    rcycle = 0;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) rcycle <= rcycle + 1;

  // Watchdog
  always @(posedge clk) begin
    if (cycle_limit > 0 && cycle > cycle_limit && !finished) begin
      bench::fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      $display("BENCH FAIL [%s] watchdog", test_name);
      finished = 1;
      $finish;
    end
  end

  // ==========================================================================
  // Per-cycle drivers and monitors of the core ports
  // ==========================================================================

  always @(negedge clk) begin
    if (!finished)
      bench::core_step();
    evt_valid       = core_drive.evt_valid;
    evt_function    = core_drive.evt_function;
    evt_vector      = core_drive.evt_vector;
    tl_req_valid    = core_drive.tl_req_valid;
    tl_req_write    = core_drive.tl_req_write;
    tl_req_space    = core_drive.tl_req_space;
    tl_req_function = core_drive.tl_req_function;
    tl_req_offset   = core_drive.tl_req_offset;
    tl_req_be       = core_drive.tl_req_be;
    tl_req_data     = core_drive.tl_req_data;
    tl_req_tag      = core_drive.tl_req_tag;
    tl_msg_ready    = core_drive.tl_msg_ready;
    tl_cpl_ready    = core_drive.tl_cpl_ready;
  end

  // Resets change between clock edges. A class write does not wake a process
  // waiting on the variable either, so each change is announced by an event.
  always @(reset_changed) begin
    rst_n      = core_reset_drive;
    ring_rst_n = ring_reset_drive;
  end

  // Functional mode only
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // Macro enable faults, pushed at rising edges by the bound checks
  always @(negedge clk) begin
    while (msix_tb_macros::faults.size() > 0)
      bench::fail(msix_tb_macros::faults.pop_front());
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  always @(negedge ring_clk) begin
    if (!finished)
      bench::ring_step();
    ring_in_valid = ring_drive.ring_in_valid;
    ring_in_data  = ring_drive.ring_in_data;
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial bench::run();

endmodule

// ============================================================================
// Macro enables of one bank against its operations
// ============================================================================

// Bound into every msix_bank, with the operations taken from its disp_
// inputs. The due accesses and the macro pins are both sampled at the falling
// edge, where they stand for the next rising edge, and compared at that edge.
module msix_tb_macro_check (
  input logic       clk,
  input logic       rst_n,
  input logic       disp_valid,
  input logic [2:0] disp_op,
  input logic [9:0] disp_entry,
  input logic       disp_qword
);

  localparam logic [2:0] OP_EVENT    = 3'd1;
  localparam logic [2:0] OP_REPLAY   = 3'd2;
  localparam logic [2:0] OP_TWRITE   = 3'd3;
  localparam logic [2:0] OP_TREAD    = 3'd4;
  localparam int         INIT_CYCLES = 256;
  localparam int         WRITE_DELAY = 4;

  int         bank;
  bit         judging;
  bit         judge_edge;
  bit         attachment_checked;
  int         init_left;
  bit         read_valid;
  logic [1:0] read_pair;
  bit         write_valid  [WRITE_DELAY];
  bit         write_column [WRITE_DELAY];
  logic [1:0] write_pair   [WRITE_DELAY];
  bit         due_enable   [2][4];
  bit         due_write    [2][4];
  string      wrong;

  initial begin
    bank               = msix_tb_macros::number_after($sformatf("%m"), "u_bank");
    judging            = 1'b0;
    judge_edge         = 1'b0;
    attachment_checked = 1'b0;
    init_left          = 0;
    read_valid         = 1'b0;
    for (int stage = 0; stage < WRITE_DELAY; stage++)
      write_valid[stage] = 1'b0;
    if (bank < 0 || bank > 3)
      msix_tb_macros::faults.push_back($sformatf("macro check %m: no bank number in the instance path"));
  end

  always @(negedge clk) begin

    // Accesses due at the next rising edge
    for (int column = 0; column < 2; column++) begin
      for (int pair = 0; pair < 4; pair++) begin
        due_enable[column][pair] = init_left > 0;
        due_write[column][pair]  = init_left > 0;
      end
    end
    if (init_left == 0 && read_valid) begin
      due_enable[0][read_pair] = 1'b1;
      due_enable[1][read_pair] = 1'b1;
    end
    if (init_left == 0 && write_valid[WRITE_DELAY - 1]) begin
      if (read_valid)
        msix_tb_macros::faults.push_back($sformatf("bank %0d: a read and a table-write write-back fall on one edge",
                                                   bank));
      due_enable[write_column[WRITE_DELAY - 1]][write_pair[WRITE_DELAY - 1]] = 1'b1;
      due_write[write_column[WRITE_DELAY - 1]][write_pair[WRITE_DELAY - 1]]  = 1'b1;
    end
    judge_edge = judging;

    // Operation loaded into E4 at the next rising edge
    for (int stage = WRITE_DELAY - 1; stage > 0; stage--) begin
      write_valid[stage]  = write_valid[stage - 1];
      write_column[stage] = write_column[stage - 1];
      write_pair[stage]   = write_pair[stage - 1];
    end
    read_valid      = disp_valid && (disp_op == OP_EVENT || disp_op == OP_REPLAY || disp_op == OP_TWRITE
                                     || disp_op == OP_TREAD);
    read_pair       = disp_entry[9:8];
    write_valid[0]  = disp_valid && disp_op == OP_TWRITE;
    write_column[0] = disp_qword;
    write_pair[0]   = disp_entry[9:8];

    // A reset edge clears the pipeline and starts initialization again
    if (!rst_n) begin
      judging    = bank >= 0 && bank <= 3;
      init_left  = INIT_CYCLES;
      read_valid = 1'b0;
      for (int stage = 0; stage < WRITE_DELAY; stage++)
        write_valid[stage] = 1'b0;
    end
    else if (init_left > 0) begin
      init_left--;
    end
  end

  always @(posedge clk) begin
    if (judge_edge) begin

      // Every macro of the bank carries its probe
      if (!attachment_checked) begin
        attachment_checked = 1'b1;
        for (int column = 0; column < 2; column++) begin
          for (int pair = 0; pair < 4; pair++) begin
            if (!msix_tb_macros::attached[bank][column][pair])
              msix_tb_macros::faults.push_back($sformatf("bank %0d: no probe on the %s of pair %0d", bank,
                                                         column == 0 ? "256x64" : "256x34", pair));
          end
        end
      end

      // Enable must match, and write enable wherever the macro is enabled
      wrong = "";
      for (int column = 0; column < 2; column++) begin
        for (int pair = 0; pair < 4; pair++) begin
          if (msix_tb_macros::enable[bank][column][pair] != due_enable[column][pair]
              || (due_enable[column][pair] && msix_tb_macros::write[bank][column][pair] != due_write[column][pair]))
            wrong = {wrong, $sformatf(" %s pair %0d enable %0b write %0b (expected %0b %0b);",
                                      column == 0 ? "256x64" : "256x34", pair,
                                      msix_tb_macros::enable[bank][column][pair],
                                      msix_tb_macros::write[bank][column][pair], due_enable[column][pair],
                                      due_write[column][pair])};
        end
      end
      if (wrong != "")
        msix_tb_macros::faults.push_back($sformatf("bank %0d macro pins:%s", bank, wrong));
    end
  end

endmodule

// ============================================================================
// Pins of one table macro
// ============================================================================

module msix_tb_macro_pins (
  input logic clk,
  input logic column,
  input logic enable,
  input logic write_enable
);

  int bank;
  int pair;

  initial begin
    bank = msix_tb_macros::number_after($sformatf("%m"), "u_bank");
    pair = msix_tb_macros::number_after($sformatf("%m"), "g_pair[");
    if (bank < 0 || bank > 3 || pair < 0 || pair > 3)
      msix_tb_macros::faults.push_back($sformatf("macro probe %m: no bank or pair in the instance path"));
  end

  always @(negedge clk) begin
    if (bank >= 0 && bank <= 3 && pair >= 0 && pair <= 3) begin
      msix_tb_macros::attached[bank][column][pair] = 1'b1;
      msix_tb_macros::enable[bank][column][pair]   = enable;
      msix_tb_macros::write[bank][column][pair]    = write_enable;
    end
  end

endmodule

// ============================================================================
// Checks bound into the design
// ============================================================================

// The binds reach inside the design, which the sign-off bench must not do, so
// only the extra bench that defines MSIX_MACRO_CHECK builds them. Without
// them the two modules above stand unused.
`ifdef MSIX_MACRO_CHECK

bind msix_bank msix_tb_macro_check u_macro_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .disp_valid (disp_valid),
  .disp_op    (disp_op),
  .disp_entry (disp_entry),
  .disp_qword (disp_qword)
);

bind fakeram_256x64 msix_tb_macro_pins u_macro_pins (
  .clk          (clk),
  .column       (1'b0),
  .enable       (ce_in),
  .write_enable (we_in)
);

bind fakeram7_256x34 msix_tb_macro_pins u_macro_pins (
  .clk          (clk),
  .column       (1'b1),
  .enable       (ce_in),
  .write_enable (we_in)
);

`endif
