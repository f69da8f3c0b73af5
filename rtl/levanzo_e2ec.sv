// Levanzo-E2EC: end-to-end transport checker at one egress of the safety fabric, two ports.
// Each port frames, buffers and forwards its flits cut-through, with the header decoder and CRC checker beside it,
// and the tail of every packet leaves with a verdict code. Headers are scheduled onto the sequence banks, whose
// results return to their port in order, and all errors go to the log behind the register port.

module levanzo_e2ec
  import e2ec_pkg::*;
#(
  parameter int NUM_INITIATORS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Switch links
  input  logic                  in0_valid,
  input  logic                  in1_valid,
  input  logic [FLIT_WIDTH-1:0] in0_flit,
  input  logic [FLIT_WIDTH-1:0] in1_flit,
  output logic                  in0_credit,
  output logic                  in1_credit,
  output logic                  out0_valid,
  output logic                  out1_valid,
  output logic [FLIT_WIDTH-1:0] out0_flit,
  output logic [FLIT_WIDTH-1:0] out1_flit,
  input  logic                  out0_credit,
  input  logic                  out1_credit,

  // Time base and error outputs
  input  logic [11:0]           timebase,
  output logic                  err_irq,
  output logic                  err_fatal,

  // Register port
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [9:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic                  reg_err,
  output logic [31:0]           reg_rdata,

  // Scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  // Scan inputs reach the chains only after stitching
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0]           scan_out
);

  localparam int NUM_BANKS = NUM_INITIATORS / 4;

  // Core reset
  logic core_rst_n;

  e2ec_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  // Time base: one register at the west pins, and a second stage for the decoders and the banks
  logic [11:0] timebase_pin;
  logic [11:0] timebase_core;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timebase_pin <= '0;
      timebase_core <= '0;
    end else begin
      timebase_pin <= timebase;
      timebase_core <= timebase_pin;
    end
  end

  // Configuration and init, route_inject stays inside the register file
  // verilator lint_off UNUSEDSIGNAL
  config_t configuration;
  // verilator lint_on UNUSEDSIGNAL
  logic    init_done;

  // Per-port signals
  logic                  in_valid [2];
  logic [FLIT_WIDTH-1:0] in_flit [2];
  logic                  in_credit [2];
  logic                  out_valid [2];
  logic [FLIT_WIDTH-1:0] out_flit [2];
  logic                  out_credit [2];
  logic                  request_valid [2];
  request_t              request [2];
  logic                  lookup_valid [2];
  logic [5:0]            lookup_initiator [2];
  logic [9:0]            lookup_route [2];
  logic                  route_result_valid [2];
  logic                  route_result_mismatch [2];
  logic                  route_result_parity_error [2];
  seq_result_t           seq_result [2];
  seq_result_t           no_access_result [2];
  port_event_t           port_event [2];
  logic [1:0]            credit_error;

  assign in_valid[0] = in0_valid;
  assign in_valid[1] = in1_valid;
  assign in_flit[0] = in0_flit;
  assign in_flit[1] = in1_flit;
  assign out_credit[0] = out0_credit;
  assign out_credit[1] = out1_credit;
  assign in0_credit = in_credit[0];
  assign in1_credit = in_credit[1];
  assign out0_valid = out_valid[0];
  assign out1_valid = out_valid[1];
  assign out0_flit = out_flit[0];
  assign out1_flit = out_flit[1];

  // Ports with their decoders and CRC checkers
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [FLIT_WIDTH-1:0] flit_q;
    header_t               header;
    logic [63:0]           flip;
    logic                  corrected;
    logic                  uncorrectable;
    logic                  initiator_bad;
    logic                  stale;
    logic                  crc_flit_valid;
    logic                  crc_flit_first;
    logic                  crc_flit_last;
    logic                  crc_result_valid;
    logic                  crc_result_ok;
    logic                  port_credit_error;

    e2ec_port u_port (
      .clk                      (clk),
      .rst_n                    (core_rst_n),
      .test_enable              (scan_en),
      .in_valid                 (in_valid[p]),
      .in_flit                  (in_flit[p]),
      .in_credit                (in_credit[p]),
      .out_valid                (out_valid[p]),
      .out_flit                 (out_flit[p]),
      .out_credit               (out_credit[p]),
      .init_done                (init_done),
      .flit_q                   (flit_q),
      .header                   (header),
      .header_corrected         (corrected),
      .header_uncorrectable     (uncorrectable),
      .header_initiator_bad     (initiator_bad),
      .header_stale             (stale),
      .crc_flit_valid           (crc_flit_valid),
      .crc_flit_first           (crc_flit_first),
      .crc_flit_last            (crc_flit_last),
      .crc_result_valid         (crc_result_valid),
      .crc_result_ok            (crc_result_ok),
      .request_valid            (request_valid[p]),
      .request                  (request[p]),
      .lookup_valid             (lookup_valid[p]),
      .lookup_initiator         (lookup_initiator[p]),
      .lookup_route             (lookup_route[p]),
      .route_result_valid       (route_result_valid[p]),
      .route_result_mismatch    (route_result_mismatch[p]),
      .route_result_parity_error(route_result_parity_error[p]),
      .seq_result               (seq_result[p]),
      .port_event               (port_event[p]),
      .credit_error             (port_credit_error)
    );

    assign credit_error[p] = port_credit_error;

    e2ec_hdr_decode #(
      .NUM_INITIATORS(NUM_INITIATORS)
    ) u_hdr_decode (
      .clk          (clk),
      .flit         (flit_q),
      .timebase     (timebase_core),
      .stale_enable (configuration.stale_enable),
      .stale_limit  (configuration.stale_limit),
      .header       (header),
      .flip         (flip),
      .corrected    (corrected),
      .uncorrectable(uncorrectable),
      .initiator_bad(initiator_bad),
      .stale        (stale)
    );

    e2ec_crc32 u_crc32 (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .flit_valid  (crc_flit_valid),
      .flit_data   (flit_q[DATA_WIDTH-1:0]),
      .flit_first  (crc_flit_first),
      .flit_last   (crc_flit_last),
      .flip        (flip),
      .result_valid(crc_result_valid),
      .result_ok   (crc_result_ok)
    );
  end

  // Route table
  logic        route_write_enable;
  logic        route_write_port;
  logic [5:0]  route_write_initiator;
  logic [9:0]  route_write_route;
  logic        route_write_inject;
  logic        route_read_port;
  logic [5:0]  route_read_initiator;
  logic [10:0] route_read_data;

  e2ec_route_check #(
    .NUM_INITIATORS(NUM_INITIATORS)
  ) u_route_check (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_initiator   (lookup_initiator),
    .lookup_route       (lookup_route),
    .result_valid       (route_result_valid),
    .result_mismatch    (route_result_mismatch),
    .result_parity_error(route_result_parity_error),
    .write_enable       (route_write_enable),
    .write_port         (route_write_port),
    .write_initiator    (route_write_initiator),
    .write_route        (route_write_route),
    .write_inject       (route_write_inject),
    .read_port          (route_read_port),
    .read_initiator     (route_read_initiator),
    .read_data          (route_read_data)
  );

  // Bank scheduler
  grant_t     grant [2];
  logic [3:0] read_slot;

  e2ec_bank_sched #(
    .NUM_BANKS(NUM_BANKS)
  ) u_bank_sched (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .init_done       (init_done),
    .request_valid   (request_valid),
    .request         (request),
    .grant           (grant),
    .read_slot       (read_slot),
    .no_access_result(no_access_result)
  );

  // Sequence banks
  seq_result_t  bank_result [2][NUM_BANKS];
  sweep_event_t bank_sweep_event [NUM_BANKS];
  logic         bank_init_done [NUM_BANKS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    seq_result_t result [2];

    e2ec_seq_bank #(
      .BANK     (b),
      .NUM_BANKS(NUM_BANKS)
    ) u_seq_bank (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .grant       (grant),
      .read_slot   (read_slot),
      .timebase    (timebase_core),
      .sweep_enable(configuration.sweep_enable),
      .loss_limit  (configuration.loss_limit),
      .result      (result),
      .sweep_event (bank_sweep_event[b]),
      .init_done   (bank_init_done[b])
    );

    assign bank_result[0][b] = result[0];
    assign bank_result[1][b] = result[1];
  end

  // Result buses, sweep events and init: each bus has at most one driver a cycle
  sweep_event_t sweep_event;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      seq_result[p] = no_access_result[p];
      for (int b = 0; b < NUM_BANKS; b++) begin
        seq_result[p] = seq_result[p] | bank_result[p][b];
      end
    end
  end

  always_comb begin
    sweep_event = '0;
    init_done = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      sweep_event = sweep_event | bank_sweep_event[b];
      init_done = init_done & bank_init_done[b];
    end
  end

  // Error log
  logic        log_access;
  logic [31:0] log_read_data;
  logic        log_hit;
  logic        log_error;

  // Register access
  logic        access;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic        access_error;

  e2ec_err_log #(
    .NUM_BANKS(NUM_BANKS)
  ) u_err_log (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .port_event       (port_event),
    .credit_error     (credit_error),
    .sweep_event      (sweep_event),
    .timebase         (timebase_pin),
    .log_mask         (configuration.log_mask),
    .irq_enable       (configuration.irq_enable),
    .fatal_enable     (configuration.fatal_enable),
    .access           (log_access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .log_read_data    (log_read_data),
    .log_hit          (log_hit),
    .log_error        (log_error),
    .err_irq          (err_irq),
    .err_fatal        (err_fatal)
  );

  e2ec_regs #(
    .NUM_INITIATORS(NUM_INITIATORS)
  ) u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .access               (access),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_read_data     (access_read_data),
    .access_error         (access_error),
    .init_done            (init_done),
    .log_access           (log_access),
    .log_read_data        (log_read_data),
    .log_hit              (log_hit),
    .log_error            (log_error),
    .route_write_enable   (route_write_enable),
    .route_write_port     (route_write_port),
    .route_write_initiator(route_write_initiator),
    .route_write_route    (route_write_route),
    .route_write_inject   (route_write_inject),
    .route_read_port      (route_read_port),
    .route_read_initiator (route_read_initiator),
    .route_read_data      (route_read_data),
    .configuration        (configuration)
  );

  e2ec_reg_port u_reg_port (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .test_enable      (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_err          (reg_err),
    .reg_rdata        (reg_rdata),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_read_data (access_read_data),
    .access_error     (access_error)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
