`timescale 1ns / 1ps

// Stimulus, register master and tail records of the levanzo_e2ec testbench

interface e2ec_reg_if (input logic clk);
  logic req;
  logic we;
  logic [9:0] addr;
  logic [31:0] wdata;
  logic ack;
  logic err;
  logic [31:0] rdata;
endinterface

package e2ec_bench_pkg;
  import e2ec_model_pkg::*;

  // Failures of every run end here, so that the first one is the clear cause
  string bench_test = "";
  int bench_failures = 0;
  int bench_failure_limit = 1;
  longint bench_cycle = 0;

  function automatic void bench_fail(string text);
    if (bench_failures >= bench_failure_limit) return;
    bench_failures++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", bench_test, text, bench_cycle, $time);
    if (bench_failures >= bench_failure_limit) $finish;
  endfunction

  // Own generator, so that the stimulus does not follow the simulator's seed
  class e2ec_random;
    logic [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 32'h0) state = 32'h1;
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] bits128();
      return {next(), next(), next(), next()};
    endfunction

    function logic [143:0] bits144();
      return {16'(next()), next(), next(), next(), next()};
    endfunction
  endclass

  // A packet, or a run of raw flits, made into flits when its header is launched
  class e2ec_packet;
    bit raw;
    logic [143:0] raw_flits[$];
    int initiator;
    int id;
    int seq;
    int route;
    int data_flits;
    int count_field;
    int age;
    logic [17:0] reserved;
    logic [63:0] header_flip;
    logic [7:0] check_flip;
    int crc_flip_flit;
    int crc_flip_bit;
    bit header_tail_mark;
    bit drop_head_mark;
    bit drop_tail_mark;
    bit tail_head_mark;
    int early_tail_at;
    int head_mark_at;
    int gap_before;
    bit timed;
    bit overrun;

    function new();
      raw = 1'b0;
      initiator = 0;
      id = 0;
      seq = 0;
      route = 0;
      data_flits = 1;
      count_field = -1;
      age = 1;
      reserved = '0;
      header_flip = '0;
      check_flip = '0;
      crc_flip_flit = -1;
      crc_flip_bit = 0;
      header_tail_mark = 1'b0;
      drop_head_mark = 1'b0;
      drop_tail_mark = 1'b0;
      tail_head_mark = 1'b0;
      early_tail_at = -1;
      head_mark_at = -1;
      gap_before = 0;
      timed = 1'b0;
      overrun = 1'b0;
    endfunction

    // Flits as the switch sends them, stamped with the time base at arrival
    function void build(input logic [11:0] now, input e2ec_random random, output logic [143:0] flits[$]);
      logic [63:0] header;
      logic [127:0] body;
      logic [31:0] crc;
      logic [143:0] flit;
      flits.delete();
      if (raw) begin
        foreach (raw_flits[k]) flits.push_back(raw_flits[k]);
        return;
      end

      header = {reserved, 4'((count_field < 0) ? data_flits - 1 : count_field), 12'(int'(now) - age),
                10'(route), 8'(seq), 6'(id), 6'(initiator)};
      body = {random.next(), random.next(), header};
      crc = crc_step(32'hFFFF_FFFF, body);
      flit = {2'(random.below(4)), 4'(random.below(16)), secded_check(header), 1'b0, 1'b1, body};
      flits.push_back(flit);
      for (int k = 1; k <= data_flits; k++) begin
        body = random.bits128();
        flit = {2'(random.below(4)), 4'(random.below(16)), 8'(random.below(256)), 2'b00, body};
        if (k == data_flits) begin
          crc = crc_step(crc, body, 96);
          flit[127:96] = ~crc;
          flit[129] = 1'b1;
        end else begin
          crc = crc_step(crc, body);
        end
        flits.push_back(flit);
      end

      // Damage, after the code and the CRC are in place
      flit = flits[0];
      flit[63:0] ^= header_flip;
      flit[137:130] ^= check_flip;
      flit[129] = header_tail_mark;
      if (drop_head_mark) flit[128] = 1'b0;
      flits[0] = flit;
      if (crc_flip_flit >= 0) begin
        flit = flits[crc_flip_flit];
        flit ^= 144'(1) << crc_flip_bit;
        flits[crc_flip_flit] = flit;
      end
      flit = flits[data_flits];
      if (drop_tail_mark) flit[129] = 1'b0;
      if (tail_head_mark) flit[128] = 1'b1;
      flits[data_flits] = flit;
      if (early_tail_at > 0) begin
        flit = flits[early_tail_at];
        flit[129] = 1'b1;
        flits[early_tail_at] = flit;
      end
      if (head_mark_at > 0) begin
        flit = flits[head_mark_at];
        flit[128] = 1'b1;
        flits[head_mark_at] = flit;
      end
    endfunction
  endclass

  // Kinds of damage that the random traffic applies
  localparam int DAMAGE_NONE = 0;
  localparam int DAMAGE_CE_DATA = 1;
  localparam int DAMAGE_CE_CHECK = 2;
  localparam int DAMAGE_UE = 3;
  localparam int DAMAGE_CRC = 4;
  localparam int DAMAGE_ROUTE = 5;
  localparam int DAMAGE_INITIATOR = 6;
  localparam int DAMAGE_STALE = 7;
  localparam int DAMAGE_HEADER_TAIL = 8;
  localparam int DAMAGE_NO_TAIL = 9;
  localparam int DAMAGE_EARLY_TAIL = 10;
  localparam int DAMAGE_HEAD_INSIDE = 11;
  localparam int DAMAGE_NO_HEAD = 12;
  localparam int DAMAGE_STRAY = 13;
  localparam int DAMAGE_KINDS = 14;

  // Traffic of one port over its own set of streams
  class e2ec_traffic;
    e2ec_model model;
    e2ec_random random;
    int port;
    int streams[$];
    int cursor;
    bit round_robin;
    int min_data;
    int max_data;
    int idle_pct;
    int damage_pct;
    int reorder_pct;
    int loss_pct;
    int duplicate_pct;
    int jump_pct;
    int next_seq[int];
    int deferred[int];
    int last_sent[int];
    int packets;

    function new(e2ec_model model_in, e2ec_random random_in, int port_in);
      model = model_in;
      random = random_in;
      port = port_in;
      cursor = 0;
      round_robin = 1'b1;
      min_data = 1;
      max_data = 4;
      idle_pct = 0;
      damage_pct = 0;
      reorder_pct = 0;
      loss_pct = 0;
      duplicate_pct = 0;
      jump_pct = 0;
      packets = 0;
    endfunction

    function void add_stream(int initiator, int id, int first_seq);
      int key;
      key = initiator * 64 + id;
      streams.push_back(key);
      next_seq[key] = first_seq % 256;
      deferred[key] = -1;
      last_sent[key] = (first_seq + 255) % 256;
    endfunction

    function e2ec_packet packet_for(int initiator, int id, int seq, int data_flits);
      e2ec_packet packet;
      packet = new();
      packet.initiator = initiator;
      packet.id = id;
      packet.seq = seq;
      packet.data_flits = data_flits;
      packet.route = model.route_table[port][initiator];
      packet.age = 1 + random.below(4);
      packet.reserved = 18'(random.next());
      return packet;
    endfunction

    // Sequence number of the next packet of a stream, with the reordering asked for
    function int choose_seq(int key);
      int seq;
      if (deferred[key] >= 0 && (((next_seq[key] - deferred[key] + 256) % 256) >= 7 || random.chance(40))) begin
        seq = deferred[key];
        deferred[key] = -1;
        return seq;
      end
      if (random.chance(duplicate_pct)) return (last_sent[key] + 256 - random.below(3)) % 256;
      if (random.chance(jump_pct)) next_seq[key] = (next_seq[key] + random.range(9, 40)) % 256;
      else if (random.chance(loss_pct)) next_seq[key] = (next_seq[key] + 1) % 256;
      else if (deferred[key] < 0 && random.chance(reorder_pct)) begin
        deferred[key] = next_seq[key];
        next_seq[key] = (next_seq[key] + 1) % 256;
      end
      seq = next_seq[key];
      next_seq[key] = (seq + 1) % 256;
      return seq;
    endfunction

    // A header arriving at the given edge
    function e2ec_packet next(longint arrival);
      e2ec_packet packet;
      int key;
      int tries;
      int data_flits;
      int damage;
      int bit_a;
      int bit_b;
      if (streams.size() == 0) return null;

      key = -1;
      for (tries = 0; tries < streams.size(); tries++) begin
        int candidate;
        candidate = round_robin ? streams[(cursor + tries) % streams.size()] : streams[random.below(streams.size())];
        // A bubble can hold the header back after this pick, so the stream must stay quiet one tick longer
        if (model.stream_quiet(candidate / 64, candidate % 64, arrival + TICK_CYCLES)) begin
          key = candidate;
          if (round_robin) cursor = (cursor + tries + 1) % streams.size();
          break;
        end
      end
      if (key < 0) return null;

      data_flits = random.range(min_data, max_data);
      damage = random.chance(damage_pct) ? 1 + random.below(DAMAGE_KINDS - 1) : DAMAGE_NONE;

      if (damage == DAMAGE_STRAY) begin
        packet = new();
        packet.raw = 1'b1;
        packet.raw_flits.push_back(random.bits144());
        packet.raw_flits[0][128] = 1'b0;
        packet.raw_flits[0][129] = random.chance(50);
        packets++;
        return packet;
      end

      if (damage == DAMAGE_INITIATOR) begin
        packet = packet_for(random.range(model.num_initiators, 63), random.below(64), random.below(256), data_flits);
        packets++;
        return packet;
      end

      packet = packet_for(key / 64, key % 64, 0, data_flits);
      if (damage != DAMAGE_UE && damage != DAMAGE_NO_HEAD) begin
        packet.seq = choose_seq(key);
        last_sent[key] = packet.seq;
      end else begin
        packet.seq = (next_seq[key] + random.below(8)) % 256;
      end

      case (damage)
        DAMAGE_CE_DATA: packet.header_flip[random.below(64)] = 1'b1;
        DAMAGE_CE_CHECK: packet.check_flip[random.below(8)] = 1'b1;
        DAMAGE_UE: begin
          // Two flips outside the timestamp, so that freshness stays defined
          bit_a = random.below(60);
          bit_b = (bit_a + 1 + random.below(59)) % 60;
          if (bit_a >= 30) bit_a += 12;
          if (bit_b >= 30) bit_b += 12;
          if (bit_a < 64) packet.header_flip[bit_a] = 1'b1;
          else packet.check_flip[bit_a - 64] = 1'b1;
          if (bit_b < 64) packet.header_flip[bit_b] = 1'b1;
          else packet.check_flip[bit_b - 64] = 1'b1;
        end
        DAMAGE_CRC: begin
          packet.crc_flip_flit = random.below(data_flits + 1);
          packet.crc_flip_bit = (packet.crc_flip_flit == 0) ? 64 + random.below(64) : random.below(128);
        end
        DAMAGE_ROUTE: packet.route = packet.route ^ (1 << random.below(10));
        DAMAGE_STALE: packet.age = model.stale_limit + 20 + random.below(200);
        DAMAGE_HEADER_TAIL: packet.header_tail_mark = 1'b1;
        DAMAGE_NO_TAIL: packet.drop_tail_mark = 1'b1;
        DAMAGE_EARLY_TAIL: begin
          if (data_flits > 1) packet.early_tail_at = random.range(1, data_flits - 1);
          else packet.tail_head_mark = 1'b1;
        end
        DAMAGE_HEAD_INSIDE: begin
          if (data_flits > 1) packet.head_mark_at = random.range(1, data_flits - 1);
          else packet.tail_head_mark = 1'b1;
        end
        DAMAGE_NO_HEAD: packet.drop_head_mark = 1'b1;
        default: ;
      endcase

      // A stale test needs an age the decoder cannot see on either side of the limit
      if (damage == DAMAGE_STALE && model.stale_limit > 3800) packet.age = 1;
      packets++;
      return packet;
    endfunction
  endclass

  // Verdicts of departed tails, for the checks that tests state outright
  typedef struct {
    int initiator;
    int id;
    int seq;
    logic [3:0] verdict;
    logic [NUM_CLASSES-1:0] classes;
    int count;
  } tail_seen_t;

  class e2ec_tails;
    tail_seen_t seen[2][$];

    function void add(int port, e2ec_expect item);
      tail_seen_t entry;
      entry.initiator = item.event_out.initiator;
      entry.id = item.event_out.id;
      entry.seq = item.event_out.seq;
      entry.verdict = item.flit[141:138];
      entry.classes = item.event_out.classes;
      entry.count = item.event_out.count;
      seen[port].push_back(entry);
      if (seen[port].size() > 4000) void'(seen[port].pop_front());
    endfunction

    function void forget();
      seen[0].delete();
      seen[1].delete();
    endfunction

    function int with_class(int port, int c);
      int found;
      found = 0;
      foreach (seen[port][k]) if (seen[port][k].classes[c]) found++;
      return found;
    endfunction

    function int failing(int port);
      int found;
      found = 0;
      foreach (seen[port][k]) if (seen[port][k].verdict >= 4'd8) found++;
      return found;
    endfunction

    // The most recent tail of a stream on a port must carry this verdict
    function void expect_verdict(int port, int initiator, int id, int seq, logic [3:0] verdict, int count = -1);
      for (int k = seen[port].size() - 1; k >= 0; k--) begin
        if (seen[port][k].initiator == initiator && seen[port][k].id == id && seen[port][k].seq == seq) begin
          if (seen[port][k].verdict != verdict)
            bench_fail($sformatf("port %0d stream %0d/%0d seq %0d verdict %0d, the specification gives %0d", port,
                                 initiator, id, seq, seen[port][k].verdict, verdict));
          if (count >= 0 && seen[port][k].count != count)
            bench_fail($sformatf("port %0d stream %0d/%0d seq %0d lost count %0d, the specification gives %0d",
                                 port, initiator, id, seq, seen[port][k].count, count));
          return;
        end
      end
      bench_fail($sformatf("port %0d stream %0d/%0d seq %0d never left", port, initiator, id, seq));
    endfunction
  endclass

  // Register master on reg_clk. Pins change at the falling edge, away from the block's sampling edge.
  class e2ec_registers;
    virtual e2ec_reg_if bus;
    e2ec_model model;
    e2ec_random random;
    bit writing;
    longint write_done;

    function new(virtual e2ec_reg_if bus_in, e2ec_model model_in, e2ec_random random_in);
      bus = bus_in;
      model = model_in;
      random = random_in;
      writing = 1'b0;
      write_done = 0;
    endfunction

    task drive(input bit write, input int address, input logic [31:0] data);
      bus.req <= 1'b1;
      bus.we <= write;
      bus.addr <= 10'(address);
      bus.wdata <= data;
    endtask

    // Pins other than the request carry noise while no request is made
    task idle();
      bus.req <= 1'b0;
      bus.we <= random.chance(50);
      bus.addr <= 10'(random.next());
      bus.wdata <= random.next();
    endtask

    // Waits for reg_ack of a request already on the pins
    task wait_ack(input int limit, output logic [31:0] rdata, output bit error, output int waited);
      waited = 0;
      forever begin
        @(negedge bus.clk);
        waited++;
        if (bus.ack === 1'b1) break;
        if (waited >= limit) begin
          bench_fail($sformatf("register access to %h not acknowledged in %0d cycles", bus.addr, limit));
          break;
        end
      end
      rdata = bus.rdata;
      error = bus.err;
      idle();
    endtask

    task access(input bit write, input int address, input logic [31:0] data, output logic [31:0] rdata,
                output bit error);
      int waited;
      @(negedge bus.clk);
      drive(write, address, data);
      wait_ack(40, rdata, error, waited);
    endtask

    task write(input int address, input logic [31:0] data);
      logic [31:0] rdata;
      bit error;
      bit expected_error;
      writing = 1'b1;
      access(1'b1, address, data, rdata, error);
      expected_error = model.write_apply(address, data);
      writing = 1'b0;
      write_done = bench_cycle;
      if (error !== expected_error)
        bench_fail($sformatf("write of %h to %h gave reg_err %0d, expected %0d", data, address, error,
                             expected_error));
    endtask

    task check(input int address);
      logic [31:0] rdata;
      logic [31:0] expected_data;
      logic [31:0] mask;
      bit error;
      bit expected_error;
      bit error_known;
      access(1'b0, address, 0, rdata, error);
      model.read_expect(address, expected_data, mask, expected_error, error_known);
      if (((rdata ^ expected_data) & mask) != 0 || (error_known && error !== expected_error))
        bench_fail($sformatf("read of %h gave %h err %0d, expected %h (mask %h) err %0d", address, rdata, error,
                             expected_data, mask, expected_error));
    endtask

    task read(input int address, output logic [31:0] rdata);
      bit error;
      access(1'b0, address, 0, rdata, error);
      if (error) bench_fail($sformatf("read of %h gave reg_err", address));
    endtask

    task check_page();
      for (int address = 0; address <= ADDR_LOG_POP; address++) check(address);
    endtask

    // Reads the whole log and matches it with the model. Sweeper records may stand anywhere among port records.
    task log_check();
      logic [31:0] head0;
      logic [31:0] head1;
      logic [31:0] status;
      logic [31:0] rdata;
      bit error;
      logic [31:0] got0[$];
      logic [31:0] got1[$];
      e2ec_record port_records[$];
      e2ec_record sweep_records[$];
      int next_port;
      bit found;

      read(ADDR_STATUS, status);
      if (model.pending_sweeps(bench_cycle) == 0 && int'(status[12:8]) != model.log_records.size())
        bench_fail($sformatf("STATUS gives %0d records, model %0d", status[12:8], model.log_records.size()));
      check(ADDR_LOG_DROPPED);

      forever begin
        read(ADDR_LOG_HEAD0, head0);
        if (!head0[31]) break;
        read(ADDR_LOG_HEAD1, head1);
        got0.push_back(head0);
        got1.push_back(head1);
        access(1'b1, ADDR_LOG_POP, 0, rdata, error);
        if (error) bench_fail("LOG_POP gave reg_err");
        if (got0.size() > 16) begin
          bench_fail("log gave more than 16 records");
          break;
        end
      end

      foreach (model.log_records[k]) begin
        if (model.log_records[k].source == SOURCE_SWEEPER) sweep_records.push_back(model.log_records[k]);
        else port_records.push_back(model.log_records[k]);
      end
      next_port = 0;
      foreach (got0[k]) begin
        if (got0[k][30:29] != 2'd2) begin
          if (next_port >= port_records.size())
            bench_fail($sformatf("log record %h %h not expected", got0[k], got1[k]));
          else if (!port_records[next_port].fits(got0[k], got1[k]))
            bench_fail($sformatf("log record %h %h, expected %s", got0[k], got1[k], port_records[next_port].show()));
          next_port++;
          continue;
        end
        found = 1'b0;
        foreach (sweep_records[j]) begin
          if (!found && sweep_records[j].fits(got0[k], got1[k])) begin
            sweep_records.delete(j);
            found = 1'b1;
          end
        end
        if (!found && model.sweep_seen(int'(got0[k][12:7]), int'(got0[k][6:1]), bench_cycle)) begin
          sweep_records.push_back(model.log_records[$]);
          if (sweep_records[$].fits(got0[k], got1[k])) begin
            sweep_records.delete(sweep_records.size() - 1);
            found = 1'b1;
          end
        end
        if (!found) bench_fail($sformatf("sweeper record %h %h not expected", got0[k], got1[k]));
      end
      if (next_port < port_records.size())
        bench_fail($sformatf("log lacks a record: %s", port_records[next_port].show()));
      if (sweep_records.size() != 0) bench_fail($sformatf("log lacks a sweeper record: %s", sweep_records[0].show()));
      model.log_records.delete();
      check(ADDR_STATUS);
    endtask

    task counters_check();
      logic [31:0] rdata;
      logic [31:0] expected_data;
      logic [31:0] mask;
      bit error;
      bit expected_error;
      bit known;
      int pending;
      for (int address = ADDR_COUNT; address < ADDR_COUNT + 48; address++) begin
        access(1'b0, address, 0, rdata, error);
        model.read_expect(address, expected_data, mask, expected_error, known);
        pending = (address == ADDR_COUNT + 32 + CLASS_LOSS_AGED) ? model.pending_sweeps(bench_cycle) : 0;
        if (error !== expected_error || rdata < expected_data || rdata > expected_data + pending)
          bench_fail($sformatf("counter %0d of source %0d reads %0d err %0d, model %0d err %0d",
                               (address - ADDR_COUNT) % 16, (address - ADDR_COUNT) / 16, rdata, error, expected_data,
                               expected_error));
      end
    endtask

    task status_check();
      if (model.pending_sweeps(bench_cycle) != 0) return;
      check(ADDR_IRQ_STATUS);
      check(ADDR_FATAL_STATUS);
    endtask
  endclass

endpackage
