// ============================================================================
// msix_pkg.sv : shared sizes, codes and word layouts
// ============================================================================

`ifndef MSIX_QUEUE_DEPTH
`define MSIX_QUEUE_DEPTH 20
`endif

package msix_pkg;

  // --------------------------------------------------------------------------
  // Vector space
  // --------------------------------------------------------------------------
  localparam int VECTORS        = 4096;
  localparam int PF_VECTORS     = 64;
  localparam int VF_VECTORS     = 2;
  localparam int LAST_FUNCTION  = 2016;
  localparam int BANKS          = 4;
  localparam int ENTRIES        = 1024;
  localparam int ENGINES        = 16;
  localparam int EVENT_BUFFER   = 8;

  // --------------------------------------------------------------------------
  // Queues and credits
  // --------------------------------------------------------------------------
  localparam int QUEUE_DEPTH    = `MSIX_QUEUE_DEPTH;
  localparam int QUEUE_SPARE    = 2;
  localparam int CPL_CREDITS    = 4;

  // --------------------------------------------------------------------------
  // Scan chains
  // --------------------------------------------------------------------------
  localparam int PART_CHAINS    = 4;
  localparam int TOP_CHAINS     = 24;

  // --------------------------------------------------------------------------
  // Operation codes on disp_op
  // --------------------------------------------------------------------------
  localparam logic [2:0] OP_NONE   = 3'd0;
  localparam logic [2:0] OP_EVENT  = 3'd1;
  localparam logic [2:0] OP_REPLAY = 3'd2;
  localparam logic [2:0] OP_TWRITE = 3'd3;
  localparam logic [2:0] OP_TREAD  = 3'd4;
  localparam logic [2:0] OP_PBA    = 3'd5;

  // --------------------------------------------------------------------------
  // Transaction-layer address spaces
  // --------------------------------------------------------------------------
  localparam logic [1:0] SPACE_TABLE   = 2'd0;
  localparam logic [1:0] SPACE_PBA     = 2'd1;
  localparam logic [1:0] SPACE_CONTROL = 2'd2;

  // --------------------------------------------------------------------------
  // Completion descriptor kinds
  // --------------------------------------------------------------------------
  localparam logic [1:0] CPL_TABLE       = 2'd0;
  localparam logic [1:0] CPL_PBA         = 2'd1;
  localparam logic [1:0] CPL_LOCAL       = 2'd2;
  localparam logic [1:0] CPL_UNSUPPORTED = 2'd3;

  // --------------------------------------------------------------------------
  // Control word bits
  // --------------------------------------------------------------------------
  localparam int CONTROL_ENABLE = 15;
  localparam int CONTROL_FMASK  = 14;

  // --------------------------------------------------------------------------
  // Memory word reset values
  // --------------------------------------------------------------------------
  localparam logic [63:0] ADDRESS_WORD_INIT = 64'd0;
  localparam logic [33:0] DATA_WORD_INIT    = {1'b1, 1'b1, 32'd0};

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------
  localparam logic [5:0]  RING_NODE       = 6'd1;
  localparam logic [1:0]  RING_READ       = 2'd0;
  localparam logic [1:0]  RING_WRITE      = 2'd1;
  localparam logic [1:0]  RING_RESP_OK    = 2'd2;
  localparam logic [1:0]  RING_RESP_ERROR = 2'd3;

  localparam logic [7:0]  REG_ID            = 8'h00;
  localparam logic [7:0]  REG_EVT_DROP      = 8'h01;
  localparam logic [7:0]  REG_REQ_UNSUP     = 8'h02;
  localparam logic [7:0]  REG_PARITY_ERR    = 8'h03;
  localparam logic [7:0]  REG_PARITY_STATUS = 8'h04;
  localparam logic [7:0]  REG_PARITY_INJECT = 8'h05;
  localparam logic [7:0]  REG_REPLAY_DEFER  = 8'h06;

  localparam logic [31:0] ID_VALUE          = 32'h4D58_0001;

endpackage
