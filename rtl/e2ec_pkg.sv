// Shared types, field positions and codes of Levanzo-E2EC

package e2ec_pkg;

  // Flit and sideband
  localparam int FLIT_WIDTH = 144;
  localparam int DATA_WIDTH = 128;
  localparam int SB_HEAD = 128;
  localparam int SB_TAIL = 129;
  localparam int SB_CHECK_LSB = 130;
  localparam int SB_VERDICT_LSB = 138;

  // Header fields, bit positions within data bits [63:0]
  typedef struct packed {
    logic [17:0] reserved;
    logic [3:0] flit_count;
    logic [11:0] timestamp;
    logic [9:0] route;
    logic [7:0] seq;
    logic [5:0] id;
    logic [5:0] initiator;
  } header_t;

  // Error classes, lowest number has the highest priority
  localparam int NUM_CLASSES = 14;
  localparam int CLASS_FRAMING = 0;
  localparam int CLASS_HEADER_UE = 1;
  localparam int CLASS_INITIATOR = 2;
  localparam int CLASS_ENTRY_PARITY = 3;
  localparam int CLASS_CRC = 4;
  localparam int CLASS_ROUTE = 5;
  localparam int CLASS_ROUTE_PARITY = 6;
  localparam int CLASS_STALE = 7;
  localparam int CLASS_DUPLICATE = 8;
  localparam int CLASS_LOSS_AHEAD = 9;
  localparam int CLASS_LOSS_AGED = 10;
  localparam int CLASS_RESYNC = 11;
  localparam int CLASS_HEADER_CE = 12;
  localparam int CLASS_CREDIT = 13;

  // Verdict codes on the tail's sideband
  localparam logic [3:0] VERDICT_PASS = 4'd0;
  localparam logic [3:0] VERDICT_PASS_CORRECTED = 4'd1;
  localparam logic [3:0] VERDICT_PASS_RESYNC = 4'd2;
  localparam logic [3:0] VERDICT_PASS_LOSS = 4'd3;
  localparam logic [3:0] VERDICT_FAIL_FRAMING = 4'd8;
  localparam logic [3:0] VERDICT_FAIL_HEADER = 4'd9;
  localparam logic [3:0] VERDICT_FAIL_INITIATOR = 4'd10;
  localparam logic [3:0] VERDICT_FAIL_ENTRY = 4'd11;
  localparam logic [3:0] VERDICT_FAIL_CRC = 4'd12;
  localparam logic [3:0] VERDICT_FAIL_ROUTE = 4'd13;
  localparam logic [3:0] VERDICT_FAIL_STALE = 4'd14;
  localparam logic [3:0] VERDICT_FAIL_DUPLICATE = 4'd15;

  // CRC-32 check value after a whole packet, tail included
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // Sequence entry in the SRAM
  typedef struct packed {
    logic parity_high;
    logic parity_low;
    logic valid;
    logic [11:0] gap_start;
    logic gap_open;
    logic [7:0] window;
    logic [7:0] expected;
  } entry_t;

  // Header request, port to scheduler
  typedef struct packed {
    logic no_access;
    logic [5:0] initiator;
    logic [5:0] id;
    logic [7:0] seq;
  } request_t;

  // Granted request, scheduler to every bank
  typedef struct packed {
    logic valid;
    logic [3:0] bank;
    logic [7:0] row;
    logic [7:0] seq;
  } grant_t;

  // Sequence result, bank (or the no-access path) to its port
  typedef struct packed {
    logic valid;
    logic resync;
    logic loss_ahead;
    logic duplicate;
    logic entry_parity;
    logic [7:0] lost_count;
  } seq_result_t;

  // Event from a port, at the departure of a tail or a stray flit
  typedef struct packed {
    logic valid;
    logic [NUM_CLASSES-1:0] classes;
    logic [5:0] initiator;
    logic [5:0] id;
    logic [7:0] seq;
    logic [7:0] count;
  } port_event_t;

  // Event from a bank's sweeper
  typedef struct packed {
    logic valid;
    logic entry_parity;
    logic [3:0] bank;
    logic [7:0] row;
    logic [7:0] first_lost;
    logic [7:0] count;
  } sweep_event_t;

  // Configuration, register file to the units
  typedef struct packed {
    logic sweep_enable;
    logic stale_enable;
    logic [11:0] loss_limit;
    logic [11:0] stale_limit;
    logic [NUM_CLASSES-1:0] log_mask;
    logic [NUM_CLASSES-1:0] irq_enable;
    logic [NUM_CLASSES-1:0] fatal_enable;
    logic route_inject;
  } config_t;

  // Register word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_CTRL = 10'h002;
  localparam logic [9:0] ADDR_LOSS_LIMIT = 10'h003;
  localparam logic [9:0] ADDR_STALE_LIMIT = 10'h004;
  localparam logic [9:0] ADDR_LOG_MASK = 10'h005;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h007;
  localparam logic [9:0] ADDR_FATAL_ENABLE = 10'h008;
  localparam logic [9:0] ADDR_FATAL_STATUS = 10'h009;
  localparam logic [9:0] ADDR_ROUTE_INJECT = 10'h00A;
  localparam logic [9:0] ADDR_LOG_DROPPED = 10'h00B;
  localparam logic [9:0] ADDR_LOG_HEAD0 = 10'h010;
  localparam logic [9:0] ADDR_LOG_HEAD1 = 10'h011;
  localparam logic [9:0] ADDR_LOG_POP = 10'h012;
  localparam logic [9:0] ADDR_COUNT = 10'h040;
  localparam logic [9:0] ADDR_ROUTE = 10'h100;

  // Register reset values
  localparam logic [1:0] CTRL_RESET = 2'b11;
  localparam logic [11:0] LOSS_LIMIT_RESET = 12'h800;
  localparam logic [11:0] STALE_LIMIT_RESET = 12'hFFF;
  localparam logic [NUM_CLASSES-1:0] LOG_MASK_RESET = 14'h07FF;
  localparam logic [NUM_CLASSES-1:0] FATAL_ENABLE_RESET = 14'h0048;

  // Error log depth and the sweepers' source number
  localparam int LOG_DEPTH = 16;
  localparam int SOURCE_SWEEP = 2;

endpackage
