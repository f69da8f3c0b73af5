// Reference model of levanzo_e2ec at its ports and registers

package e2ec_model_pkg;

  // Error classes, in verdict priority order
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

  // Verdict codes
  localparam logic [3:0] VERDICT_PASS = 4'd0;
  localparam logic [3:0] VERDICT_PASS_CORRECTED = 4'd1;
  localparam logic [3:0] VERDICT_PASS_RESYNC = 4'd2;
  localparam logic [3:0] VERDICT_PASS_LOSS = 4'd3;
  localparam logic [3:0] VERDICT_FAIL_FRAMING = 4'd8;

  // Event sources
  localparam int SOURCE_SWEEPER = 2;

  // Registers
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_STATUS = 'h001;
  localparam int ADDR_CTRL = 'h002;
  localparam int ADDR_LOSS_LIMIT = 'h003;
  localparam int ADDR_STALE_LIMIT = 'h004;
  localparam int ADDR_LOG_MASK = 'h005;
  localparam int ADDR_IRQ_ENABLE = 'h006;
  localparam int ADDR_IRQ_STATUS = 'h007;
  localparam int ADDR_FATAL_ENABLE = 'h008;
  localparam int ADDR_FATAL_STATUS = 'h009;
  localparam int ADDR_ROUTE_INJECT = 'h00A;
  localparam int ADDR_LOG_DROPPED = 'h00B;
  localparam int ADDR_LOG_HEAD0 = 'h010;
  localparam int ADDR_LOG_HEAD1 = 'h011;
  localparam int ADDR_LOG_POP = 'h012;
  localparam int ADDR_COUNT = 'h040;
  localparam int ADDR_ROUTE = 'h100;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB88320;
  localparam int LOG_DEPTH = 16;

  // The bench ticks the time base every 16 cycles, faster than the SoC's 133 so that ageing fits in a short run.
  localparam int TICK_CYCLES = 16;

  // Worst case from a header's arrival to its entry update, bank waits included
  localparam int UPDATE_SPAN = 64;

  // Sweep period of one bank plus the sweeper pipeline and the log write
  localparam int SWEEP_SPAN = 4096 + 64;

  // Header decode outcomes
  localparam int DECODE_CLEAN = 0;
  localparam int DECODE_DATA_FIXED = 1;
  localparam int DECODE_CHECK_HIT = 2;
  localparam int DECODE_UNCORRECTABLE = 3;

  // SEC-DED columns
  logic [7:0] hsiao_table[64];
  bit hsiao_ready = 1'b0;

  function automatic void hsiao_build();
    int weight3;
    int weight5;
    weight3 = 0;
    weight5 = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 3 && weight3 < 56) begin
        hsiao_table[weight3] = 8'(value);
        weight3++;
      end else if ($countones(8'(value)) == 5 && weight5 < 8) begin
        hsiao_table[56 + weight5] = 8'(value);
        weight5++;
      end
    end
    hsiao_ready = 1'b1;
  endfunction

  function automatic logic [7:0] hsiao_column(int j);
    if (!hsiao_ready) hsiao_build();
    return hsiao_table[j];
  endfunction

  function automatic logic [7:0] secded_check(logic [63:0] data);
    logic [7:0] check;
    check = 8'h00;
    for (int j = 0; j < 64; j++) begin
      if (data[j]) check ^= hsiao_column(j);
    end
    return check;
  endfunction

  function automatic int secded_decode(input logic [63:0] data, input logic [7:0] check,
                                       output logic [63:0] corrected);
    logic [7:0] syndrome;
    syndrome = check ^ secded_check(data);
    corrected = data;
    if (syndrome == 8'h00) return DECODE_CLEAN;
    for (int j = 0; j < 64; j++) begin
      if (syndrome == hsiao_column(j)) begin
        corrected[j] = ~corrected[j];
        return DECODE_DATA_FIXED;
      end
    end
    if ($countones(syndrome) == 1) return DECODE_CHECK_HIT;
    return DECODE_UNCORRECTABLE;
  endfunction

  // CRC-32, reflected, least significant bit first, no final XOR
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [127:0] data, int bits = 128);
    for (int b = 0; b < bits; b++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ data[b]) ? CRC_POLY_REFLECTED : 32'h0);
    end
    return crc;
  endfunction

  function automatic int lowest_class(logic [NUM_CLASSES-1:0] classes);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (classes[c]) return c;
    end
    return -1;
  endfunction

  function automatic logic [3:0] verdict_of(logic [NUM_CLASSES-1:0] classes);
    case (lowest_class(classes & 14'h01FF))
      CLASS_FRAMING: return 4'd8;
      CLASS_HEADER_UE: return 4'd9;
      CLASS_INITIATOR: return 4'd10;
      CLASS_ENTRY_PARITY: return 4'd11;
      CLASS_CRC: return 4'd12;
      CLASS_ROUTE, CLASS_ROUTE_PARITY: return 4'd13;
      CLASS_STALE: return 4'd14;
      CLASS_DUPLICATE: return 4'd15;
      default: ;
    endcase
    if (classes[CLASS_LOSS_AHEAD]) return VERDICT_PASS_LOSS;
    if (classes[CLASS_RESYNC]) return VERDICT_PASS_RESYNC;
    if (classes[CLASS_HEADER_CE]) return VERDICT_PASS_CORRECTED;
    return VERDICT_PASS;
  endfunction

  function automatic string class_name(int c);
    case (c)
      CLASS_FRAMING: return "FRAMING";
      CLASS_HEADER_UE: return "HEADER_UE";
      CLASS_INITIATOR: return "INITIATOR";
      CLASS_ENTRY_PARITY: return "ENTRY_PARITY";
      CLASS_CRC: return "CRC";
      CLASS_ROUTE: return "ROUTE";
      CLASS_ROUTE_PARITY: return "ROUTE_PARITY";
      CLASS_STALE: return "STALE";
      CLASS_DUPLICATE: return "DUPLICATE";
      CLASS_LOSS_AHEAD: return "LOSS_AHEAD";
      CLASS_LOSS_AGED: return "LOSS_AGED";
      CLASS_RESYNC: return "RESYNC";
      CLASS_HEADER_CE: return "HEADER_CE";
      CLASS_CREDIT: return "CREDIT";
      default: return "?";
    endcase
  endfunction

  function automatic logic [15:0] saturating_increment(logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  // One event at the error log: a departing tail, a stray flit, a credit fault or a sweep
  class e2ec_event;
    int source;
    logic [NUM_CLASSES-1:0] classes;
    int initiator;
    int id;
    int seq;
    int count;
    bit stream_unknown;
    longint time_low;
    longint time_high;
  endclass

  // One log record as the model expects it
  class e2ec_record;
    int source;
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] mask0;
    logic [31:0] mask1;
    longint time_low;
    longint time_high;
    int stream;

    function string show();
      return $sformatf("src %0d class %0d init %0d id %0d seq %0d count %0d classes %h time %0d..%0d",
                       source, word0[28:25], word0[12:7], word0[6:1], word1[31:24], word1[23:16], word1[13:0],
                       time_low % 4096, time_high % 4096);
    endfunction

    // Time field is checked against a range because the bench cannot see the exact write cycle
    function bit fits(logic [31:0] got0, logic [31:0] got1);
      longint offset;
      if (((got0 ^ word0) & mask0) != 0) return 1'b0;
      if (((got1 ^ word1) & mask1) != 0) return 1'b0;
      offset = (longint'(got0[24:13]) - (time_low % 4096) + 8192) % 4096;
      return offset <= (time_high - time_low);
    endfunction
  endclass

  // One flit as it must leave a port
  class e2ec_expect;
    logic [143:0] flit;
    longint arrival;
    longint header_arrival;
    bit is_tail;
    bit has_event;
    e2ec_event event_out;
  endclass

  // Framing state of one port
  class e2ec_port_state;
    bit in_packet;
    int due;
    bit uncorrectable;
    bit framing;
    logic [NUM_CLASSES-1:0] classes;
    logic [31:0] crc;
    int initiator;
    int id;
    int seq;
    int lost;
    longint header_arrival;
  endclass

  typedef struct {
    bit valid;
    int expected;
    int window;
    bit gap_open;
    longint gap_low;
    longint gap_high;
    int last_port;
    longint last_arrival;
  } seq_entry_t;

  class e2ec_model;
    int num_initiators;
    int table_rows;
    longint time_base_start;

    // Registers
    bit init_done;
    bit sweep_enable;
    bit stale_enable;
    int loss_limit;
    int stale_limit;
    logic [NUM_CLASSES-1:0] log_mask;
    logic [NUM_CLASSES-1:0] irq_enable;
    logic [NUM_CLASSES-1:0] irq_status;
    logic [NUM_CLASSES-1:0] fatal_enable;
    logic [NUM_CLASSES-1:0] fatal_status;
    bit route_inject;
    logic [15:0] log_dropped;
    logic [15:0] counters[3][16];
    logic [9:0] route_table[2][64];
    bit route_parity[2][64];
    e2ec_record log_records[$];
    bit log_written;

    // Tracker and ports
    seq_entry_t entries[64][64];
    bit open_gaps[int];
    e2ec_port_state ports[2];
    e2ec_expect expected[2][$];

    // Faults of the stimulus itself, which would make the expected outcome depend on timing
    string bench_faults[$];
    int sweeps_applied;

    function new(int initiators, longint start_time);
      table_rows = 64;
      num_initiators = initiators;
      time_base_start = start_time;
      for (int p = 0; p < 2; p++) ports[p] = new();
      reset_core();
    endfunction

    // Time base that the bench drives, sampled at a rising edge
    function longint ticks_at(longint cycle);
      return time_base_start + ((cycle < 0) ? 0 : cycle / TICK_CYCLES);
    endfunction

    function logic [11:0] time_base_at(longint cycle);
      return 12'(ticks_at(cycle) % 4096);
    endfunction

    function void fault(string text);
      bench_faults.push_back(text);
    endfunction

    function void reset_core();
      init_done = 1'b0;
      sweep_enable = 1'b1;
      stale_enable = 1'b1;
      loss_limit = 'h800;
      stale_limit = 'hFFF;
      log_mask = 14'h07FF;
      irq_enable = '0;
      irq_status = '0;
      fatal_enable = 14'h0048;
      fatal_status = '0;
      route_inject = 1'b0;
      log_dropped = '0;
      log_records.delete();
      log_written = 1'b0;
      for (int s = 0; s < 3; s++) begin
        for (int c = 0; c < 16; c++) counters[s][c] = '0;
      end

      // Loop bounds come from a member so that the simulator keeps these loops rolled
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < table_rows; i++) begin
          route_table[p][i] = '0;
          route_parity[p][i] = 1'b0;
        end
        ports[p].in_packet = 1'b0;
        expected[p].delete();
      end
      for (int i = 0; i < table_rows; i++) begin
        for (int id = 0; id < table_rows; id++) begin
          entries[i][id].valid = 1'b0;
          entries[i][id].expected = 0;
          entries[i][id].window = 0;
          entries[i][id].gap_open = 1'b0;
          entries[i][id].gap_low = 0;
          entries[i][id].gap_high = 0;
          entries[i][id].last_port = -1;
          entries[i][id].last_arrival = 0;
        end
      end
      open_gaps.delete();
    endfunction

    // ---------------------------------------------------------------- ageing

    function longint sweep_possible(int initiator, int id);
      return longint'(TICK_CYCLES) * (entries[initiator][id].gap_low / TICK_CYCLES + loss_limit + 1);
    endfunction

    function longint sweep_deadline(int initiator, int id);
      return longint'(TICK_CYCLES) * (entries[initiator][id].gap_high / TICK_CYCLES + loss_limit + 1) + 4 + SWEEP_SPAN;
    endfunction

    // A gap start sample taken by the bank between the two edges given
    function void gap_restart(int initiator, int id, longint low, longint high);
      entries[initiator][id].gap_low = (low < 0) ? 0 : low - 4;
      entries[initiator][id].gap_high = high;
    endfunction

    function void track_gap(int initiator, int id);
      int key;
      key = initiator * 64 + id;
      if (entries[initiator][id].gap_open) open_gaps[key] = 1'b1;
      else if (open_gaps.exists(key)) open_gaps.delete(key);
    endfunction

    // A stream is safe for a new header when no sweep of it can fall near the header's update
    function bit stream_quiet(int initiator, int id, longint arrival);
      if (!sweep_enable || !entries[initiator][id].gap_open) return 1'b1;
      return arrival + UPDATE_SPAN < sweep_possible(initiator, id);
    endfunction

    function int pending_sweeps(longint now);
      int count;
      count = 0;
      if (!sweep_enable) return 0;
      foreach (open_gaps[key]) begin
        if (now >= sweep_possible(key / 64, key % 64)) count++;
      end
      return count;
    endfunction

    function void sweep_apply(int initiator, int id, longint now);
      e2ec_event loss;
      int a;
      int count;
      int first;
      longint possible;
      possible = sweep_possible(initiator, id);
      a = entries[initiator][id].window << 1;
      count = 0;
      while (count < 9 && a[count] == 1'b0) count++;
      first = entries[initiator][id].expected;
      a = a >> count;
      entries[initiator][id].expected = (entries[initiator][id].expected + count) % 256;
      advance_settle(initiator, id, a, possible, now);
      loss = new();
      loss.source = SOURCE_SWEEPER;
      loss.classes = '0;
      loss.classes[CLASS_LOSS_AGED] = 1'b1;
      loss.initiator = initiator;
      loss.id = id;
      loss.seq = first;
      loss.count = count;
      loss.stream_unknown = 1'b0;
      loss.time_low = ticks_at(possible - 4);
      loss.time_high = ticks_at(now + 64);
      apply_event(loss);
      sweeps_applied++;
    endfunction

    // Called every cycle: a gap past its deadline must have been swept by now
    function void ageing(longint now);
      int due[$];
      if (!sweep_enable) return;
      foreach (open_gaps[key]) begin
        if (now >= sweep_deadline(key / 64, key % 64)) due.push_back(key);
      end
      foreach (due[k]) sweep_apply(due[k] / 64, due[k] % 64, now);
    endfunction

    // A sweep seen in the log before its deadline
    function bit sweep_seen(int initiator, int id, longint now);
      if (!sweep_enable || !entries[initiator][id].gap_open) return 1'b0;
      if (now < sweep_possible(initiator, id)) return 1'b0;
      sweep_apply(initiator, id, now);
      return 1'b1;
    endfunction

    // ---------------------------------------------------------------- tracker

    function void advance_settle(int initiator, int id, int a, longint low, longint high);
      while (a[0]) begin
        a = a >> 1;
        entries[initiator][id].expected = (entries[initiator][id].expected + 1) % 256;
      end
      entries[initiator][id].window = (a >> 1) & 'hFF;
      entries[initiator][id].gap_open = entries[initiator][id].window != 0;
      if (entries[initiator][id].gap_open) gap_restart(initiator, id, low, high);
      track_gap(initiator, id);
    endfunction

    function void sequence_update(input int port, input int initiator, input int id, input int seq,
                                  input longint arrival, output logic [NUM_CLASSES-1:0] classes,
                                  output int lost);
      int d;
      int a;
      int shift;
      classes = '0;
      lost = 0;

      if (entries[initiator][id].last_port >= 0 && entries[initiator][id].last_port != port &&
          arrival - entries[initiator][id].last_arrival < 300)
        fault($sformatf("stream %0d/%0d used on both ports within 300 cycles", initiator, id));
      entries[initiator][id].last_port = port;
      entries[initiator][id].last_arrival = arrival;
      if (!stream_quiet(initiator, id, arrival))
        fault($sformatf("header %0d of stream %0d/%0d meets a possible sweep at cycle %0d", seq, initiator, id,
                        arrival));

      if (!entries[initiator][id].valid) begin
        entries[initiator][id].valid = 1'b1;
        entries[initiator][id].expected = (seq + 1) % 256;
        entries[initiator][id].window = 0;
        entries[initiator][id].gap_open = 1'b0;
        track_gap(initiator, id);
        classes[CLASS_RESYNC] = 1'b1;
        return;
      end

      d = (seq - entries[initiator][id].expected + 256) % 256;
      a = entries[initiator][id].window << 1;
      if (d == 0) begin
        a[0] = 1'b1;
        advance_settle(initiator, id, a, arrival, arrival + UPDATE_SPAN);
      end else if (d <= 8) begin
        if (a[d]) begin
          classes[CLASS_DUPLICATE] = 1'b1;
        end else begin
          a[d] = 1'b1;
          entries[initiator][id].window = (a >> 1) & 'hFF;
          if (!entries[initiator][id].gap_open) begin
            entries[initiator][id].gap_open = 1'b1;
            gap_restart(initiator, id, arrival, arrival + UPDATE_SPAN);
          end
          track_gap(initiator, id);
        end
      end else if (d <= 127) begin
        shift = d - 8;
        for (int k = 0; k < shift; k++) begin
          if (k > 8 || a[k] == 1'b0) lost++;
        end
        a = (shift > 8) ? 0 : a >> shift;
        entries[initiator][id].expected = (entries[initiator][id].expected + shift) % 256;
        a[8] = 1'b1;
        advance_settle(initiator, id, a, arrival, arrival + UPDATE_SPAN);
        classes[CLASS_LOSS_AHEAD] = 1'b1;
      end else begin
        classes[CLASS_DUPLICATE] = 1'b1;
      end
    endfunction

    // ---------------------------------------------------------------- ports

    function bit stale_at(logic [11:0] stamp, longint cycle);
      int age;
      age = (int'(time_base_at(cycle)) - int'(stamp) + 4096) % 4096;
      return age > stale_limit;
    endfunction

    // The decoder's copy of the time base lags the pins by up to four cycles
    function void freshness(input logic [11:0] stamp, input longint arrival, output bit stale, output bit sure);
      stale = stale_at(stamp, arrival + 3);
      sure = stale == stale_at(stamp, arrival - 4);
    endfunction

    function void push_flit(int port, logic [143:0] flit, longint arrival, bit is_tail, e2ec_event event_out);
      e2ec_expect item;
      item = new();
      item.flit = flit;
      item.arrival = arrival;
      item.header_arrival = ports[port].header_arrival;
      item.is_tail = is_tail;
      item.has_event = event_out != null;
      item.event_out = event_out;
      expected[port].push_back(item);
    endfunction

    function e2ec_event stray_event(int port, longint arrival);
      e2ec_event stray;
      stray = new();
      stray.source = port;
      stray.classes = '0;
      stray.classes[CLASS_FRAMING] = 1'b1;
      stray.initiator = 0;
      stray.id = 0;
      stray.seq = 0;
      stray.count = 0;
      stray.stream_unknown = 1'b0;
      return stray;
    endfunction

    function void header_in(int port, logic [143:0] flit, longint arrival);
      e2ec_port_state state;
      logic [63:0] header;
      int outcome;
      int route;
      bit stale;
      bit sure;
      logic [NUM_CLASSES-1:0] tracker_classes;
      state = ports[port];
      outcome = secded_decode(flit[63:0], flit[137:130], header);
      state.in_packet = 1'b1;
      state.framing = flit[129];
      state.classes = '0;
      state.lost = 0;
      state.header_arrival = arrival;
      state.crc = crc_step(32'hFFFF_FFFF, {flit[127:64], header});
      state.initiator = header[5:0];
      state.id = header[11:6];
      state.seq = header[19:12];
      route = header[29:20];
      state.uncorrectable = outcome == DECODE_UNCORRECTABLE;

      if (state.uncorrectable) begin
        state.classes[CLASS_HEADER_UE] = 1'b1;
        state.due = 16;
      end else begin
        state.classes[CLASS_HEADER_CE] = outcome != DECODE_CLEAN;
        state.due = int'(header[45:42]) + 1;
      end

      if (stale_enable) begin
        freshness(header[41:30], arrival, stale, sure);
        if (!sure) fault($sformatf("port %0d header at cycle %0d is at the stale limit", port, arrival));
        if (state.uncorrectable && stale)
          fault($sformatf("port %0d uncorrectable header at cycle %0d has a stale timestamp", port, arrival));
        state.classes[CLASS_STALE] = stale && !state.uncorrectable;
      end

      if (!state.uncorrectable) begin
        if (state.initiator >= num_initiators) begin
          state.classes[CLASS_INITIATOR] = 1'b1;
        end else begin
          if (route_parity[port][state.initiator] != ^route_table[port][state.initiator])
            state.classes[CLASS_ROUTE_PARITY] = 1'b1;
          else if (route_table[port][state.initiator] != 10'(route))
            state.classes[CLASS_ROUTE] = 1'b1;
          sequence_update(port, state.initiator, state.id, state.seq, arrival, tracker_classes, state.lost);
          state.classes |= tracker_classes;
        end
      end
      push_flit(port, flit, arrival, 1'b0, null);
    endfunction

    // Every flit that the block accepts on a port, in arrival order
    function void flit_in(int port, logic [143:0] flit, longint arrival);
      e2ec_port_state state;
      logic [143:0] leaving;
      bit head;
      bit tail;
      bit last;
      e2ec_event done;
      state = ports[port];
      head = flit[128];
      tail = flit[129];

      if (!state.in_packet) begin
        if (head) begin
          header_in(port, flit, arrival);
        end else if (tail) begin
          leaving = flit;
          leaving[141:138] = VERDICT_FAIL_FRAMING;
          state.header_arrival = arrival;
          push_flit(port, leaving, arrival, 1'b1, stray_event(port, arrival));
        end else begin
          state.header_arrival = arrival;
          push_flit(port, flit, arrival, 1'b0, stray_event(port, arrival));
        end
        return;
      end

      state.crc = crc_step(state.crc, flit[127:0]);
      state.due--;
      last = state.due == 0 || tail;
      if (head) state.framing = 1'b1;
      if (state.due == 0 && !tail) state.framing = 1'b1;
      if (state.due > 0 && tail && !state.uncorrectable) state.framing = 1'b1;
      if (!last) begin
        push_flit(port, flit, arrival, 1'b0, null);
        return;
      end

      state.classes[CLASS_FRAMING] = state.framing;
      state.classes[CLASS_CRC] = state.crc != CRC_RESIDUE;
      leaving = flit;
      leaving[128] = 1'b0;
      leaving[129] = 1'b1;
      leaving[141:138] = verdict_of(state.classes);
      done = new();
      done.source = port;
      done.classes = state.classes;
      done.initiator = state.initiator;
      done.id = state.id;
      done.seq = state.seq;
      done.count = state.classes[CLASS_LOSS_AHEAD] ? state.lost : 0;
      done.stream_unknown = state.uncorrectable;
      push_flit(port, leaving, arrival, 1'b1, done);
      state.in_packet = 1'b0;
    endfunction

    // Events of departing flits, in pin order, port 0 first within a cycle
    function void departed(e2ec_expect item, longint cycle);
      if (!item.has_event) return;
      item.event_out.time_low = ticks_at(cycle - 12);
      item.event_out.time_high = ticks_at(cycle + 4);
      apply_event(item.event_out);
    endfunction

    function void credit_fault(int port);
      e2ec_event fault_event;
      fault_event = new();
      fault_event.source = port;
      fault_event.classes = '0;
      fault_event.classes[CLASS_CREDIT] = 1'b1;
      fault_event.stream_unknown = 1'b0;
      apply_event(fault_event);
    endfunction

    // ---------------------------------------------------------------- error log

    function void apply_event(e2ec_event event_in);
      logic [NUM_CLASSES-1:0] logged;
      e2ec_record record;
      int first;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (event_in.classes[c]) counters[event_in.source][c] = saturating_increment(counters[event_in.source][c]);
      end
      irq_status |= event_in.classes;
      fatal_status |= event_in.classes & fatal_enable;
      logged = event_in.classes & log_mask;
      if (event_in.classes[CLASS_CREDIT] || logged == 0) return;

      first = lowest_class(logged);
      record = new();
      record.source = event_in.source;
      record.stream = event_in.initiator * 64 + event_in.id;
      record.word0 = {1'b1, 2'(event_in.source), 4'(first), 12'h0, 6'(event_in.initiator), 6'(event_in.id), 1'b0};
      record.word1 = {8'(event_in.seq), 8'(event_in.count), 2'b00, event_in.classes};
      record.mask0 = 32'hFFFF_FFFF;
      record.mask0[24:13] = '0;
      record.mask1 = 32'hFFFF_FFFF;
      if (event_in.stream_unknown) begin
        record.mask0[12:1] = '0;
        record.mask1[31:24] = '0;
      end
      record.time_low = event_in.time_low;
      record.time_high = event_in.time_high;
      log_written = 1'b1;
      if (log_records.size() < LOG_DEPTH) log_records.push_back(record);
      else log_dropped = saturating_increment(log_dropped);
    endfunction

    function bit irq_level();
      return (irq_status & irq_enable) != 0;
    endfunction

    function bit fatal_level();
      return fatal_status != 0;
    endfunction

    // ---------------------------------------------------------------- registers

    function bit counter_mapped(int address);
      int source;
      int c;
      source = (address - ADDR_COUNT) / 16;
      c = (address - ADDR_COUNT) % 16;
      if (address < ADDR_COUNT || source > 2) return 1'b0;
      if (source < 2) return c < NUM_CLASSES && c != CLASS_LOSS_AGED;
      return c == CLASS_LOSS_AGED || c == CLASS_ENTRY_PARITY;
    endfunction

    function bit route_mapped(int address);
      return address >= ADDR_ROUTE && address < ADDR_ROUTE + 128 && (address - ADDR_ROUTE) % 64 < num_initiators;
    endfunction

    // Expected read: data, which bits of it are defined, and whether reg_err is defined
    function void read_expect(input int address, output logic [31:0] data, output logic [31:0] mask,
                              output bit error, output bit error_known);
      int port;
      int initiator;
      data = '0;
      mask = 32'hFFFF_FFFF;
      error = 1'b0;
      error_known = 1'b1;
      case (address)
        ADDR_ID: data = {16'hE2EC, 8'(num_initiators), 8'h01};
        ADDR_STATUS: data = {19'h0, 5'(log_records.size()), 5'h0, log_records.size() == LOG_DEPTH,
                             log_records.size() != 0, init_done};
        ADDR_CTRL: data = {30'h0, stale_enable, sweep_enable};
        ADDR_LOSS_LIMIT: data = 32'(loss_limit);
        ADDR_STALE_LIMIT: data = 32'(stale_limit);
        ADDR_LOG_MASK: data = 32'(log_mask);
        ADDR_IRQ_ENABLE: data = 32'(irq_enable);
        ADDR_IRQ_STATUS: data = 32'(irq_status);
        ADDR_FATAL_ENABLE: data = 32'(fatal_enable);
        ADDR_FATAL_STATUS: data = 32'(fatal_status);
        ADDR_ROUTE_INJECT: data = 32'(route_inject);
        ADDR_LOG_DROPPED: data = 32'(log_dropped);
        ADDR_LOG_HEAD0, ADDR_LOG_HEAD1: begin
          if (log_records.size() == 0) begin
            if (log_written) mask = (address == ADDR_LOG_HEAD0) ? 32'h8000_0000 : 32'h0;
          end else begin
            data = (address == ADDR_LOG_HEAD0) ? log_records[0].word0 : log_records[0].word1;
            mask = (address == ADDR_LOG_HEAD0) ? log_records[0].mask0 : log_records[0].mask1;
            if (address == ADDR_LOG_HEAD0) mask[24:13] = '0;
          end
        end
        ADDR_LOG_POP: begin
          mask = '0;
          error_known = 1'b0;
        end
        default: begin
          if (counter_mapped(address)) begin
            data = 32'(counters[(address - ADDR_COUNT) / 16][(address - ADDR_COUNT) % 16]);
          end else if (route_mapped(address)) begin
            port = (address - ADDR_ROUTE) / 64;
            initiator = (address - ADDR_ROUTE) % 64;
            data = {21'h0, route_parity[port][initiator], route_table[port][initiator]};
          end else begin
            error = 1'b1;
          end
        end
      endcase
    endfunction

    // Applies a write and gives the expected reg_err
    function bit write_apply(int address, logic [31:0] data);
      int port;
      int initiator;
      case (address)
        ADDR_ID, ADDR_STATUS, ADDR_LOG_HEAD0, ADDR_LOG_HEAD1: return 1'b1;
        ADDR_CTRL: begin
          if (!sweep_enable && data[0] && open_gaps.size() != 0) fault("sweeper enabled with gaps open");
          sweep_enable = data[0];
          stale_enable = data[1];
        end
        ADDR_LOSS_LIMIT: loss_limit = data[11:0];
        ADDR_STALE_LIMIT: stale_limit = data[11:0];
        ADDR_LOG_MASK: log_mask = data[13:0];
        ADDR_IRQ_ENABLE: irq_enable = data[13:0];
        ADDR_IRQ_STATUS: irq_status &= ~data[13:0];
        ADDR_FATAL_ENABLE: fatal_enable = data[13:0];
        ADDR_FATAL_STATUS: fatal_status &= ~data[13:0];
        ADDR_ROUTE_INJECT: route_inject = data[0];
        ADDR_LOG_DROPPED: log_dropped = '0;
        ADDR_LOG_POP: if (log_records.size() != 0) void'(log_records.pop_front());
        default: begin
          if (counter_mapped(address)) begin
            counters[(address - ADDR_COUNT) / 16][(address - ADDR_COUNT) % 16] = '0;
          end else if (route_mapped(address)) begin
            port = (address - ADDR_ROUTE) / 64;
            initiator = (address - ADDR_ROUTE) % 64;
            route_table[port][initiator] = data[9:0];
            route_parity[port][initiator] = (^data[9:0]) ^ route_inject;
          end else begin
            return 1'b1;
          end
        end
      endcase
      return 1'b0;
    endfunction

    // Access type of every mapped address, for the register map test
    function string access_type(int address);
      case (address)
        ADDR_ID, ADDR_STATUS, ADDR_LOG_HEAD0, ADDR_LOG_HEAD1: return "RO";
        ADDR_CTRL, ADDR_LOSS_LIMIT, ADDR_STALE_LIMIT, ADDR_LOG_MASK, ADDR_IRQ_ENABLE, ADDR_FATAL_ENABLE,
          ADDR_ROUTE_INJECT: return "RW";
        ADDR_IRQ_STATUS, ADDR_FATAL_STATUS: return "RW1C";
        ADDR_LOG_DROPPED: return "RC";
        ADDR_LOG_POP: return "WO";
        default: begin
          if (counter_mapped(address)) return "RC";
          if (route_mapped(address)) return "ROUTE";
          return "NONE";
        end
      endcase
    endfunction
  endclass

endpackage
