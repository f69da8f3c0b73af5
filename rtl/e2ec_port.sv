// Ingress and egress of one switch port.
// Arriving flits are framed by the header's flit count, written into a 16-entry buffer and sent on in order while
// egress credits last. Every packet gets an entry in a verdict queue, filled by the header checks, the route lookup,
// the CRC result and the sequence result, and its tail waits at the head of the buffer until that entry is complete.
// The tail then leaves with its verdict code, and the packet's classes go to the error log in one event.

module e2ec_port
  import e2ec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Switch and link pins
  input  logic                  in_valid,
  input  logic [FLIT_WIDTH-1:0] in_flit,
  output logic                  in_credit,
  output logic                  out_valid,
  output logic [FLIT_WIDTH-1:0] out_flit,
  input  logic                  out_credit,
  input  logic                  init_done,

  // Input register
  output logic [FLIT_WIDTH-1:0] flit_q,

  // Header decoder, cycle 1, and its freshness check, cycle 2
  // Only the stream fields, route and flit count are used here
  // verilator lint_off UNUSEDSIGNAL
  input  header_t               header,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  header_corrected,
  input  logic                  header_uncorrectable,
  input  logic                  header_initiator_bad,
  input  logic                  header_stale,

  // CRC framing and result
  output logic                  crc_flit_valid,
  output logic                  crc_flit_first,
  output logic                  crc_flit_last,
  input  logic                  crc_result_valid,
  input  logic                  crc_result_ok,

  // Scheduler request, cycle 1
  output logic                  request_valid,
  output request_t              request,

  // Route lookup, cycle 2, and result, cycle 3
  output logic                  lookup_valid,
  output logic [5:0]            lookup_initiator,
  output logic [9:0]            lookup_route,
  input  logic                  route_result_valid,
  input  logic                  route_result_mismatch,
  input  logic                  route_result_parity_error,

  // Sequence result, cycle 6
  input  seq_result_t           seq_result,

  // Error log
  output port_event_t           port_event,
  output logic                  credit_error
);

  localparam int BUFFER_DEPTH = 16;
  localparam int READ_COPIES = 8;
  localparam int COPY_WIDTH = FLIT_WIDTH / READ_COPIES;

  // Nine entries cover the worst case. A header is accepted only while at most 15 flits are buffered, and every
  // older packet still waiting has its tail there, all but the oldest also their header.
  localparam int VERDICT_DEPTH = BUFFER_DEPTH / 2 + 1;

  typedef struct packed {
    logic       uncorrectable;
    logic       initiator_bad;
    logic       corrected;
    logic [5:0] initiator;
    logic [5:0] id;
    logic [7:0] seq;
  } header_record_t;

  // Pin registers
  logic flit_q_valid;
  logic out_credit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flit_q_valid <= 1'b0;
      out_credit_q <= 1'b0;
    end else begin
      flit_q_valid <= in_valid;
      out_credit_q <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    flit_q <= in_flit;
  end

  // Framing
  logic       in_packet;
  logic       ue_packet;
  logic       packet_framing_error;
  logic [3:0] flit_count;
  logic [3:0] data_seen;
  logic [4:0] buffer_count;
  logic       buffer_full;
  logic       accepted;
  logic       head_mark;
  logic       tail_mark;
  logic       is_header;
  logic       is_stray;
  logic       last_by_count;
  logic       is_packet_tail;
  logic       data_error;
  logic       tail_framing_error;
  logic       allocate;

  assign buffer_full = buffer_count[4];
  assign accepted = flit_q_valid & !buffer_full;
  assign head_mark = flit_q[SB_HEAD];
  assign tail_mark = flit_q[SB_TAIL];
  assign is_header = !in_packet & head_mark;
  assign is_stray = !in_packet & !head_mark;
  assign last_by_count = ue_packet ? (data_seen == 4'd15) : (data_seen == flit_count);
  assign is_packet_tail = in_packet & (last_by_count | tail_mark);
  assign data_error = in_packet
                    & (head_mark | (last_by_count & !tail_mark) | (tail_mark & !last_by_count & !ue_packet));
  assign tail_framing_error = packet_framing_error | data_error;
  assign allocate = accepted & is_header;

  // The flit count is kept as received and compared with a count of data flits, so that no adder sits behind the
  // header's decode in cycle 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      ue_packet <= 1'b0;
      packet_framing_error <= 1'b0;
      flit_count <= '0;
      data_seen <= '0;
    end else if (accepted) begin
      if (is_header) begin
        in_packet <= 1'b1;
        ue_packet <= header_uncorrectable;
        packet_framing_error <= tail_mark;
        flit_count <= header.flit_count;
        data_seen <= '0;
      end else if (in_packet) begin
        in_packet <= !is_packet_tail;
        packet_framing_error <= tail_framing_error;
        data_seen <= data_seen + 4'd1;
      end
    end
  end

  assign crc_flit_valid = accepted & (is_header | in_packet);
  assign crc_flit_first = is_header;
  assign crc_flit_last = is_packet_tail;

  // Scheduler request
  assign request_valid = allocate;
  assign request.no_access = header_uncorrectable | header_initiator_bad;
  assign request.initiator = header.initiator;
  assign request.id = header.id;
  assign request.seq = header.seq;

  // Header stage, cycle 2
  // The decoded header is registered once here and copied into its verdict entry a cycle later, so that the
  // decoder's outputs, which end late in cycle 1, drive one register each rather than every entry.
  header_record_t allocate_record;
  header_record_t header_stage;

  assign allocate_record.uncorrectable = header_uncorrectable;
  assign allocate_record.initiator_bad = header_initiator_bad;
  assign allocate_record.corrected = header_corrected;
  assign allocate_record.initiator = header.initiator;
  assign allocate_record.id = header.id;
  assign allocate_record.seq = header.seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      header_stage <= '0;
      lookup_route <= '0;
    end else begin
      lookup_valid <= allocate & !header_uncorrectable & !header_initiator_bad;
      if (allocate) begin
        header_stage <= allocate_record;
        lookup_route <= header.route;
      end
    end
  end

  assign lookup_initiator = header_stage.initiator;

  // Buffer write
  logic [FLIT_WIDTH-1:0]   write_flit;
  logic [BUFFER_DEPTH-1:0] write_select;
  logic [BUFFER_DEPTH-1:0] read_select;
  logic [BUFFER_DEPTH-1:0] read_select_data [READ_COPIES];
  logic [FLIT_WIDTH-1:0]   buffer_flit [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_tail;
  logic [BUFFER_DEPTH-1:0] buffer_stray;
  logic [BUFFER_DEPTH-1:0] buffer_framing_error;

  // A logical tail is stored with its marks already fixed, and a stray tail with its verdict.
  always_comb begin
    write_flit = flit_q;
    if (is_packet_tail) begin
      write_flit[SB_HEAD] = 1'b0;
      write_flit[SB_TAIL] = 1'b1;
    end
    if (is_stray && tail_mark) begin
      write_flit[SB_VERDICT_LSB +: 4] = VERDICT_FAIL_FRAMING;
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic                  entry_clock;
    logic [FLIT_WIDTH-1:0] stored_flit;
    logic                  stored_tail;
    logic                  stored_stray;
    logic                  stored_framing_error;

    e2ec_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (accepted & write_select[i]),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_flit <= write_flit;
      stored_tail <= is_packet_tail;
      stored_stray <= is_stray;
      stored_framing_error <= tail_framing_error;
    end

    assign buffer_flit[i] = stored_flit;
    assign buffer_tail[i] = stored_tail;
    assign buffer_stray[i] = stored_stray;
    assign buffer_framing_error[i] = stored_framing_error;
  end

  // Buffer read
  // Each eighth of the flit has its own copy of the read pointer, and the control bits have theirs beside the
  // departure logic. No register then drives a select across the whole pin row.
  logic [FLIT_WIDTH-1:0] head_flit;
  logic                  head_tail;
  logic                  head_stray;
  logic                  head_framing_error;

  always_comb begin
    head_flit = '0;
    for (int c = 0; c < READ_COPIES; c++) begin
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        head_flit[COPY_WIDTH*c +: COPY_WIDTH] = head_flit[COPY_WIDTH*c +: COPY_WIDTH]
                                              | (buffer_flit[i][COPY_WIDTH*c +: COPY_WIDTH]
                                                 & {COPY_WIDTH{read_select_data[c][i]}});
      end
    end
  end

  assign head_tail = |(buffer_tail & read_select);
  assign head_stray = |(buffer_stray & read_select);
  assign head_framing_error = |(buffer_framing_error & read_select);

  // Verdict queue pointers, one-hot, and the entry allocated one and two cycles ago
  logic [VERDICT_DEPTH-1:0] allocate_select;
  logic [VERDICT_DEPTH-1:0] select_cycle2;
  logic [VERDICT_DEPTH-1:0] select_cycle3;
  logic                     pending_cycle2;
  logic                     pending_cycle3;
  logic [VERDICT_DEPTH-1:0] crc_select;
  logic [VERDICT_DEPTH-1:0] seq_select;
  logic [VERDICT_DEPTH-1:0] verdict_select;
  logic                     depart;
  logic                     depart_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_select <= VERDICT_DEPTH'(1);
      crc_select <= VERDICT_DEPTH'(1);
      seq_select <= VERDICT_DEPTH'(1);
      verdict_select <= VERDICT_DEPTH'(1);
      select_cycle2 <= '0;
      select_cycle3 <= '0;
      pending_cycle2 <= 1'b0;
      pending_cycle3 <= 1'b0;
    end else begin
      if (allocate) begin
        allocate_select <= {allocate_select[VERDICT_DEPTH-2:0], allocate_select[VERDICT_DEPTH-1]};
      end
      if (crc_result_valid) begin
        crc_select <= {crc_select[VERDICT_DEPTH-2:0], crc_select[VERDICT_DEPTH-1]};
      end
      if (seq_result.valid) begin
        seq_select <= {seq_select[VERDICT_DEPTH-2:0], seq_select[VERDICT_DEPTH-1]};
      end
      if (depart_tail) begin
        verdict_select <= {verdict_select[VERDICT_DEPTH-2:0], verdict_select[VERDICT_DEPTH-1]};
      end
      select_cycle2 <= allocate_select;
      select_cycle3 <= select_cycle2;
      pending_cycle2 <= allocate;
      pending_cycle3 <= pending_cycle2;
    end
  end

  // Verdict queue entries
  header_record_t           verdict_header [VERDICT_DEPTH];
  seq_result_t              verdict_seq [VERDICT_DEPTH];
  logic [VERDICT_DEPTH-1:0] stale;
  logic [VERDICT_DEPTH-1:0] route_done;
  logic [VERDICT_DEPTH-1:0] route_mismatch;
  logic [VERDICT_DEPTH-1:0] route_parity_error;
  logic [VERDICT_DEPTH-1:0] crc_done;
  logic [VERDICT_DEPTH-1:0] crc_fail;
  logic [VERDICT_DEPTH-1:0] seq_done;

  for (genvar i = 0; i < VERDICT_DEPTH; i++) begin : g_verdict
    logic           allocate_here;
    logic           header_here;
    logic           route_here;
    logic           crc_here;
    logic           seq_here;
    logic           header_clock;
    logic           seq_clock;
    header_record_t stored_header;
    seq_result_t    stored_seq;

    assign allocate_here = allocate & allocate_select[i];
    assign header_here = pending_cycle2 & select_cycle2[i];
    assign route_here = pending_cycle3 & select_cycle3[i];
    assign crc_here = crc_result_valid & crc_select[i];
    assign seq_here = seq_result.valid & seq_select[i];

    e2ec_clock_gate u_header_gate (
      .clk        (clk),
      .enable     (header_here),
      .test_enable(test_enable),
      .gated_clock(header_clock)
    );

    always_ff @(posedge header_clock) begin
      stored_header <= header_stage;
    end

    e2ec_clock_gate u_seq_gate (
      .clk        (clk),
      .enable     (seq_here),
      .test_enable(test_enable),
      .gated_clock(seq_clock)
    );

    always_ff @(posedge seq_clock) begin
      stored_seq <= seq_result;
    end

    assign verdict_header[i] = stored_header;
    assign verdict_seq[i] = stored_seq;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stale[i] <= 1'b0;
        route_done[i] <= 1'b0;
        route_mismatch[i] <= 1'b0;
        route_parity_error[i] <= 1'b0;
        crc_done[i] <= 1'b0;
        crc_fail[i] <= 1'b0;
        seq_done[i] <= 1'b0;
      end else if (allocate_here) begin
        route_done[i] <= 1'b0;
        crc_done[i] <= 1'b0;
        seq_done[i] <= 1'b0;
      end else begin
        if (header_here) begin
          stale[i] <= header_stale;
        end
        if (route_here) begin
          route_done[i] <= 1'b1;
          route_mismatch[i] <= route_result_valid & route_result_mismatch;
          route_parity_error[i] <= route_result_valid & route_result_parity_error;
        end
        if (crc_here) begin
          crc_done[i] <= 1'b1;
          crc_fail[i] <= !crc_result_ok;
        end
        if (seq_here) begin
          seq_done[i] <= 1'b1;
        end
      end
    end
  end

  // Verdict head
  header_record_t head_header;
  seq_result_t    head_seq;
  logic           head_stale;
  logic           head_route_done;
  logic           head_route_mismatch;
  logic           head_route_parity_error;
  logic           head_crc_done;
  logic           head_crc_fail;
  logic           head_seq_done;
  logic           verdict_ready;
  logic           tail_crc_fail;

  always_comb begin
    head_header = '0;
    head_seq = '0;
    for (int i = 0; i < VERDICT_DEPTH; i++) begin
      if (verdict_select[i]) begin
        head_header = head_header | verdict_header[i];
        head_seq = head_seq | verdict_seq[i];
      end
    end
  end

  assign head_stale = |(stale & verdict_select);
  assign head_route_done = |(route_done & verdict_select);
  assign head_route_mismatch = |(route_mismatch & verdict_select);
  assign head_route_parity_error = |(route_parity_error & verdict_select);
  assign head_crc_done = |(crc_done & verdict_select);
  assign head_crc_fail = |(crc_fail & verdict_select);
  assign head_seq_done = |(seq_done & verdict_select);

  // The CRC result is taken in the cycle it arrives, so that a tail can leave one cycle after its residue check.
  assign verdict_ready = head_route_done & head_seq_done & (head_crc_done | crc_result_valid);
  assign tail_crc_fail = head_crc_done ? head_crc_fail : !crc_result_ok;

  // Classes and verdict code
  logic [NUM_CLASSES-1:0] tail_classes;
  logic [3:0]             tail_verdict;

  always_comb begin
    tail_classes = '0;
    tail_classes[CLASS_FRAMING] = head_framing_error;
    tail_classes[CLASS_HEADER_UE] = head_header.uncorrectable;
    tail_classes[CLASS_INITIATOR] = head_header.initiator_bad;
    tail_classes[CLASS_ENTRY_PARITY] = head_seq.entry_parity;
    tail_classes[CLASS_CRC] = tail_crc_fail;
    tail_classes[CLASS_ROUTE] = head_route_mismatch;
    tail_classes[CLASS_ROUTE_PARITY] = head_route_parity_error;
    tail_classes[CLASS_STALE] = head_stale;
    tail_classes[CLASS_DUPLICATE] = head_seq.duplicate;
    tail_classes[CLASS_LOSS_AHEAD] = head_seq.loss_ahead;
    tail_classes[CLASS_RESYNC] = head_seq.resync;
    tail_classes[CLASS_HEADER_CE] = head_header.corrected;
  end

  always_comb begin
    if (tail_classes[CLASS_FRAMING]) begin
      tail_verdict = VERDICT_FAIL_FRAMING;
    end else if (tail_classes[CLASS_HEADER_UE]) begin
      tail_verdict = VERDICT_FAIL_HEADER;
    end else if (tail_classes[CLASS_INITIATOR]) begin
      tail_verdict = VERDICT_FAIL_INITIATOR;
    end else if (tail_classes[CLASS_ENTRY_PARITY]) begin
      tail_verdict = VERDICT_FAIL_ENTRY;
    end else if (tail_classes[CLASS_CRC]) begin
      tail_verdict = VERDICT_FAIL_CRC;
    end else if (tail_classes[CLASS_ROUTE] || tail_classes[CLASS_ROUTE_PARITY]) begin
      tail_verdict = VERDICT_FAIL_ROUTE;
    end else if (tail_classes[CLASS_STALE]) begin
      tail_verdict = VERDICT_FAIL_STALE;
    end else if (tail_classes[CLASS_DUPLICATE]) begin
      tail_verdict = VERDICT_FAIL_DUPLICATE;
    end else if (tail_classes[CLASS_LOSS_AHEAD]) begin
      tail_verdict = VERDICT_PASS_LOSS;
    end else if (tail_classes[CLASS_RESYNC]) begin
      tail_verdict = VERDICT_PASS_RESYNC;
    end else if (tail_classes[CLASS_HEADER_CE]) begin
      tail_verdict = VERDICT_PASS_CORRECTED;
    end else begin
      tail_verdict = VERDICT_PASS;
    end
  end

  // Departure
  logic [4:0] egress_credits;
  logic       head_present;

  assign head_present = (buffer_count != 5'd0);

  assign depart = head_present & (egress_credits != 5'd0) & (!head_tail | verdict_ready);
  assign depart_tail = depart & head_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= BUFFER_DEPTH'(1);
      read_select <= BUFFER_DEPTH'(1);
      buffer_count <= '0;
    end else begin
      if (accepted) begin
        write_select <= {write_select[BUFFER_DEPTH-2:0], write_select[BUFFER_DEPTH-1]};
      end
      if (depart) begin
        read_select <= {read_select[BUFFER_DEPTH-2:0], read_select[BUFFER_DEPTH-1]};
      end
      buffer_count <= buffer_count + 5'(accepted) - 5'(depart);
    end
  end

  for (genvar c = 0; c < READ_COPIES; c++) begin : g_read_copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_select_data[c] <= BUFFER_DEPTH'(1);
      end else if (depart) begin
        read_select_data[c] <= {read_select_data[c][BUFFER_DEPTH-2:0], read_select_data[c][BUFFER_DEPTH-1]};
      end
    end
  end

  // Egress register
  // Each eighth of the flit takes its own copy of the departure decision, formed with its own copy of the read
  // pointer, so that no single net carries the decision to all 144 register bits at the pins.
  logic [FLIT_WIDTH-1:0]  departing_flit;
  logic [READ_COPIES-1:0] head_tail_copy;
  logic [READ_COPIES-1:0] depart_copy;

  for (genvar c = 0; c < READ_COPIES; c++) begin : g_depart_copy
    assign head_tail_copy[c] = |(buffer_tail & read_select_data[c]);
    assign depart_copy[c] = head_present & (egress_credits != 5'd0) & (!head_tail_copy[c] | verdict_ready);
  end

  always_comb begin
    departing_flit = head_flit;
    if (head_tail) begin
      departing_flit[SB_VERDICT_LSB +: 4] = tail_verdict;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_flit <= '0;
    end else begin
      out_valid <= depart;
      for (int c = 0; c < READ_COPIES; c++) begin
        out_flit[COPY_WIDTH*c +: COPY_WIDTH] <= depart_copy[c] ? departing_flit[COPY_WIDTH*c +: COPY_WIDTH] : '0;
      end
    end
  end

  // Event at the departure of a tail or a stray flit
  // Only the valid bit waits for the departure decision. The other fields follow the head of the buffer, so that
  // the decision, which already reaches across the pin row, has fewer loads.
  port_event_t event_next;

  always_comb begin
    event_next = '0;
    event_next.valid = depart & (head_tail | head_stray);
    if (head_present && head_tail && verdict_ready) begin
      event_next.classes = tail_classes;
      event_next.initiator = head_header.initiator;
      event_next.id = head_header.id;
      event_next.seq = head_header.seq;
      event_next.count = head_seq.loss_ahead ? head_seq.lost_count : 8'h00;
    end else if (head_present && head_stray) begin
      event_next.classes[CLASS_FRAMING] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_event <= '0;
    end else begin
      port_event <= event_next;
    end
  end

  // Ingress credits
  logic [4:0] credit_pending;
  logic       credits_started;
  logic       credit_start;
  logic       credit_pulse;

  assign credit_start = init_done & !credits_started;
  assign credit_pulse = depart | (credit_pending != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
      credit_pending <= '0;
      credits_started <= 1'b0;
    end else begin
      in_credit <= credit_pulse;
      credit_pending <= credit_pending + (credit_start ? 5'd16 : 5'd0) + 5'(depart) - 5'(credit_pulse);
      credits_started <= credits_started | init_done;
    end
  end

  // Egress credits and credit errors
  logic egress_overflow;
  logic ingress_overrun;

  assign egress_overflow = out_credit_q & (egress_credits == 5'd16) & !depart;
  assign ingress_overrun = flit_q_valid & buffer_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_credits <= '0;
      credit_error <= 1'b0;
    end else begin
      egress_credits <= egress_credits + 5'(out_credit_q & !egress_overflow) - 5'(depart);
      credit_error <= ingress_overrun | egress_overflow;
    end
  end

endmodule
