// Error log: interrupt and fatal status, saturating counters and a 16-record log
//
// Events from both ports and the sweepers are registered on arrival. In the next cycle each event counts its classes
// under its source and sets their status bits, and each event with a class enabled in log_mask takes the next free
// record, in the order port 0, port 1, sweeper, until the log is full. A pop takes effect in the cycle after its
// access and is counted before the new records, so a full log with a pop still takes a new record.

module e2ec_err_log
  import e2ec_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  port_event_t            port_event [2],
  input  logic [1:0]             credit_error,
  input  sweep_event_t           sweep_event,
  input  logic [11:0]            timebase,
  input  logic [NUM_CLASSES-1:0] log_mask,
  input  logic [NUM_CLASSES-1:0] irq_enable,
  input  logic [NUM_CLASSES-1:0] fatal_enable,
  input  logic                   access,
  input  logic                   access_write,
  input  logic [9:0]             access_address,
  // Write data above bit 13 reaches no register
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]            access_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]            log_read_data,
  output logic                   log_hit,
  output logic                   log_error,
  output logic                   err_irq,
  output logic                   err_fatal
);

  localparam int NUM_SOURCES = 3;
  localparam logic [NUM_CLASSES-1:0] CREDIT_BIT = NUM_CLASSES'(1) << CLASS_CREDIT;
  localparam logic [NUM_CLASSES-1:0] ENTRY_PARITY_BIT = NUM_CLASSES'(1) << CLASS_ENTRY_PARITY;
  localparam logic [NUM_CLASSES-1:0] LOSS_AGED_BIT = NUM_CLASSES'(1) << CLASS_LOSS_AGED;

  // Counters that exist, by class, for a port and for the sweepers
  localparam logic [15:0] PORT_COUNTERS = {2'b00, ~LOSS_AGED_BIT};
  localparam logic [15:0] SWEEP_COUNTERS = {2'b00, LOSS_AGED_BIT | ENTRY_PARITY_BIT};

  typedef struct packed {
    logic [1:0] source;
    logic [3:0] class_number;
    logic [11:0] timebase;
    logic [5:0] initiator;
    logic [5:0] id;
    logic [7:0] seq;
    logic [7:0] count;
    logic [NUM_CLASSES-1:0] classes;
  } log_record_t;

  function automatic logic [3:0] lowest_class(input logic [NUM_CLASSES-1:0] classes);
    lowest_class = 4'd0;
    for (int c = NUM_CLASSES - 1; c >= 0; c--) begin
      if (classes[c]) begin
        lowest_class = 4'(c);
      end
    end
  endfunction

  sweep_event_t sweep_event_q;
  logic [NUM_SOURCES-1:0][NUM_CLASSES-1:0] event_classes;
  log_record_t [NUM_SOURCES-1:0] record;
  logic [5:0] sweep_initiator;
  logic [NUM_SOURCES-1:0] wants;
  logic [NUM_SOURCES-1:0] accept;
  log_record_t [NUM_SOURCES-1:0] lane_record;
  logic [NUM_SOURCES-1:0] lane_valid;

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] fill;
  logic write_strobe;
  logic pop_request;
  logic pop;
  logic [4:0] fill_next;
  logic [NUM_SOURCES:1] fill_at_most;
  logic [NUM_SOURCES:1] space;
  logic [1:0] accepted;
  logic [1:0] drops;
  logic [1:0] drops_q;
  log_record_t stored [LOG_DEPTH];
  log_record_t head;
  logic log_empty;

  logic dropped_clear;
  logic [16:0] dropped_sum;
  logic [15:0] log_dropped;
  logic dropped_clock;

  logic [NUM_CLASSES-1:0] set_classes;
  logic irq_status_write;
  logic fatal_status_write;
  logic [NUM_CLASSES-1:0] irq_status;
  logic [NUM_CLASSES-1:0] fatal_status;
  logic irq_status_clock;
  logic fatal_status_clock;

  logic [15:0] counter [NUM_SOURCES][16];
  logic hit_count;
  logic [15:0] count_read_data;

  // Port events
  // The logged classes and the record class are formed before the input register, so that the record write starts
  // from registers. Credit errors are counted and set status under their port, but they never make a record.
  for (genvar p = 0; p < 2; p++) begin : g_port
    port_event_t arriving;
    logic [NUM_CLASSES-1:0] arriving_logged;
    port_event_t event_q;
    logic credit_error_q;
    logic wants_q;
    logic [3:0] class_q;
    logic [7:0] lost_count;

    assign arriving = port_event[p];
    assign arriving_logged = arriving.valid ? arriving.classes & log_mask & ~CREDIT_BIT : '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        event_q <= '0;
        credit_error_q <= 1'b0;
        wants_q <= 1'b0;
        class_q <= '0;
      end else begin
        event_q <= arriving;
        credit_error_q <= credit_error[p];
        wants_q <= arriving_logged != '0;
        class_q <= lowest_class(arriving_logged);
      end
    end

    assign event_classes[p] = (event_q.valid ? event_q.classes : '0) | (credit_error_q ? CREDIT_BIT : '0);
    assign wants[p] = wants_q;
    assign lost_count = event_q.classes[CLASS_LOSS_AHEAD] ? event_q.count : '0;
    assign record[p] = {2'(p), class_q, timebase, event_q.initiator, event_q.id, event_q.seq, lost_count,
                        event_q.classes};
  end

  // Sweeper events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_event_q <= '0;
    end else begin
      sweep_event_q <= sweep_event;
    end
  end

  always_comb begin
    event_classes[SOURCE_SWEEP] = '0;
    if (sweep_event_q.valid) begin
      event_classes[SOURCE_SWEEP] = sweep_event_q.entry_parity ? ENTRY_PARITY_BIT : LOSS_AGED_BIT;
    end
  end

  assign wants[SOURCE_SWEEP] = (event_classes[SOURCE_SWEEP] & log_mask) != '0;
  assign sweep_initiator = 6'(32'(sweep_event_q.row[7:6]) * NUM_BANKS + 32'(sweep_event_q.bank));
  assign record[SOURCE_SWEEP] = {2'(SOURCE_SWEEP), lowest_class(event_classes[SOURCE_SWEEP]), timebase,
                                 sweep_initiator, sweep_event_q.row[5:0], sweep_event_q.first_lost,
                                 sweep_event_q.entry_parity ? 8'd0 : sweep_event_q.count, event_classes[SOURCE_SWEEP]};

  // Pop and free space
  // The pop is decoded into a register and applied a cycle after its access, which keeps the address decode off the
  // path from the free space to the record write enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_request <= 1'b0;
    end else begin
      pop_request <= write_strobe && access_address == ADDR_LOG_POP;
    end
  end

  assign write_strobe = access && access_write;
  assign pop = pop_request && !log_empty;

  // fill_at_most[n] is a registered copy of (fill <= LOG_DEPTH - n), so the free space is two gates from registers.
  always_comb begin
    space[1] = fill_at_most[1] || pop;
    for (int n = 2; n <= NUM_SOURCES; n++) begin
      space[n] = fill_at_most[n] || (pop && fill_at_most[n-1]);
    end
  end

  always_comb begin
    accept[0] = wants[0] && space[1];
    accept[1] = wants[1] && (accept[0] ? space[2] : space[1]);
    accept[2] = wants[2] && (accept[0] && accept[1] ? space[3] : accept[0] || accept[1] ? space[2] : space[1]);
    accepted = 2'(accept[0]) + 2'(accept[1]) + 2'(accept[2]);
    drops = 2'(wants[0] && !accept[0]) + 2'(wants[1] && !accept[1]) + 2'(wants[2] && !accept[2]);
  end

  // Write lanes
  // Lane j carries the j-th record taken in this cycle to the entry j places after the write pointer, so an entry's
  // lane select depends only on the write pointer register.
  always_comb begin
    lane_record[0] = accept[0] ? record[0] : accept[1] ? record[1] : record[2];
    lane_record[1] = accept[0] && accept[1] ? record[1] : record[2];
    lane_record[2] = record[2];
    lane_valid[0] = accepted != 2'd0;
    lane_valid[1] = accepted[1];
    lane_valid[2] = accepted == 2'd3;
  end

  assign fill_next = fill - {4'd0, pop} + {3'd0, accepted};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      log_empty <= 1'b1;
      fill_at_most <= '1;
    end else begin
      write_pointer <= write_pointer + {2'd0, accepted};
      read_pointer <= read_pointer + {3'd0, pop};
      fill <= fill_next;
      log_empty <= fill_next == 5'd0;
      for (int n = 1; n <= NUM_SOURCES; n++) begin
        fill_at_most[n] <= fill_next <= 5'(LOG_DEPTH - n);
      end
    end
  end

  // Record storage
  for (genvar e = 0; e < LOG_DEPTH; e++) begin : g_entry
    logic [NUM_SOURCES-1:0] select;
    logic entry_clock;
    log_record_t entry_data;
    log_record_t entry;

    always_comb begin
      entry_data = '0;
      for (int j = 0; j < NUM_SOURCES; j++) begin
        select[j] = lane_valid[j] && write_pointer == 4'(e + LOG_DEPTH - j);
        if (select[j]) begin
          entry_data = entry_data | lane_record[j];
        end
      end
    end

    e2ec_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((select != '0) || !rst_n),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= entry_data;
      end
    end

    assign stored[e] = entry;
  end

  assign head = stored[read_pointer];

  // Dropped records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_q <= '0;
    end else begin
      drops_q <= drops;
    end
  end

  assign dropped_clear = write_strobe && access_address == ADDR_LOG_DROPPED;
  assign dropped_sum = {1'b0, log_dropped} + 17'(drops_q);

  e2ec_clock_gate u_dropped_gate (
    .clk        (clk),
    .enable     ((drops_q != 2'd0 || dropped_clear) || !rst_n),
    .test_enable(test_enable),
    .gated_clock(dropped_clock)
  );

  always_ff @(posedge dropped_clock or negedge rst_n) begin
    if (!rst_n) begin
      log_dropped <= '0;
    end else if (dropped_clear) begin
      log_dropped <= 16'(drops_q);
    end else if (dropped_sum[16]) begin
      log_dropped <= 16'hFFFF;
    end else begin
      log_dropped <= dropped_sum[15:0];
    end
  end

  // Interrupt and fatal status
  // A class that is set in the cycle of a clearing write stays set.
  assign set_classes = event_classes[0] | event_classes[1] | event_classes[SOURCE_SWEEP];
  assign irq_status_write = write_strobe && access_address == ADDR_IRQ_STATUS;
  assign fatal_status_write = write_strobe && access_address == ADDR_FATAL_STATUS;

  e2ec_clock_gate u_irq_status_gate (
    .clk        (clk),
    .enable     ((set_classes != '0 || irq_status_write) || !rst_n),
    .test_enable(test_enable),
    .gated_clock(irq_status_clock)
  );

  always_ff @(posedge irq_status_clock or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else if (irq_status_write) begin
      irq_status <= (irq_status & ~access_write_data[NUM_CLASSES-1:0]) | set_classes;
    end else begin
      irq_status <= irq_status | set_classes;
    end
  end

  e2ec_clock_gate u_fatal_status_gate (
    .clk        (clk),
    .enable     (((set_classes & fatal_enable) != '0 || fatal_status_write) || !rst_n),
    .test_enable(test_enable),
    .gated_clock(fatal_status_clock)
  );

  always_ff @(posedge fatal_status_clock or negedge rst_n) begin
    if (!rst_n) begin
      fatal_status <= '0;
    end else if (fatal_status_write) begin
      fatal_status <= (fatal_status & ~access_write_data[NUM_CLASSES-1:0]) | (set_classes & fatal_enable);
    end else begin
      fatal_status <= fatal_status | (set_classes & fatal_enable);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_irq <= 1'b0;
      err_fatal <= 1'b0;
    end else begin
      err_irq <= (irq_status & irq_enable) != '0;
      err_fatal <= fatal_status != '0;
    end
  end

  // Counters per source and class
  // A clear in the cycle of an increment leaves the counter at one.
  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_source
    for (genvar c = 0; c < 16; c++) begin : g_class
      if (s == SOURCE_SWEEP ? SWEEP_COUNTERS[c] : PORT_COUNTERS[c]) begin : g_counter
        logic increment;
        logic clear;
        logic count_clock;
        logic [15:0] value;

        assign increment = event_classes[s][c];
        assign clear = write_strobe && access_address == ADDR_COUNT + 10'(16 * s + c);

        e2ec_clock_gate u_count_gate (
          .clk        (clk),
          .enable     ((increment || clear) || !rst_n),
          .test_enable(test_enable),
          .gated_clock(count_clock)
        );

        always_ff @(posedge count_clock or negedge rst_n) begin
          if (!rst_n) begin
            value <= '0;
          end else if (clear) begin
            value <= {15'd0, increment};
          end else if (value != 16'hFFFF) begin
            value <= value + 16'd1;
          end
        end

        assign counter[s][c] = value;
      end else begin : g_none
        assign counter[s][c] = '0;
      end
    end
  end

  assign hit_count = access_address[9:6] == ADDR_COUNT[9:6] && access_address[5:4] != 2'd3;
  assign count_read_data = counter[access_address[5:4]][access_address[3:0]];

  // Register read data, hit and error
  always_comb begin
    log_read_data = '0;
    log_hit = 1'b1;
    log_error = 1'b0;
    case (access_address)
      ADDR_STATUS: begin
        log_read_data[12:8] = fill;
        log_read_data[2] = fill == 5'(LOG_DEPTH);
        log_read_data[1] = !log_empty;
      end
      ADDR_IRQ_STATUS: begin
        log_read_data[NUM_CLASSES-1:0] = irq_status;
      end
      ADDR_FATAL_STATUS: begin
        log_read_data[NUM_CLASSES-1:0] = fatal_status;
      end
      ADDR_LOG_DROPPED: begin
        log_read_data[15:0] = log_dropped;
      end
      ADDR_LOG_HEAD0: begin
        if (!log_empty) begin
          log_read_data = {1'b1, head.source, head.class_number, head.timebase, head.initiator, head.id, 1'b0};
        end
        log_error = access_write;
      end
      ADDR_LOG_HEAD1: begin
        if (!log_empty) begin
          log_read_data = {head.seq, head.count, 2'b00, head.classes};
        end
        log_error = access_write;
      end
      ADDR_LOG_POP: begin
      end
      default: begin
        log_hit = hit_count;
        if (hit_count) begin
          log_read_data[15:0] = count_read_data;
          log_error = access_address[5:4] == 2'(SOURCE_SWEEP) ? !SWEEP_COUNTERS[access_address[3:0]]
                                                                : !PORT_COUNTERS[access_address[3:0]];
        end
      end
    endcase
  end

endmodule
