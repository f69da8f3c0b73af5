`timescale 1ns / 1ps

// Self-checking top-level testbench of levanzo_e2ec

module levanzo_e2ec_tb;
  import e2ec_model_pkg::*;
  import e2ec_bench_pkg::*;

  // Clocks and resets
  real period_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // Block ports
  logic in_valid[2];
  logic [143:0] in_flit[2];
  logic in_credit[2];
  logic out_valid[2];
  logic [143:0] out_flit[2];
  logic out_credit[2];
  logic [11:0] timebase;
  logic err_irq;
  logic err_fatal;
  e2ec_reg_if reg_bus (.clk(reg_clk));
  logic [19:0] scan_out;

  levanzo_e2ec dut (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(in_valid[0]),
    .in0_flit(in_flit[0]),
    .in0_credit(in_credit[0]),
    .in1_valid(in_valid[1]),
    .in1_flit(in_flit[1]),
    .in1_credit(in_credit[1]),
    .out0_valid(out_valid[0]),
    .out0_flit(out_flit[0]),
    .out0_credit(out_credit[0]),
    .out1_valid(out_valid[1]),
    .out1_flit(out_flit[1]),
    .out1_credit(out_credit[1]),
    .timebase(timebase),
    .err_irq(err_irq),
    .err_fatal(err_fatal),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_bus.req),
    .reg_we(reg_bus.we),
    .reg_addr(reg_bus.addr),
    .reg_wdata(reg_bus.wdata),
    .reg_ack(reg_bus.ack),
    .reg_err(reg_bus.err),
    .reg_rdata(reg_bus.rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  // Run state
  e2ec_model model;
  e2ec_registers registers;
  e2ec_tails tails;
  e2ec_random random;
  string test_name;
  int seed;
  longint edge_count;
  longint now_edge;
  bit link_reset;
  event start_test;
  bit test_done;
  int since_release;
  bit core_checks;
  bit reg_checks;
  int num_banks;

  // Switch side of each ingress link
  e2ec_packet send_queue[2][$];
  e2ec_traffic traffic[2];
  logic [143:0] flits_left[2][$];
  bit flits_overrun[2];
  int gap_left[2];
  int bubble_pct[2];
  int switch_credits[2];
  int initial_credits[2];
  longint last_credit_edge[2];
  int overrun_drops[2];
  int stray_flood[2];

  // Link driver side of each egress link
  int block_credits[2];
  int initial_returns[2];
  longint return_due[2][$];
  int return_delay_min[2];
  int return_delay_max[2];
  int return_stall_pct[2];
  bit egress_hold[2];
  int extra_credits[2];
  longint idle_since[2];

  // Output checks and figures
  bit status_held;
  bit isolated[2];
  longint last_out_edge[2];
  int workload_cycles;
  int random_cycles;
  bit show_bubbles;
  int max_latency;
  int best_tail;
  bit measure_on[2];
  longint measure_first[2];
  longint measure_last[2];
  longint measure_count[2];
  longint flits_out[2];

  // Interrupt outputs against the model, judged with a lag
  bit irq_seen[64];
  bit fatal_seen[64];
  bit irq_expect[64];
  bit fatal_expect[64];
  bit irq_unsure[64];
  bit irq_last;
  bit fatal_last;
  longint unsure_until;
  longint irq_rise_edge;

  // Register master
  bit reg_last_ack;
  bit reg_req_sampled;
  bit reg_req_before;
  int reg_since_release;
  longint reg_edge_count;
  longint reg_request_edge;
  bit reg_request_timed;

  // ------------------------------------------------------------------ common

  function automatic void fail(string text);
    bench_fail(text);
  endfunction

  function automatic string flit_text(logic [143:0] flit);
    return $sformatf("sb %h data %h", flit[143:128], flit[127:0]);
  endfunction

  function automatic int bank_of(int initiator);
    return initiator % num_banks;
  endfunction

  // ------------------------------------------------------------------ clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.1;
    forever #10.0 reg_clk = ~reg_clk;
  end

  // ------------------------------------------------------------------ core-side edge

  function automatic void reset_link_state();
    model.reset_core();
    for (int p = 0; p < 2; p++) begin
      send_queue[p].delete();
      traffic[p] = null;
      flits_left[p].delete();
      flits_overrun[p] = 1'b0;
      gap_left[p] = 0;
      switch_credits[p] = 0;
      initial_credits[p] = 0;
      last_credit_edge[p] = 0;
      stray_flood[p] = 0;
      block_credits[p] = 0;
      initial_returns[p] = 16;
      return_due[p].delete();
      extra_credits[p] = 0;
      idle_since[p] = now_edge;
    end
  endfunction

  function automatic void check_in_reset();
    for (int p = 0; p < 2; p++) begin
      if (out_valid[p] !== 1'b0) fail($sformatf("out%0d_valid high in core reset", p));
      if (out_flit[p] !== '0) fail($sformatf("out%0d_flit not zero in core reset", p));
      if (in_credit[p] !== 1'b0) fail($sformatf("in%0d_credit high in core reset", p));
    end
    if (err_irq !== 1'b0 || err_fatal !== 1'b0) fail("error outputs high in core reset");
  endfunction

  function automatic void check_latency(int port, e2ec_expect item);
    int latency;
    longint bound;
    latency = int'(now_edge - item.arrival);
    if (latency > max_latency) max_latency = latency;
    if (latency < 3) fail($sformatf("port %0d flit left %0d cycles after arriving", port, latency));
    if (item.is_tail && item.has_event && item.header_arrival != item.arrival && latency < 4)
      fail($sformatf("port %0d tail left %0d cycles after arriving, before its CRC", port, latency));
    if (!isolated[port]) return;

    // With prompt egress credits a flit waits only for the flit ahead of it
    if (!item.is_tail && last_out_edge[port] + 1 < item.arrival + 3 && latency != 3)
      fail($sformatf("port %0d flit with nothing ahead left after %0d cycles, not 3", port, latency));
    if (!item.is_tail && now_edge > item.arrival + 3 && now_edge > last_out_edge[port] + 1)
      fail($sformatf("port %0d flit left %0d cycles after the flit ahead of it", port, now_edge - last_out_edge[port]));
    bound = item.header_arrival + 8;
    if (item.arrival + 4 > bound) bound = item.arrival + 4;
    if (last_out_edge[port] + 1 > bound) bound = last_out_edge[port] + 1;
    if (item.is_tail && item.has_event && item.header_arrival != item.arrival &&
        item.arrival - item.header_arrival <= 4 && now_edge - item.header_arrival < best_tail)
      best_tail = int'(now_edge - item.header_arrival);
    if (item.is_tail && now_edge > bound + 3)
      fail($sformatf("port %0d isolated tail left %0d cycles after its header", port,
                     now_edge - item.header_arrival));
  endfunction

  function automatic void monitor_outputs();
    e2ec_expect item;
    for (int p = 0; p < 2; p++) begin
      if (out_valid[p] !== 1'b1) begin
        if (out_valid[p] !== 1'b0) fail($sformatf("out%0d_valid unknown", p));
        if (out_flit[p] !== '0) fail($sformatf("out%0d_flit not zero while out%0d_valid is low", p, p));
        continue;
      end
      if (block_credits[p] == 0) fail($sformatf("out%0d sent a flit without an egress credit", p));
      block_credits[p]--;
      return_due[p].push_back(now_edge + random.range(return_delay_min[p], return_delay_max[p]));
      if (model.expected[p].size() == 0) fail($sformatf("out%0d unexpected flit %s", p, flit_text(out_flit[p])));
      item = model.expected[p].pop_front();
      if (out_flit[p] !== item.flit) begin
        $display("  expected %s", flit_text(item.flit));
        $display("  received %s", flit_text(out_flit[p]));
        $display("  arrived at cycle %0d, verdict expected %0d got %0d", item.arrival, item.flit[141:138],
                 out_flit[p][141:138]);
        if (item.has_event)
          $display("  classes expected %b init %0d id %0d seq %0d", item.event_out.classes,
                   item.event_out.initiator, item.event_out.id, item.event_out.seq);
        fail($sformatf("out%0d flit differs from the model", p));
      end
      check_latency(p, item);
      flits_out[p]++;
      if (measure_on[p]) begin
        if (measure_count[p] != 0 && now_edge != last_out_edge[p] + 1 && show_bubbles)
          $display("INFO port %0d bubble of %0d cycles before cycle %0d (flit arrived %0d, header %0d, credits %0d)", p,
                   now_edge - last_out_edge[p] - 1, now_edge, item.arrival, item.header_arrival, switch_credits[p]);
        if (measure_count[p] == 0) measure_first[p] = now_edge;
        measure_last[p] = now_edge;
        measure_count[p]++;
      end
      last_out_edge[p] = now_edge;
      if (item.is_tail && item.has_event) tails.add(p, item);
      model.departed(item, now_edge);
    end
  endfunction

  function automatic void monitor_credits();
    for (int p = 0; p < 2; p++) begin
      if (in_credit[p] !== 1'b1) begin
        if (in_credit[p] !== 1'b0) fail($sformatf("in%0d_credit unknown", p));
        continue;
      end
      if (initial_credits[p] < 16) begin
        if (initial_credits[p] == 0) begin
          if (since_release < 256 || since_release > 320)
            fail($sformatf("in%0d first credit %0d cycles after reset release", p, since_release));
          model.init_done = 1'b1;
        end else if (now_edge != last_credit_edge[p] + 1) begin
          fail($sformatf("in%0d initial credits not on consecutive cycles", p));
        end
        initial_credits[p]++;
      end
      last_credit_edge[p] = now_edge;
      switch_credits[p]++;
      if (switch_credits[p] > 16) fail($sformatf("in%0d returned more than 16 credits", p));
    end
  endfunction

  function automatic void drive_egress_credits();
    bit pulse;
    for (int p = 0; p < 2; p++) begin
      pulse = 1'b0;
      if (model.expected[p].size() != 0 || return_due[p].size() != 0) idle_since[p] = now_edge;
      if (initial_returns[p] > 0) begin
        if (since_release >= 2) begin
          pulse = 1'b1;
          initial_returns[p]--;
          block_credits[p]++;
        end
      end else if (!egress_hold[p] && return_due[p].size() != 0 && return_due[p][0] <= now_edge &&
                   !random.chance(return_stall_pct[p])) begin
        void'(return_due[p].pop_front());
        pulse = 1'b1;
        block_credits[p]++;
      end else if (extra_credits[p] > 0 && block_credits[p] == 16 && now_edge - idle_since[p] > 4) begin
        // The block holds 16 and nothing is in flight, so this pulse must overflow its counter
        pulse = 1'b1;
        extra_credits[p]--;
        model.credit_fault(p);
      end
      if (block_credits[p] > 16) fail("bench returned more than 16 egress credits");
      out_credit[p] <= pulse;
    end
  endfunction

  function automatic bit header_phase_ok(longint arrival);
    return (arrival % TICK_CYCLES) >= 4 && (arrival % TICK_CYCLES) <= 12;
  endfunction

  function automatic void drive_ingress();
    e2ec_packet packet;
    logic [143:0] flit;
    bit valid;
    longint arrival;
    arrival = now_edge;
    for (int p = 0; p < 2; p++) begin
      valid = 1'b0;
      flit = random.bits144();
      if (since_release >= 1 && flits_left[p].size() == 0) begin
        if (gap_left[p] > 0) begin
          gap_left[p]--;
        end else if (stray_flood[p] > 0) begin
          if (switch_credits[p] > 0) begin
            flits_left[p].push_back(random.bits144());
            flits_left[p][0][129:128] = 2'b00;
            flits_overrun[p] = 1'b0;
            stray_flood[p]--;
          end
        end else begin
          packet = null;
          if (send_queue[p].size() != 0) packet = send_queue[p][0];
          else if (traffic[p] != null && switch_credits[p] > 0 && !random.chance(traffic[p].idle_pct)) begin
            packet = traffic[p].next(arrival);
            if (packet != null) send_queue[p].push_back(packet);
          end
          if (packet != null) begin
            if (packet.gap_before > 0) begin
              gap_left[p] = packet.gap_before - 1;
              packet.gap_before = 0;
            end else if ((!packet.timed || header_phase_ok(arrival)) && (switch_credits[p] > 0 || packet.overrun)) begin
              packet.build(model.time_base_at(arrival), random, flits_left[p]);
              flits_overrun[p] = packet.overrun;
              void'(send_queue[p].pop_front());
            end
          end
        end
      end
      if (since_release >= 1 && flits_left[p].size() != 0 && !random.chance(bubble_pct[p])) begin
        if (switch_credits[p] > 0) begin
          flit = flits_left[p].pop_front();
          valid = 1'b1;
          switch_credits[p]--;
          model.flit_in(p, flit, arrival);
        end else if (flits_overrun[p]) begin
          flit = flits_left[p].pop_front();
          valid = 1'b1;
          overrun_drops[p]++;
          model.credit_fault(p);
        end
      end
      in_valid[p] <= valid;
      in_flit[p] <= flit;
    end
  endfunction

  function automatic void check_interrupts();
    int index;
    int judged;
    bit unsure;
    index = int'(now_edge % 64);
    irq_seen[index] = err_irq;
    fatal_seen[index] = err_fatal;
    irq_expect[index] = model.irq_level();
    fatal_expect[index] = model.fatal_level();
    irq_unsure[index] = irq_expect[index] != irq_last || fatal_expect[index] != fatal_last ||
                        now_edge <= unsure_until || registers.writing || now_edge <= registers.write_done + 12 ||
                        !rst_n || since_release < 4 ||
                        model.pending_sweeps(now_edge) != 0;
    irq_last = irq_expect[index];
    fatal_last = fatal_expect[index];
    if (err_irq === 1'b1 && irq_rise_edge < 0) irq_rise_edge = now_edge;
    if (err_irq !== 1'b0 && err_irq !== 1'b1 && core_checks && rst_n) fail("err_irq unknown");
    if (now_edge < 40 || !core_checks) return;

    // An output may follow the model up to eight cycles either side of a change
    judged = int'((now_edge - 16) % 64);
    unsure = 1'b0;
    for (int k = -8; k <= 8; k++) unsure |= irq_unsure[(judged + k + 64) % 64];
    if (unsure) return;
    if (irq_seen[judged] != irq_expect[judged])
      fail($sformatf("err_irq is %0d, model %0d (IRQ_STATUS %h, IRQ_ENABLE %h)", irq_seen[judged],
                     irq_expect[judged], model.irq_status, model.irq_enable));
    if (fatal_seen[judged] != fatal_expect[judged])
      fail($sformatf("err_fatal is %0d, model %0d (FATAL_STATUS %h)", fatal_seen[judged], fatal_expect[judged],
                     model.fatal_status));
  endfunction

  function automatic void check_progress();
    for (int p = 0; p < 2; p++) begin
      if (model.expected[p].size() != 0 && !egress_hold[p] &&
          now_edge - model.expected[p][0].arrival > 3000)
        fail($sformatf("port %0d hangs: flit of cycle %0d has not left", p, model.expected[p][0].arrival));
    end
    if (model.bench_faults.size() != 0) fail($sformatf("stimulus fault: %s", model.bench_faults[0]));
  endfunction

  // Pins are driven and sampled at the falling edge, away from the block's own edge
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (rst_n === 1'b1) since_release++;
    else since_release = 0;
  end

  always @(negedge clk) begin
    now_edge = edge_count + 1;
    bench_cycle = now_edge;
    if (rst_n !== 1'b1) begin
      if (core_checks && link_reset) check_in_reset();
      if (!link_reset) reset_link_state();
      link_reset = 1'b1;
      in_valid[0] <= 1'b0;
      in_valid[1] <= 1'b0;
      out_credit[0] <= 1'b0;
      out_credit[1] <= 1'b0;
    end else begin
      link_reset = 1'b0;
      model.ageing(now_edge);
      monitor_outputs();
      drive_egress_credits();
      drive_ingress();
      monitor_credits();
      check_progress();
    end
    check_interrupts();
    if (status_held && (err_irq !== 1'b1 || err_fatal !== 1'b1))
      fail("err_irq or err_fatal dropped while its status bit was cleared in the cycle of a new event");
    timebase <= model.time_base_at(now_edge);
  end

  // ------------------------------------------------------------------ register master

  // The request as the block sampled it, since the master changes it at the falling edge
  always @(posedge reg_clk) begin
    reg_edge_count = reg_edge_count + 1;
    reg_req_before = reg_req_sampled;
    reg_req_sampled = reg_bus.req === 1'b1;
    if (reg_rst_n !== 1'b1) reg_since_release = 0;
    else reg_since_release++;

    // The stated request time holds only with both sides settled, away from either reset
    if (reg_req_sampled && !reg_req_before) begin
      reg_request_edge = reg_edge_count;
      reg_request_timed = reg_since_release > 12 && rst_n === 1'b1 && since_release > 400;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checks) begin
      if (reg_bus.ack !== 1'b0 && reg_bus.ack !== 1'b1) fail("reg_ack unknown");
      if (reg_bus.ack === 1'b1 && (reg_rst_n !== 1'b1 || reg_since_release <= 10))
        fail("reg_ack during or within ten cycles of the register reset");
      if (reg_bus.ack === 1'b1 && !reg_req_sampled) fail("reg_ack without a request");
      if (reg_bus.ack === 1'b1 && reg_last_ack) fail("reg_ack high for two cycles");
      if (reg_bus.ack !== 1'b1 && reg_bus.rdata !== '0) fail("reg_rdata not zero without reg_ack");

      // Counted from the edge before the one that samples reg_req to the edge at which the master samples reg_ack
      if (reg_bus.ack === 1'b1 && reg_request_timed && reg_since_release > reg_edge_count - reg_request_edge + 12 &&
          rst_n === 1'b1 && since_release > 440 &&
          (reg_edge_count - reg_request_edge + 2 < 7 || reg_edge_count - reg_request_edge + 2 > 9))
        fail($sformatf("register request answered after %0d reg_clk cycles, not 7 to 9",
                       reg_edge_count - reg_request_edge + 2));
    end
    reg_last_ack = reg_bus.ack === 1'b1;
  end

  // ------------------------------------------------------------------ helpers

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit port_busy(int p);
    return send_queue[p].size() != 0 || flits_left[p].size() != 0 || traffic[p] != null ||
           model.expected[p].size() != 0 || return_due[p].size() != 0 || initial_returns[p] != 0 ||
           extra_credits[p] != 0 || stray_flood[p] != 0 || gap_left[p] != 0;
  endfunction

  task automatic wait_quiet(input int limit = 40000);
    longint start;
    start = edge_count;
    while (port_busy(0) || port_busy(1)) begin
      @(posedge clk);
      if (edge_count - start > limit)
        fail($sformatf("ports not quiet after %0d cycles (expected %0d and %0d flits)", limit,
                       model.expected[0].size(), model.expected[1].size()));
    end
    cycles(40);
  endtask

  function automatic e2ec_packet packet(int port, int initiator, int id, int seq, int data_flits);
    e2ec_packet made;
    made = new();
    made.initiator = initiator;
    made.id = id;
    made.seq = seq;
    made.data_flits = data_flits;
    made.route = model.route_table[port][initiator % 64];
    made.age = 1 + random.below(3);
    made.reserved = 18'(random.next());
    return made;
  endfunction

  function automatic e2ec_packet raw_packet(int flits, bit tail_last);
    e2ec_packet made;
    made = new();
    made.raw = 1'b1;
    for (int k = 0; k < flits; k++) begin
      made.raw_flits.push_back(random.bits144());
      made.raw_flits[k][129:128] = 2'b00;
    end
    if (tail_last) made.raw_flits[flits - 1][129] = 1'b1;
    return made;
  endfunction

  task automatic send(input int port, input e2ec_packet made);
    send_queue[port].push_back(made);
  endtask

  task automatic send_run(input int port, input int initiator, input int id, input int first, input int count,
                          input int data_flits);
    for (int k = 0; k < count; k++) send(port, packet(port, initiator, id, (first + k) % 256, data_flits));
  endtask

  task automatic final_checks();
    wait_quiet();
    registers.log_check();
    registers.counters_check();
    registers.status_check();
    for (int p = 0; p < 2; p++) begin
      if (switch_credits[p] != 16)
        fail($sformatf("switch holds %0d credits of port %0d at the end", switch_credits[p], p));
      if (block_credits[p] != 16) fail($sformatf("block holds %0d egress credits of port %0d", block_credits[p], p));
    end
    if (model.bench_faults.size() != 0) fail($sformatf("stimulus fault: %s", model.bench_faults[0]));
  endtask

  task automatic wait_initialized();
    longint start;
    start = edge_count;
    while (initial_credits[0] < 16 || initial_credits[1] < 16 || initial_returns[0] != 0 || initial_returns[1] != 0)
    begin
      @(posedge clk);
      if (edge_count - start > 2000) fail("initial credits never came");
    end
    cycles(4);
  endtask

  task automatic program_routes();
    logic [9:0] routes[2][64];
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < model.num_initiators; i++) routes[p][i] = 10'(random.next());
    end
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < model.num_initiators; i++) registers.write(ADDR_ROUTE + 64 * p + i, 32'(routes[p][i]));
    end
  endtask

  function automatic e2ec_traffic new_traffic(int port);
    e2ec_traffic made;
    made = new(model, random, port);
    return made;
  endfunction

  function automatic void measure_start();
    for (int p = 0; p < 2; p++) begin
      measure_on[p] = 1'b1;
      measure_count[p] = 0;
    end
  endfunction

  function automatic real throughput(int port);
    if (measure_count[port] < 2) return 0.0;
    return 100.0 * real'(measure_count[port]) / real'(measure_last[port] - measure_first[port] + 1);
  endfunction

  // Two decimals, truncated, so that 99.999 never prints as 100
  function automatic string percent_text(real value);
    longint hundredths;
    hundredths = longint'($floor(value * 100.0));
    return $sformatf("%0d.%02d", hundredths / 100, hundredths % 100);
  endfunction

  // ------------------------------------------------------------------ tests

  // Sustained packets of five flits or more on both ports, each port on its own half of the banks
  task automatic test_workload();
    e2ec_traffic made[2];
    int half;
    int bank;
    real slowest;
    half = num_banks / 2;
    program_routes();
    for (int p = 0; p < 2; p++) begin
      made[p] = new_traffic(p);
      made[p].min_data = 4;
      made[p].max_data = 4;
      for (int k = 0; k < 32; k++) begin
        bank = p * half + k % half;
        made[p].add_stream(bank + num_banks * ((k / half) % 4), (5 * k + 17 * p) % 64, random.below(256));
      end
    end
    // Five-flit packets alone during warm-up meet every slot phase of every bank, so that the egress lag grows to
    // its steady value before the measurement starts
    traffic[0] = made[0];
    traffic[1] = made[1];
    cycles(2000);
    made[0].max_data = 16;
    made[1].max_data = 16;
    cycles(500);
    measure_start();
    cycles(workload_cycles);
    traffic[0] = null;
    traffic[1] = null;
    measure_on[0] = 1'b0;
    measure_on[1] = 1'b0;
    wait_quiet();

    slowest = (throughput(0) < throughput(1)) ? throughput(0) : throughput(1);
    $display("INFO workload: port 0 %0d flits in %0d cycles, port 1 %0d flits in %0d cycles", measure_count[0],
             measure_last[0] - measure_first[0] + 1, measure_count[1], measure_last[1] - measure_first[1] + 1);
    $display("FIGURE throughput_pct %s", percent_text(slowest));
    $display("FIGURE latency_cycles %0d", max_latency);
    if (slowest < 100.0) fail($sformatf("workload throughput %s%% is below 100%%", percent_text(slowest)));
    if (max_latency > 8) fail($sformatf("workload latency %0d cycles is above 8", max_latency));
  endtask

  // One port's traffic on the streams of one bank, round robin
  function automatic e2ec_traffic bank_traffic(int port, int bank, int first_id, int ids, int data_flits);
    e2ec_traffic made;
    made = new_traffic(port);
    made.min_data = data_flits;
    made.max_data = data_flits;
    for (int j = 0; j < model.num_initiators / num_banks; j++) begin
      for (int id = first_id; id < first_id + ids; id++) made.add_stream(bank + num_banks * j, id, random.below(256));
    end
    return made;
  endfunction

  task automatic test_banks();
    e2ec_traffic made[2];
    int failing;
    int latency_single;

    // Five-flit packets from one port to one bank, sustained
    traffic[0] = bank_traffic(0, 0, 40, 4, 4);
    cycles(600);
    measure_start();
    max_latency = 0;
    cycles(4000);
    traffic[0] = null;
    measure_on[0] = 1'b0;
    wait_quiet();
    latency_single = max_latency;
    $display("FIGURE single_bank_throughput_pct %s", percent_text(throughput(0)));
    $display("FIGURE single_bank_latency_cycles %0d", latency_single);
    if (throughput(0) < 100.0)
      fail($sformatf("single-bank throughput %s%% is below 100%%", percent_text(throughput(0))));

    // Both ports alternating on bank 0 with 2-flit packets, initiators 0 and one bank count up
    tails.forget();
    made[0] = new_traffic(0);
    made[1] = new_traffic(1);
    made[0].min_data = 1;
    made[0].max_data = 1;
    made[1].min_data = 1;
    made[1].max_data = 1;
    for (int id = 0; id < 4; id++) begin
      made[0].add_stream(0, id, random.below(256));
      made[1].add_stream(num_banks, id, random.below(256));
    end
    traffic[0] = made[0];
    traffic[1] = made[1];
    cycles(2000);
    traffic[0] = null;
    traffic[1] = null;
    wait_quiet();
    for (int p = 0; p < 2; p++) begin
      if (tails.with_class(p, CLASS_DUPLICATE) + tails.with_class(p, CLASS_LOSS_AHEAD) != 0)
        fail($sformatf("shared bank gave a false duplicate or loss on port %0d", p));
    end
    $display("INFO shared bank 0: %0d and %0d packets", made[0].packets, made[1].packets);
    if (made[0].packets > made[1].packets + made[1].packets / 10 ||
        made[1].packets > made[0].packets + made[0].packets / 10)
      fail("ports sharing a bank were not granted in turn");

    // Back-to-back headers of one stream with another stream of the bank read between them
    tails.forget();
    send_run(0, 0, 5, 10, 40, 1);
    send_run(1, num_banks, 5, 100, 40, 1);
    wait_quiet();
    for (int k = 0; k < 40; k++) begin
      send(0, packet(0, 0, 5, 50 + k, 1));
      send(0, packet(0, 2 * num_banks, 5, 30 + k, 1));
    end
    send_run(1, num_banks, 5, 140, 40, 1);
    wait_quiet();
    for (int k = 11; k < 90; k++) tails.expect_verdict(0, 0, 5, k, VERDICT_PASS);
    for (int k = 101; k < 180; k++) tails.expect_verdict(1, num_banks, 5, k, VERDICT_PASS);

    // Errors on one port only while both ports are busy on other banks
    for (int round = 0; round < 2; round++) begin
      tails.forget();
      made[round] = bank_traffic(round, 1, 10 + 8 * round, 4, 1);
      made[round].min_data = 1;
      made[round].max_data = 3;
      made[round].damage_pct = 60;
      made[round].reorder_pct = 10;
      made[round].duplicate_pct = 5;
      made[1 - round] = bank_traffic(1 - round, 2, 10 + 8 * round, 4, 1);
      made[1 - round].min_data = 1;
      made[1 - round].max_data = 3;
      traffic[0] = made[0];
      traffic[1] = made[1];
      cycles(2500);
      traffic[0] = null;
      traffic[1] = null;
      wait_quiet();
      failing = tails.failing(1 - round);
      if (failing != 0) fail($sformatf("clean port %0d got %0d failing verdicts", 1 - round, failing));
      if (tails.with_class(round, CLASS_CRC) == 0) fail("damaged port saw no CRC error");
    end
  endtask

  // Ageing of gaps: a saturated bank, repeated losses, steady reordering and a disabled sweeper
  task automatic test_sweeper();
    logic [31:0] aged_before;
    logic [31:0] aged_after;
    longint opened;
    longint deadline;
    int order[$];

    // Saturated bank 0 on port 0, a lost packet of another bank-0 stream on port 1
    registers.write(ADDR_LOSS_LIMIT, 20);
    registers.write(ADDR_IRQ_ENABLE, 1 << CLASS_LOSS_AGED);
    traffic[0] = bank_traffic(0, 0, 20, 3, 1);
    cycles(300);
    send(1, packet(1, num_banks, 9, 0, 1));
    send(1, packet(1, num_banks, 9, 1, 1));
    send(1, packet(1, num_banks, 9, 3, 1));
    while (model.expected[1].size() != 0 || send_queue[1].size() != 0 || flits_left[1].size() != 0) cycles(1);
    opened = edge_count;
    irq_rise_edge = -1;
    if (!model.entries[num_banks][9].gap_open) fail("bench: gap did not open");
    deadline = model.sweep_deadline(num_banks, 9);
    while (edge_count < deadline + 100) cycles(16);
    traffic[0] = null;
    wait_quiet();
    if (irq_rise_edge < 0) fail("loss on a saturated bank was never reported");
    $display("INFO saturated bank: loss reported %0d cycles after the gap opened, bound %0d", irq_rise_edge - opened,
             deadline - opened);
    tails.expect_verdict(1, num_banks, 9, 3, VERDICT_PASS);
    registers.log_check();
    registers.write(ADDR_IRQ_STATUS, 32'h3FFF);
    registers.write(ADDR_IRQ_ENABLE, 0);

    // A window that keeps a bit after the first sweep is swept twice
    tails.forget();
    send(1, packet(1, 1, 3, 0, 2));
    send(1, packet(1, 1, 3, 1, 2));
    send(1, packet(1, 1, 3, 3, 2));
    send(1, packet(1, 1, 3, 5, 2));
    wait_quiet();
    while (model.entries[1][3].gap_open) cycles(16);
    cycles(100);
    send(1, packet(1, 1, 3, 6, 2));
    wait_quiet();
    tails.expect_verdict(1, 1, 3, 6, VERDICT_PASS);
    registers.log_check();

    // Steady reordering with odd packets two behind, on one stream of every bank, which must never age
    registers.write(ADDR_LOSS_LIMIT, 24);
    registers.read(ADDR_COUNT + 32 + CLASS_LOSS_AGED, aged_before);
    order = {0, 2, 4};
    for (int k = 0; k < 100; k++) begin
      order.push_back(2 * k + 1);
      order.push_back(2 * k + 6);
    end
    order.push_back(201);
    order.push_back(203);
    tails.forget();
    traffic[1] = bank_traffic(1, 3, 30, 2, 2);
    traffic[1].idle_pct = 70;
    foreach (order[k]) begin
      for (int b = 0; b < num_banks; b++) send(0, packet(0, b + num_banks, 61, order[k] % 256, 1 + random.below(3)));
    end
    while (send_queue[0].size() != 0) cycles(16);
    traffic[1] = null;
    wait_quiet();
    registers.read(ADDR_COUNT + 32 + CLASS_LOSS_AGED, aged_after);
    if (aged_after != aged_before) fail("steady reordering reported a loss");
    if (tails.with_class(0, CLASS_LOSS_AHEAD) + tails.with_class(0, CLASS_DUPLICATE) != 0)
      fail("steady reordering gave a loss or duplicate verdict");
    registers.log_check();

    // With the sweeper off an open gap is never reported
    registers.write(ADDR_CTRL, 32'h2);
    send(0, packet(0, 3, 2, 0, 1));
    send(0, packet(0, 3, 2, 2, 1));
    wait_quiet();
    cycles(24 * TICK_CYCLES + SWEEP_SPAN + 200);
    registers.read(ADDR_COUNT + 32 + CLASS_LOSS_AGED, aged_after);
    if (aged_after != aged_before) fail("sweeper reported a loss while disabled");
    send(0, packet(0, 3, 2, 1, 1));
    wait_quiet();
    tails.expect_verdict(0, 3, 2, 1, VERDICT_PASS);
    registers.write(ADDR_CTRL, 32'h3);
    sweep_every_bank();
    sweep_meets_header();
    registers.write(ADDR_LOSS_LIMIT, 'h800);
  endtask

  // On every bank, a window with one bit at each place in turn, so that the sweeper reports losses of 1 to 8 and
  // advances over the bit, and a full window, which it advances over whole. Sixteen streams a round keep the
  // records within the log. Rounds alternate between rows 128 apart, half a sweep, so that a round's rows usually
  // lie ahead of the sweepers.
  task automatic sweep_every_bank();
    int port_of[16];
    int initiator_of[16];
    int id_of[16];
    int first_of[16];
    int next_of[16];
    int streams;
    int bank;
    int place;
    longint deadline;
    logic [31:0] status;
    int e;
    if (model.open_gaps.size() != 0) fail("bench: a gap is open before the sweeps of every bank");
    registers.write(ADDR_LOSS_LIMIT, 20);
    registers.write(ADDR_LOG_MASK, 1 << CLASS_LOSS_AGED);
    for (int round = 0; 16 * round < 9 * num_banks; round++) begin
      streams = 0;
      for (int k = 16 * round; k < 16 * round + 16 && k < 9 * num_banks; k++) begin
        bank = k % num_banks;
        place = k / num_banks;
        port_of[streams] = (bank + place) % 2;
        initiator_of[streams] = bank + num_banks * 2 * (round % 2);
        id_of[streams] = 32 + 9 * (round / 2) + place;
        e = random.below(256);
        first_of[streams] = e;
        send(port_of[streams], packet(port_of[streams], initiator_of[streams], id_of[streams], (e + 255) % 256, 1));
        if (place < 8) begin
          send(port_of[streams], packet(port_of[streams], initiator_of[streams], id_of[streams], (e + 1 + place) % 256,
                                        1));
          next_of[streams] = e + place + 2;
        end else begin
          for (int j = 1; j <= 8; j++)
            send(port_of[streams], packet(port_of[streams], initiator_of[streams], id_of[streams], (e + j) % 256, 1));
          next_of[streams] = e + 9;
        end
        streams++;
      end
      wait_quiet();
      deadline = 0;
      for (int k = 0; k < streams; k++) begin
        if (!model.entries[initiator_of[k]][id_of[k]].gap_open) fail("bench: window bits did not open a gap");
        if (model.sweep_deadline(initiator_of[k], id_of[k]) > deadline)
          deadline = model.sweep_deadline(initiator_of[k], id_of[k]);
      end

      // Wait for every record, or the model's last deadline
      forever begin
        registers.read(ADDR_STATUS, status);
        if (status[12:8] >= streams || edge_count > deadline + 64) break;
        cycles(48);
      end
      registers.log_check();

      // Every number from the first lost one up: duplicates, until the one after the window passes
      for (int k = 0; k < streams; k++) begin
        for (int number = first_of[k]; number <= next_of[k]; number++)
          send(port_of[k], packet(port_of[k], initiator_of[k], id_of[k], number % 256, 1));
      end
    end
    wait_quiet();
    registers.write(ADDR_LOG_MASK, 'h07FF);
  endtask

  // A header and the sweeper on one entry, on every bank. Gaps open under a high LOSS_LIMIT, which then drops below
  // their age shortly before their rows are swept, so each must be reported at that sweep. Stream X keeps its gap
  // start through an in-window header that follows another stream's update in the bank, and stream Y takes
  // duplicates all around its sweep, so that a header of Y makes the bank's last update before the sweep.
  task automatic sweep_meets_header();
    logic [31:0] rdata;
    bit error;
    longint start;
    longint swept;
    longint due;
    longint sweep_x;
    int row_x;
    int row_y;
    int first_aged;
    bit fresh;
    int port;
    int initiator_x[$];
    int initiator_y[$];

    if (model.open_gaps.size() != 0) fail("bench: a gap is open before the sweeps that meet headers");
    registers.write(ADDR_LOSS_LIMIT, 4000);
    registers.write(ADDR_LOG_MASK, 0);

    // Sweep time of row 64: once the limit drops, every bank reports its gap on that row, and the first report
    // raises err_irq a few cycles after the earliest of those sweeps
    for (int b = 0; b < num_banks; b++) begin
      send(b % 2, packet(b % 2, b + num_banks, 0, 0, 1));
      send(b % 2, packet(b % 2, b + num_banks, 0, 2, 1));
    end
    wait_quiet();
    cycles(12 * TICK_CYCLES);
    first_aged = model.counters[SOURCE_SWEEPER][CLASS_LOSS_AGED];
    registers.write(ADDR_IRQ_STATUS, 1 << CLASS_LOSS_AGED);
    registers.write(ADDR_IRQ_ENABLE, 1 << CLASS_LOSS_AGED);
    irq_rise_edge = -1;
    registers.write(ADDR_LOSS_LIMIT, 10);
    start = edge_count;
    while (irq_rise_edge < 0 && edge_count < start + SWEEP_SPAN) cycles(1);
    if (irq_rise_edge < 0) fail("gaps on row 64 were never reported");
    swept = irq_rise_edge;
    forever begin
      registers.read(ADDR_COUNT + 32 + CLASS_LOSS_AGED, rdata);
      if (rdata >= first_aged + num_banks || edge_count > start + 2 * SWEEP_SPAN) break;
      cycles(32);
    end
    for (int b = 0; b < num_banks; b++)
      if (!model.sweep_seen(b + num_banks, 0, bench_cycle)) fail("bench: a gap on row 64 was not open");
    registers.check(ADDR_COUNT + 32 + CLASS_LOSS_AGED);
    registers.write(ADDR_IRQ_ENABLE, 0);
    registers.write(ADDR_IRQ_STATUS, 1 << CLASS_LOSS_AGED);
    registers.write(ADDR_LOSS_LIMIT, 4000);

    // Rows X and X+1, on streams not yet seen in any bank, whose sweep comes soonest after 1,300 cycles from now.
    // Stream Z is on row 66.
    for (int b = 0; b < num_banks; b++) if (model.entries[b + num_banks][2].valid) fail("bench: stream Z already seen");
    row_x = -1;
    sweep_x = 0;
    for (int delta = 3; delta < 255; delta++) begin
      due = swept + 16 * delta;
      while (due < edge_count + 1300) due += 4096;
      fresh = 1'b1;
      for (int b = 0; b < num_banks; b++) begin
        for (int r = 64 + delta; r <= 65 + delta; r++)
          if (model.entries[b + num_banks * ((r % 256) / 64)][r % 64].valid) fresh = 1'b0;
      end
      if (fresh && (row_x < 0 || due < sweep_x)) begin
        row_x = (64 + delta) % 256;
        sweep_x = due;
      end
    end
    if (row_x < 0) fail("bench: no fresh rows for the sweeps that meet headers");
    row_y = (row_x + 1) % 256;
    for (int b = 0; b < num_banks; b++) begin
      initiator_x.push_back(b + num_banks * (row_x / 64));
      initiator_y.push_back(b + num_banks * (row_y / 64));
    end

    // X and Y open their gaps 1,200 cycles before X is swept, and Z starts in order
    while (edge_count < sweep_x - 1200) cycles(1);
    for (int b = 0; b < num_banks; b++) begin
      port = b % 2;
      send(port, packet(port, b + num_banks, 2, 100, 1));
      send(port, packet(port, initiator_x[b], row_x % 64, 0, 1));
      send(port, packet(port, initiator_x[b], row_x % 64, 2, 1));
      send(port, packet(port, initiator_y[b], row_y % 64, 0, 1));
      send(port, packet(port, initiator_y[b], row_y % 64, 2, 1));
    end

    // 350 cycles before X is swept, Z's next header and then X's in-window header, which keeps X's start
    while (edge_count < sweep_x - 350) cycles(1);
    for (int b = 0; b < num_banks; b++) begin
      port = b % 2;
      send(port, packet(port, b + num_banks, 2, 101, 1));
      send(port, packet(port, initiator_x[b], row_x % 64, 3, 1));
    end
    cycles(24);

    // 40 ticks is below the age of X's and Y's gaps at their sweeps, about 75 ticks, and above the 22 ticks since
    // Z's header. Only the block takes the new limit for now, because the model refuses headers on a gap that it
    // may see swept, and Y's duplicates below leave with the same verdict whatever the sweeper does.
    registers.access(1'b1, ADDR_LOSS_LIMIT, 40, rdata, error);

    // Y's duplicates, a bank at a time on each port, from 48 cycles before Y's sweep to 48 after
    while (edge_count < sweep_x + 16 - 48) cycles(1);
    for (int k = 0; k < 12; k++) begin
      for (int b = 0; b < num_banks; b++) send(b % 2, packet(b % 2, initiator_y[b], row_y % 64, 2, 1));
    end
    wait_quiet();
    while (edge_count < sweep_x + 16 + 100) cycles(1);

    // Every X and Y gap was reported at its sweep
    void'(model.write_apply(ADDR_LOSS_LIMIT, 40));
    first_aged = model.counters[SOURCE_SWEEPER][CLASS_LOSS_AGED];
    for (int b = 0; b < num_banks; b++) begin
      if (!model.sweep_seen(initiator_x[b], row_x % 64, bench_cycle) ||
          !model.sweep_seen(initiator_y[b], row_y % 64, bench_cycle))
        fail("bench: a gap that meets a header was not open");
    end
    registers.read(ADDR_COUNT + 32 + CLASS_LOSS_AGED, rdata);
    if (rdata != model.counters[SOURCE_SWEEPER][CLASS_LOSS_AGED])
      fail($sformatf("%0d of %0d gaps reported at the first sweep after LOSS_LIMIT dropped below their age",
                     rdata - first_aged, 2 * num_banks));

    // The numbers reported lost are duplicates now
    for (int b = 0; b < num_banks; b++) begin
      port = b % 2;
      send(port, packet(port, initiator_x[b], row_x % 64, 1, 1));
      send(port, packet(port, initiator_y[b], row_y % 64, 1, 1));
    end
    wait_quiet();
    registers.write(ADDR_LOG_MASK, 'h07FF);
  endtask

  // Sequence cases on one port, over initiators of its own parity
  task automatic sequence_cases(input int p, input int base);
    int s;
    int e;

    // Busy stream: 10 is lost, 11 to 18 fill the window, 19 reports it once
    for (int k = 0; k <= 30; k++) begin
      if (k != 10) send(p, packet(p, base, 12, k, 1 + k % 3));
      send(p, packet(p, base + 2, 1, k, 1));
    end

    // Duplicate behind the window and in it
    send_run(p, base + 4, 7, 0, 50, 1);
    send(p, packet(p, base + 4, 7, 40, 1));
    send(p, packet(p, base + 4, 7, 49, 2));
    send(p, packet(p, base + 4, 7, 50, 1));
    send_run(p, base + 4, 8, 0, 60, 1);
    send(p, packet(p, base + 4, 8, 62, 1));
    send(p, packet(p, base + 4, 8, 62, 3));
    send(p, packet(p, base + 4, 8, 60, 1));
    send(p, packet(p, base + 4, 8, 61, 1));
    send(p, packet(p, base + 4, 8, 63, 1));

    // Ahead of the window: 22 lost, 119 lost at the far edge, and 128 ahead is behind. The numbers between
    // the old window and the new header stay in the window and pass.
    send_run(p, base + 4, 9, 0, 70, 1);
    send(p, packet(p, base + 4, 9, 100, 1));
    send_run(p, base + 4, 9, 92, 8, 1);
    send(p, packet(p, base + 4, 9, 101, 1));
    send_run(p, base + 4, 10, 0, 10, 1);
    send(p, packet(p, base + 4, 10, 137, 1));
    send_run(p, base + 4, 10, 129, 8, 1);
    send(p, packet(p, base + 4, 10, 138, 1));
    send_run(p, base + 4, 11, 0, 10, 1);
    send(p, packet(p, base + 4, 11, 138, 1));
    send(p, packet(p, base + 4, 11, 10, 1));

    // Ahead with window bits set: 10 and 11 lost, 12 and 13 kept
    send_run(p, base + 4, 12, 0, 10, 1);
    send(p, packet(p, base + 4, 12, 12, 1));
    send(p, packet(p, base + 4, 12, 13, 1));
    send(p, packet(p, base + 4, 12, 22, 1));
    send_run(p, base + 4, 12, 14, 8, 1);
    send(p, packet(p, base + 4, 12, 23, 1));

    // Sequence wrap
    send_run(p, base + 6, 13, 250, 12, 2);

    // Failing packets still move their stream
    send_run(p, base + 6, 14, 0, 5, 1);
    begin
      e2ec_packet made;
      made = packet(p, base + 6, 14, 5, 2);
      made.crc_flip_flit = 1;
      made.crc_flip_bit = 7;
      send(p, made);
      send(p, packet(p, base + 6, 14, 6, 1));
      made = packet(p, base + 6, 14, 7, 1);
      made.route = made.route ^ 10'h200;
      send(p, made);
      send(p, packet(p, base + 6, 14, 8, 1));
      made = packet(p, base + 6, 14, 9, 1);
      made.header_tail_mark = 1'b1;
      send(p, made);
      send(p, packet(p, base + 6, 14, 10, 1));
    end
  endtask

  task automatic sequence_expect(input int p, input int base);
    tails.expect_verdict(p, base, 12, 0, VERDICT_PASS_RESYNC);
    for (int k = 1; k <= 9; k++) tails.expect_verdict(p, base, 12, k, VERDICT_PASS);
    for (int k = 11; k <= 18; k++) tails.expect_verdict(p, base, 12, k, VERDICT_PASS);
    tails.expect_verdict(p, base, 12, 19, VERDICT_PASS_LOSS, 1);
    for (int k = 20; k <= 30; k++) tails.expect_verdict(p, base, 12, k, VERDICT_PASS);
    tails.expect_verdict(p, base + 4, 7, 40, 4'd15);
    tails.expect_verdict(p, base + 4, 7, 49, 4'd15);
    tails.expect_verdict(p, base + 4, 7, 50, VERDICT_PASS);
    tails.expect_verdict(p, base + 4, 8, 62, 4'd15);
    tails.expect_verdict(p, base + 4, 8, 63, VERDICT_PASS);
    tails.expect_verdict(p, base + 4, 9, 100, VERDICT_PASS_LOSS, 22);
    for (int k = 92; k <= 101; k++) if (k != 100) tails.expect_verdict(p, base + 4, 9, k, VERDICT_PASS);
    tails.expect_verdict(p, base + 4, 10, 137, VERDICT_PASS_LOSS, 119);
    for (int k = 129; k <= 138; k++) if (k != 137) tails.expect_verdict(p, base + 4, 10, k, VERDICT_PASS);
    tails.expect_verdict(p, base + 4, 11, 138, 4'd15);
    tails.expect_verdict(p, base + 4, 11, 10, VERDICT_PASS);
    tails.expect_verdict(p, base + 4, 12, 22, VERDICT_PASS_LOSS, 2);
    tails.expect_verdict(p, base + 4, 12, 23, VERDICT_PASS);
    for (int k = 251; k < 262; k++) tails.expect_verdict(p, base + 6, 13, k % 256, VERDICT_PASS);
    tails.expect_verdict(p, base + 6, 14, 5, 4'd12);
    tails.expect_verdict(p, base + 6, 14, 6, VERDICT_PASS);
    tails.expect_verdict(p, base + 6, 14, 7, 4'd13);
    tails.expect_verdict(p, base + 6, 14, 8, VERDICT_PASS);
    tails.expect_verdict(p, base + 6, 14, 9, VERDICT_FAIL_FRAMING);
    tails.expect_verdict(p, base + 6, 14, 10, VERDICT_PASS);
  endtask

  // One case of the update rules: the window a stream holds when a header arrives d numbers past its expected one
  typedef struct {
    int distance;
    int window;
  } window_case_t;

  function automatic window_case_t window_case(int distance, int window);
    window_case_t made;
    made.distance = distance;
    made.window = window & 'hFF;
    return made;
  endfunction

  // Cases whose lost count is read back from the log, and the rest. Above the start of the advance every case has
  // one hole, at each place in turn, so that the advance stops there and runs of every length are crossed.
  function automatic void window_cases(ref window_case_t logged[$], ref window_case_t quiet[$]);
    int lows[$];
    int count;
    int low;
    int high;
    logged.delete();
    quiet.delete();

    // At the expected number
    for (int length = 0; length <= 8; length++) quiet.push_back(window_case(0, 'hFF & ~(1 << length)));

    // Nine ahead, where the header's own bit continues the run
    for (int length = 0; length <= 8; length++) begin
      if (length == 0 || length == 8) logged.push_back(window_case(9, 'hFF & ~(1 << length)));
      else quiet.push_back(window_case(9, 'hFF & ~(1 << length)));
    end

    // 10 to 17 ahead: the bits below the shift set the lost count (none, all, and all but the lowest one to three)
    for (int n = 1; n <= 8; n++) begin
      lows.delete();
      lows.push_back(0);
      lows.push_back((1 << n) - 1);
      for (int cleared = 1; cleared <= 3 && cleared < n; cleared++)
        lows.push_back(((1 << n) - 1) & ~((1 << cleared) - 1));
      count = (9 - n > lows.size()) ? 9 - n : lows.size();
      for (int k = 0; k < count; k++) begin
        low = lows[k % lows.size()];
        high = ('hFF & ~((1 << n) - 1)) & ~(1 << (n + k % (9 - n)));
        if (k < lows.size()) logged.push_back(window_case(9 + n, low | high));
        else quiet.push_back(window_case(9 + n, low | high));
      end
    end

    // Past the window, with 8, 7, 6, 5, 4 and no received numbers passed over
    logged.push_back(window_case(18, 'hFF));
    logged.push_back(window_case(19, 'hFE));
    logged.push_back(window_case(40, 'hFC));
    logged.push_back(window_case(77, 'hF8));
    logged.push_back(window_case(100, 'hA5));
    logged.push_back(window_case(127, 'h00));
  endfunction

  // Every case on its own stream in every bank, the streams interleaved and each case on alternate ports. A stream
  // resynchronizes at e-1, receives its window, takes the header at e+d, and then gets every number from the
  // bottom of its new window to one past the header, so that it ends in order with its gap closed.
  task automatic window_send(input window_case_t list[$], input int index_base);
    int seqs[$];
    int first[$];
    int length[$];
    int port_of[$];
    int initiator_of[$];
    int id_of[$];
    int e;
    int bottom;
    int longest;
    foreach (list[c]) begin
      for (int b = 0; b < num_banks; b++) begin
        port_of.push_back((index_base + c + b) % 2);
        initiator_of.push_back(b + 2 * num_banks + num_banks * port_of[$]);
        id_of.push_back((index_base + c) / 2);
        first.push_back(seqs.size());
        e = random.below(256);
        seqs.push_back(e + 255);
        for (int k = 0; k < 8; k++) if (list[c].window[k]) seqs.push_back(e + 1 + k);
        seqs.push_back(e + list[c].distance);
        bottom = (list[c].distance == 0) ? e + 1 : e + list[c].distance - 8;
        for (int k = 0; k < 10; k++) seqs.push_back(bottom + k);
        length.push_back(seqs.size() - first[$]);
      end
    end
    longest = 0;
    foreach (length[k]) if (length[k] > longest) longest = length[k];
    for (int step = 0; step < longest; step++) begin
      foreach (first[k]) begin
        if (step < length[k])
          send(port_of[k], packet(port_of[k], initiator_of[k], id_of[k], seqs[first[k] + step] % 256, 1));
      end
    end
  endtask

  // Headers of one stream: a resynchronization so that it expects first, the window bits given, the probes, then
  // every number that its window still lacks and nine more in order, which show any bit or number left wrong
  function automatic void distance_stream(input e2ec_model planner, input int initiator, input int id,
                                          input int first, input int window, input int probes[$], ref int seqs[$]);
    logic [NUM_CLASSES-1:0] classes;
    int lost;
    int next;

    seqs.push_back((first + 255) % 256);
    for (int k = 0; k < 8; k++) if (window[k]) seqs.push_back((first + 1 + k) % 256);
    foreach (probes[k]) seqs.push_back((first + probes[k]) % 256);
    foreach (seqs[k]) planner.sequence_update(0, initiator, id, seqs[k], 0, classes, lost);

    while (planner.entries[initiator][id].window != 0) begin
      next = planner.entries[initiator][id].expected;
      seqs.push_back(next);
      planner.sequence_update(0, initiator, id, next, 0, classes, lost);
    end
    next = planner.entries[initiator][id].expected;
    for (int k = 0; k < 9; k++) seqs.push_back((next + k) % 256);
  endfunction

  // Headers k-2^b ahead of the expected number, for every case boundary k from 0 to 17 and every bit b, on streams
  // that expect a number whose low seven bits are ones, so that seq-expected borrows through all of them. Headers
  // behind the window come on an empty window, and each one from 0 to 15 ahead on its own stream with every other
  // window bit set. Every bank takes them twice: on initiator b with each stream's headers back to back, so that each
  // header finds its stream's previous update not yet written, and on initiator b+num_banks with the streams of
  // each bank interleaved.
  task automatic distance_cases();
    e2ec_model planner;
    bit taken[256];
    int behind[$];
    int twice[$];
    int probe[$];
    int stream[$];
    int seqs[$];
    int first[$];
    int length[$];
    int port_of[$];
    int initiator_of[$];
    int id_of[$];
    int d;
    int window;
    int streams;
    int longest;
    planner = new(model.num_initiators, 0);

    foreach (taken[k]) taken[k] = 1'b0;
    for (int b = 1; b <= 7; b++) begin
      for (int k = 0; k <= 17; k++) begin
        d = (k - (1 << b) + 256) % 256;
        if (d >= 128 && !taken[d]) behind.push_back(d);
        taken[d] = 1'b1;
      end
    end

    // Back to back, every probe comes twice, because the header after a sweeper slot finds the sweep's update in
    // the bank and not its stream's. A port that keeps one bank busy meets that slot after every seventh header, so
    // the two copies of a probe that moves its stream stand a number of headers apart that is not a multiple of
    // seven.
    foreach (behind[k]) begin
      twice.push_back(behind[k]);
      twice.push_back(behind[k]);
    end
    for (int interleaved = 0; interleaved < 2; interleaved++) begin
      streams = interleaved ? 18 : 33;
      for (int bank = 0; bank < num_banks; bank++) begin
        for (int s = 0; s < streams; s++) begin
          port_of.push_back(bank % 2);
          initiator_of.push_back(bank + num_banks * interleaved);
          id_of.push_back(16 + s);
          first.push_back(seqs.size());
          stream.delete();
          if (s >= streams - 1 - interleaved) begin
            distance_stream(planner, initiator_of[$], id_of[$], (s == 17) ? 255 : 127, 0,
                            interleaved ? behind : twice, stream);
          end else begin
            d = interleaved ? s : s / 2;
            probe = {d};
            window = (d >= 1 && d <= 8) ? 'hFF & ~(1 << (d - 1)) : 'hFF;
            distance_stream(planner, initiator_of[$], id_of[$], 127, window, probe, stream);
            if (!interleaved && s % 2 == 0 && stream.size() % 7 == 0) stream.push_back((stream[$] + 1) % 256);
          end
          foreach (stream[k]) seqs.push_back(stream[k]);
          length.push_back(stream.size());
        end
      end
    end

    // Back to back, a stream at a time
    foreach (first[k]) begin
      if (initiator_of[k] >= num_banks) continue;
      for (int step = 0; step < length[k]; step++)
        send(port_of[k], packet(port_of[k], initiator_of[k], id_of[k], seqs[first[k] + step], 1));
    end
    wait_quiet();

    // Interleaved, a step of every stream in turn
    longest = 0;
    foreach (length[k]) if (length[k] > longest) longest = length[k];
    for (int step = 0; step < longest; step++) begin
      foreach (first[k]) begin
        if (initiator_of[k] < num_banks || step >= length[k]) continue;
        send(port_of[k], packet(port_of[k], initiator_of[k], id_of[k], seqs[first[k] + step], 1));
      end
    end
    wait_quiet();
    registers.counters_check();
  endtask

  task automatic test_sequence();
    window_case_t logged[$];
    window_case_t quiet[$];
    window_case_t batch[$];
    int per_batch;
    program_routes();
    tails.forget();
    sequence_cases(0, 0);
    sequence_cases(1, 1);
    wait_quiet();
    sequence_expect(0, 0);
    sequence_expect(1, 1);
    if (tails.with_class(0, CLASS_LOSS_AHEAD) != 4) fail("port 0 loss reported other than once per case");

    // The same with every class logged and both ports back to back on shared banks
    registers.write(ADDR_LOG_MASK, 32'h3FFF);
    registers.log_check();
    tails.forget();
    bubble_pct[0] = 20;
    sequence_cases(0, 8);
    sequence_cases(1, 9);
    wait_quiet();
    sequence_expect(0, 8);
    sequence_expect(1, 9);
    bubble_pct[0] = 0;
    registers.log_check();

    // Window cases on every bank, with only LOSS_AHEAD logged and the log emptied before it can fill
    window_cases(logged, quiet);
    registers.write(ADDR_LOG_MASK, 1 << CLASS_LOSS_AHEAD);
    per_batch = LOG_DEPTH / num_banks;
    for (int c = 0; c < logged.size(); c += per_batch) begin
      batch.delete();
      for (int k = c; k < c + per_batch && k < logged.size(); k++) batch.push_back(logged[k]);
      window_send(batch, c);
      wait_quiet();
      registers.log_check();
    end
    registers.write(ADDR_LOG_MASK, 0);
    window_send(quiet, logged.size());
    wait_quiet();
    distance_cases();
    registers.write(ADDR_LOG_MASK, 32'h07FF);
  endtask

  // Header code, initiator, CRC, route, freshness and the interrupt outputs
  task automatic test_errors();
    e2ec_packet made;
    int stale_ages[$];
    int s;
    logic [31:0] word;

    // Isolated packets on port 0: exact flit latency
    isolated[0] = 1'b1;
    s = 0;
    for (int k = 0; k < 24; k++) begin
      made = packet(0, 6, 1, s, (k < 16) ? 1 + k % 4 : 5 + (k % 4) * 4);
      s++;
      made.gap_before = 23 + k % 7;
      send(0, made);
    end
    wait_quiet();
    isolated[0] = 1'b0;
    if (best_tail != 8)
      fail($sformatf("best tail of an isolated short packet left %0d cycles after its header, the pipeline gives 8",
                     best_tail));

    // Corrected headers: data bits and check bits
    tails.forget();
    for (int j = 0; j < 64; j += 3) begin
      made = packet(0, 6, 1, s, 1 + j % 3);
      s++;
      made.header_flip[j] = 1'b1;
      send(0, made);
    end
    for (int k = 0; k < 8; k++) begin
      made = packet(1, 7, 1, k + 1, 1);
      made.check_flip[k] = 1'b1;
      if (k == 0) send(1, packet(1, 7, 1, 0, 1));
      send(1, made);
    end
    made = packet(0, 6, 2, 77, 1);
    made.header_flip[63] = 1'b1;
    send(0, made);
    wait_quiet();
    tails.expect_verdict(0, 6, 1, s - 1, VERDICT_PASS_CORRECTED);
    tails.expect_verdict(1, 7, 1, 8, VERDICT_PASS_CORRECTED);
    tails.expect_verdict(0, 6, 2, 77, VERDICT_PASS_RESYNC);
    registers.write(ADDR_LOG_MASK, 32'h3FFF);
    made = packet(0, 6, 1, s, 1);
    s++;
    made.header_flip[50] = 1'b1;
    send(0, made);
    wait_quiet();
    registers.log_check();
    registers.write(ADDR_LOG_MASK, 32'h07FF);

    // Uncorrectable headers, one of them a damaged copy of the stream's next packet
    tails.forget();
    send_run(0, num_banks, 6, 0, 5, 1);
    made = packet(0, num_banks, 6, 5, 2);
    made.header_flip[3] = 1'b1;
    made.header_flip[20] = 1'b1;
    send(0, made);
    made = packet(0, num_banks, 6, 6, 1);
    made.header_flip[12] = 1'b1;
    made.check_flip[5] = 1'b1;
    send(0, made);
    made = packet(0, num_banks, 6, 6, 1);
    made.check_flip = 8'h81;
    send(0, made);
    send(0, packet(0, num_banks, 6, 5, 1));

    // Initiator out of range, whose row would alias a real stream of the same bank
    send_run(1, num_banks, 5, 0, 20, 1);
    made = packet(1, (model.num_initiators < 40) ? 40 : 41, 5, 20, 2);
    send(1, made);
    made = packet(1, 63, 5, 20, 1);
    send(1, made);
    made = packet(1, (model.num_initiators < 40) ? 40 : 41, 5, 20, 1);
    made.header_flip[1] = 1'b1;
    made.header_flip[44] = 1'b1;
    send(1, made);
    send(1, packet(1, num_banks, 5, 20, 1));
    wait_quiet();
    tails.expect_verdict(0, num_banks, 6, 5, VERDICT_PASS);
    tails.expect_verdict(1, num_banks, 5, 20, VERDICT_PASS);
    if (tails.with_class(0, CLASS_HEADER_UE) != 3) fail("three uncorrectable headers expected on port 0");
    if (tails.with_class(1, CLASS_INITIATOR) != 2) fail("two initiators out of range expected on port 1");

    // CRC damage in the header payload, a data flit and the CRC field
    tails.forget();
    send(0, packet(0, 10, 3, 0, 1));
    for (int k = 0; k < 6; k++) begin
      made = packet(0, 10, 3, k + 1, 3);
      made.crc_flip_flit = (k < 2) ? 0 : (k < 4) ? 2 : 3;
      made.crc_flip_bit = (k < 2) ? 64 + 30 * k : (k < 4) ? 17 + 90 * (k - 2) : 96 + 31 * (k - 4);
      send(0, made);
    end
    send(0, packet(0, 10, 3, 7, 1));
    wait_quiet();
    for (int k = 1; k <= 6; k++) tails.expect_verdict(0, 10, 3, k, 4'd12);
    tails.expect_verdict(0, 10, 3, 7, VERDICT_PASS);

    // Route table per port
    tails.forget();
    registers.write(ADDR_ROUTE + 6, 32'h155);
    registers.write(ADDR_ROUTE + 64 + 6, 32'h2AA);
    registers.check(ADDR_ROUTE + 6);
    registers.check(ADDR_ROUTE + 64 + 6);
    made = packet(0, 6, 4, 0, 1);
    made.route = 'h154;
    send(0, made);
    send(0, packet(0, 6, 4, 1, 1));
    made = packet(1, 6, 9, 0, 1);
    made.route = 'h155;
    send(1, made);
    send(1, packet(1, 6, 9, 1, 1));
    wait_quiet();
    tails.expect_verdict(0, 6, 4, 0, 4'd13);
    tails.expect_verdict(0, 6, 4, 1, VERDICT_PASS);
    tails.expect_verdict(1, 6, 9, 0, 4'd13);
    tails.expect_verdict(1, 6, 9, 1, VERDICT_PASS);

    // Every initiator's route on both ports, right and with one bit wrong
    program_routes();
    tails.forget();
    for (int i = 0; i < model.num_initiators; i++) begin
      for (int p = 0; p < 2; p++) begin
        send(p, packet(p, i, 20 + p, 0, 1));
        made = packet(p, i, 20 + p, 1, 1);
        made.route = made.route ^ (1 << (i % 10));
        send(p, made);
        send(p, packet(p, i, 20 + p, 2, 1));
      end
    end
    wait_quiet();
    for (int i = 0; i < model.num_initiators; i++) begin
      for (int p = 0; p < 2; p++) begin
        tails.expect_verdict(p, i, 20 + p, 1, 4'd13);
        tails.expect_verdict(p, i, 20 + p, 2, VERDICT_PASS);
      end
    end

    // Stored parity error through ROUTE_INJECT, which is fatal after reset
    tails.forget();
    registers.write(ADDR_ROUTE_INJECT, 1);
    registers.write(ADDR_ROUTE + 64 + 9, 32'h0F0);
    registers.write(ADDR_ROUTE_INJECT, 0);
    registers.check(ADDR_ROUTE + 64 + 9);
    registers.read(ADDR_ROUTE + 64 + 9, word);
    if (word[10] != ~(^word[9:0])) fail("ROUTE_INJECT did not invert the stored parity");
    send(1, packet(1, 9, 2, 0, 1));
    made = packet(1, 9, 2, 1, 1);
    made.route = 'h0F1;
    send(1, made);
    wait_quiet();
    tails.expect_verdict(1, 9, 2, 0, 4'd13);
    tails.expect_verdict(1, 9, 2, 1, 4'd13);
    cycles(20);
    if (err_fatal !== 1'b1) fail("route parity error did not raise err_fatal");
    registers.check(ADDR_FATAL_STATUS);
    registers.write(ADDR_ROUTE + 64 + 9, 32'h0F0);
    send(1, packet(1, 9, 2, 2, 1));
    registers.write(ADDR_FATAL_STATUS, 1 << CLASS_ROUTE_PARITY);
    wait_quiet();
    tails.expect_verdict(1, 9, 2, 2, VERDICT_PASS);
    cycles(20);
    if (err_fatal !== 1'b0) fail("err_fatal stayed high after FATAL_STATUS was cleared");

    // Freshness around STALE_LIMIT, with headers launched mid-tick so that the age is exact
    tails.forget();
    registers.write(ADDR_STALE_LIMIT, 100);
    stale_ages = {0, 100, 101, 99, 4000, 3, 102, 100, 2000};
    s = 0;
    foreach (stale_ages[k]) begin
      made = packet(0, 11, 1, s, 1);
      s++;
      made.age = stale_ages[k];
      made.timed = 1'b1;
      send(0, made);
    end
    wait_quiet();
    for (int k = 0; k < stale_ages.size(); k++)
      tails.expect_verdict(0, 11, 1, k, (stale_ages[k] > 100) ? 4'd14 : (k == 0) ? VERDICT_PASS_RESYNC : VERDICT_PASS);
    registers.write(ADDR_CTRL, 32'h1);
    made = packet(0, 11, 1, s, 1);
    s++;
    made.age = 900;
    send(0, made);
    wait_quiet();
    tails.expect_verdict(0, 11, 1, s - 1, VERDICT_PASS);
    registers.write(ADDR_CTRL, 32'h3);
    registers.write(ADDR_STALE_LIMIT, 0);
    made = packet(0, 11, 1, s, 1);
    s++;
    made.age = 0;
    made.timed = 1'b1;
    send(0, made);
    made = packet(0, 11, 1, s, 1);
    s++;
    made.age = 1;
    made.timed = 1'b1;
    send(0, made);
    wait_quiet();
    tails.expect_verdict(0, 11, 1, s - 2, VERDICT_PASS);
    tails.expect_verdict(0, 11, 1, s - 1, 4'd14);
    // The age is taken modulo 4096, so a timestamp one tick ahead is 4095 ticks old
    registers.write(ADDR_STALE_LIMIT, 'hFFF);
    made = packet(0, 11, 1, s, 1);
    s++;
    made.age = 4095;
    made.timed = 1'b1;
    send(0, made);
    wait_quiet();
    tails.expect_verdict(0, 11, 1, s - 1, VERDICT_PASS);
    registers.write(ADDR_STALE_LIMIT, 'hFFE);
    made = packet(0, 11, 1, s, 1);
    s++;
    made.age = 4095;
    made.timed = 1'b1;
    send(0, made);
    wait_quiet();
    tails.expect_verdict(0, 11, 1, s - 1, 4'd14);
    registers.write(ADDR_STALE_LIMIT, 'hFFF);
    registers.log_check();

    // err_irq follows IRQ_STATUS and IRQ_ENABLE, err_fatal follows FATAL_STATUS
    registers.write(ADDR_IRQ_STATUS, 32'h3FFF);
    registers.write(ADDR_FATAL_STATUS, 32'h3FFF);
    registers.write(ADDR_IRQ_ENABLE, 1 << CLASS_CRC);
    cycles(20);
    if (err_irq !== 1'b0 || err_fatal !== 1'b0) fail("error outputs high with status cleared");
    made = packet(1, 12, 1, 0, 2);
    made.crc_flip_flit = 1;
    send(1, made);
    wait_quiet();
    if (err_irq !== 1'b1) fail("CRC error with its interrupt enabled did not raise err_irq");
    if (err_fatal !== 1'b0) fail("CRC error raised err_fatal while not fatal");
    registers.write(ADDR_IRQ_ENABLE, 1 << CLASS_ROUTE);
    cycles(20);
    if (err_irq !== 1'b0) fail("err_irq stayed high after its class was disabled");
    registers.write(ADDR_IRQ_ENABLE, 1 << CLASS_CRC);
    cycles(20);
    if (err_irq !== 1'b1) fail("err_irq did not return with its class enabled again");
    registers.write(ADDR_IRQ_STATUS, 1 << CLASS_CRC);
    cycles(20);
    if (err_irq !== 1'b0) fail("err_irq stayed high after IRQ_STATUS was cleared");
    registers.write(ADDR_FATAL_ENABLE, 1 << CLASS_CRC);
    made = packet(1, 12, 1, 1, 1);
    made.crc_flip_flit = 0;
    made.crc_flip_bit = 100;
    send(1, made);
    wait_quiet();
    if (err_fatal !== 1'b1 || err_irq !== 1'b1) fail("fatal CRC class did not raise err_fatal and err_irq");
    registers.check(ADDR_FATAL_STATUS);
    registers.write(ADDR_FATAL_STATUS, 1 << CLASS_CRC);
    registers.write(ADDR_IRQ_STATUS, 1 << CLASS_CRC);
    registers.write(ADDR_FATAL_ENABLE, 32'h0048);
    registers.write(ADDR_IRQ_ENABLE, 0);
    cycles(20);
    if (err_fatal !== 1'b0 || err_irq !== 1'b0) fail("error outputs stayed high after clearing");
  endtask

  // Marks against the flit count, stray flits, and damaged marks among good packets
  task automatic framing_cases(input int p, input int base);
    e2ec_packet made;

    send_run(p, base, 1, 0, 2, 2);

    // Header with the tail mark
    made = packet(p, base, 1, 2, 1);
    made.header_tail_mark = 1'b1;
    send(p, made);
    send(p, packet(p, base, 1, 3, 1));

    // Stray tail and stray data between packets
    send(p, raw_packet(1, 1'b1));
    send(p, raw_packet(2, 1'b0));
    send(p, packet(p, base, 1, 4, 2));

    // Count runs out on a flit without the tail mark, then two stray flits follow
    made = packet(p, base, 1, 5, 5);
    made.count_field = 2;
    send(p, made);
    send(p, packet(p, base, 1, 6, 1));

    // Count runs out on a flit with the head mark
    made = packet(p, base, 1, 7, 3);
    made.tail_head_mark = 1'b1;
    send(p, made);
    send(p, packet(p, base, 1, 8, 1));

    // Tail mark before the count runs out
    made = packet(p, base, 1, 9, 3);
    made.count_field = 6;
    send(p, made);
    send(p, packet(p, base, 1, 10, 1));

    // Head mark inside a packet
    made = packet(p, base, 1, 11, 4);
    made.head_mark_at = 2;
    send(p, made);
    send(p, packet(p, base, 1, 12, 1));

    // Uncorrectable header: ends at its tail mark, or at the sixteenth data flit
    made = packet(p, base, 1, 13, 3);
    made.header_flip = 64'h0000_0000_0000_0300;
    send(p, made);
    send(p, packet(p, base, 1, 13, 1));
    made = packet(p, base, 1, 14, 17);
    made.count_field = 15;
    made.header_flip = 64'h0000_0000_0000_0011;
    send(p, made);
    send(p, packet(p, base, 1, 14, 1));

    // Cleared head mark and cleared tail mark in a stream of back-to-back packets
    send_run(p, base + 2, 2, 0, 3, 1);
    made = packet(p, base + 2, 2, 3, 2);
    made.drop_head_mark = 1'b1;
    send(p, made);
    send_run(p, base + 2, 2, 3, 3, 2);
    made = packet(p, base + 2, 2, 6, 3);
    made.drop_tail_mark = 1'b1;
    send(p, made);
    send_run(p, base + 2, 2, 7, 3, 1);
  endtask

  task automatic framing_expect(input int p, input int base);
    tails.expect_verdict(p, base, 1, 2, VERDICT_FAIL_FRAMING);
    tails.expect_verdict(p, base, 1, 3, VERDICT_PASS);
    tails.expect_verdict(p, base, 1, 4, VERDICT_PASS);
    tails.expect_verdict(p, base, 1, 5, VERDICT_FAIL_FRAMING);
    tails.expect_verdict(p, base, 1, 6, VERDICT_PASS);
    tails.expect_verdict(p, base, 1, 7, VERDICT_FAIL_FRAMING);
    tails.expect_verdict(p, base, 1, 8, VERDICT_PASS);
    tails.expect_verdict(p, base, 1, 9, VERDICT_FAIL_FRAMING);
    tails.expect_verdict(p, base, 1, 10, VERDICT_PASS);
    tails.expect_verdict(p, base, 1, 11, VERDICT_FAIL_FRAMING);
    tails.expect_verdict(p, base, 1, 12, VERDICT_PASS);
    tails.expect_verdict(p, base, 1, 13, VERDICT_PASS);
    tails.expect_verdict(p, base, 1, 14, VERDICT_PASS);
    for (int k = 3; k <= 9; k++)
      tails.expect_verdict(p, base + 2, 2, k, (k == 6) ? VERDICT_FAIL_FRAMING : VERDICT_PASS);
  endtask

  task automatic test_framing();
    registers.write(ADDR_LOG_MASK, 32'h3FFF);
    tails.forget();
    isolated[0] = 1'b1;
    framing_cases(0, 0);
    foreach (send_queue[0][k]) send_queue[0][k].gap_before = 30;
    wait_quiet();
    isolated[0] = 1'b0;
    framing_expect(0, 0);
    registers.log_check();

    // Both ports back to back, with bubbles and slow egress credits on port 1
    tails.forget();
    bubble_pct[1] = 25;
    return_delay_max[1] = 12;
    framing_cases(0, 8);
    framing_cases(1, 9);
    wait_quiet();
    framing_expect(0, 8);
    framing_expect(1, 9);
    registers.log_check();
    bubble_pct[1] = 0;
    return_delay_max[1] = 1;
    registers.write(ADDR_LOG_MASK, 32'h07FF);
  endtask

  // Credit faults, log overflow and counter saturation
  task automatic test_credit();
    logic [31:0] word;

    // Ingress overrun: egress held, so the buffer fills and stays full
    egress_hold[0] = 1'b1;
    send(0, raw_packet(40, 1'b0));
    while (send_queue[0].size() != 0 || flits_left[0].size() != 0 || switch_credits[0] != 0) begin
      cycles(1);
      if (switch_credits[0] == 0 && flits_left[0].size() != 0) break;
    end
    cycles(40);
    if (switch_credits[0] != 0 || flits_left[0].size() == 0) fail("bench: port 0 buffer did not fill");
    begin
      e2ec_packet made;
      made = raw_packet(3, 1'b0);
      made.overrun = 1'b1;
      flits_left[0].delete();
      send(0, made);
    end
    cycles(20);
    if (overrun_drops[0] != 3) fail($sformatf("bench: %0d overrun flits sent, 3 intended", overrun_drops[0]));
    egress_hold[0] = 1'b0;
    wait_quiet();
    registers.check(ADDR_COUNT + CLASS_CREDIT);

    // Egress overflow: pulses beyond 16 on an idle link
    extra_credits[1] = 3;
    wait_quiet();
    registers.check(ADDR_COUNT + 16 + CLASS_CREDIT);
    registers.log_check();

    // Log overflow: twenty stray flits, then a pop and two more
    for (int k = 0; k < 20; k++) send(1, raw_packet(1, k % 2));
    wait_quiet();
    registers.check(ADDR_STATUS);
    registers.check(ADDR_LOG_DROPPED);
    registers.check(ADDR_LOG_HEAD0);
    registers.check(ADDR_LOG_HEAD1);
    registers.write(ADDR_LOG_POP, 0);
    registers.check(ADDR_STATUS);
    send(0, raw_packet(1, 1'b1));
    send(0, raw_packet(1, 1'b0));
    wait_quiet();
    registers.check(ADDR_STATUS);
    registers.check(ADDR_LOG_DROPPED);
    registers.log_check();
    registers.write(ADDR_LOG_DROPPED, 32'hFFFF_FFFF);
    registers.check(ADDR_LOG_DROPPED);

    // Saturation: stray flits at full rate on port 0, credit overflow on every cycle of port 1
    registers.write(ADDR_IRQ_ENABLE, 1 << CLASS_CREDIT);
    stray_flood[0] = 65600;
    extra_credits[1] = 65600;

    // Counter reads while it counts every cycle: the value of some cycle within the access
    cycles(200);
    for (int k = 0; k < 10; k++) begin
      logic [15:0] low;
      logic [15:0] high;
      low = model.counters[0][CLASS_FRAMING];
      registers.read(ADDR_COUNT + CLASS_FRAMING, word);
      high = model.counters[0][CLASS_FRAMING];
      if (word + 2 < low || word > high + 4)
        fail($sformatf("FRAMING counter read %0d while the model counted from %0d to %0d", word, low, high));
      cycles(97);
    end

    // Status writes in the cycles of events. A class that is not fatal is never set by a write, and a bit cleared
    // by writing one in the cycle of a new event stays set, so both outputs stay high.
    for (int k = 0; k < 4; k++) registers.write(ADDR_FATAL_STATUS, 32'h3FFF);
    registers.check(ADDR_FATAL_STATUS);
    registers.write(ADDR_FATAL_ENABLE, (1 << CLASS_FRAMING) | 32'h0048);
    cycles(20);
    status_held = 1'b1;
    for (int k = 0; k < 6; k++) begin
      registers.write(ADDR_FATAL_STATUS, 1 << CLASS_FRAMING);
      registers.write(ADDR_IRQ_STATUS, 1 << CLASS_CREDIT);
    end
    status_held = 1'b0;
    registers.write(ADDR_FATAL_ENABLE, 32'h0048);
    registers.write(ADDR_FATAL_STATUS, 1 << CLASS_FRAMING);
    registers.check(ADDR_FATAL_STATUS);
    wait_quiet(200000);
    registers.check(ADDR_COUNT + CLASS_FRAMING);
    registers.check(ADDR_COUNT + 16 + CLASS_CREDIT);
    registers.check(ADDR_LOG_DROPPED);
    registers.read(ADDR_COUNT + CLASS_FRAMING, word);
    if (word != 32'hFFFF) fail("FRAMING counter of port 0 did not saturate");
    registers.read(ADDR_COUNT + 16 + CLASS_CREDIT, word);
    if (word != 32'hFFFF) fail("CREDIT counter of port 1 did not saturate");
    registers.read(ADDR_LOG_DROPPED, word);
    if (word != 32'hFFFF) fail("LOG_DROPPED did not saturate");
    registers.write(ADDR_COUNT + CLASS_FRAMING, 0);
    registers.write(ADDR_COUNT + 16 + CLASS_CREDIT, 0);
    registers.write(ADDR_LOG_DROPPED, 0);
    registers.check(ADDR_COUNT + CLASS_FRAMING);
    registers.check(ADDR_LOG_DROPPED);
    registers.log_check();
    registers.write(ADDR_IRQ_STATUS, 32'h3FFF);
    registers.write(ADDR_IRQ_ENABLE, 0);
  endtask

  // One event of every class that the ports can make, on both ports, and one loss from a sweeper. No port event
  // can carry ENTRY_PARITY, so those counters stay at zero.
  task automatic counters_fill(input int round);
    e2ec_packet made;
    logic [31:0] aged;
    int initiator;
    int id;
    id = 50 + round;
    registers.write(ADDR_LOG_MASK, 0);
    registers.write(ADDR_STALE_LIMIT, 100);
    registers.write(ADDR_LOSS_LIMIT, 20);
    registers.write(ADDR_ROUTE_INJECT, 1);
    registers.write(ADDR_ROUTE + 2 * num_banks, 0);
    registers.write(ADDR_ROUTE + 64 + 2 * num_banks + 1, 0);
    registers.write(ADDR_ROUTE_INJECT, 0);

    for (int p = 0; p < 2; p++) begin
      initiator = num_banks + p;
      send(p, raw_packet(1, 1'b1));
      made = packet(p, initiator, id, 0, 1);
      made.header_flip[40] = 1'b1;
      send(p, made);
      send(p, packet(p, initiator, id, 0, 1));
      send(p, packet(p, initiator, id, 11, 1));
      send_run(p, initiator, id, 3, 8, 1);
      made = packet(p, initiator, id, 12, 2);
      made.crc_flip_flit = 2;
      made.crc_flip_bit = 5;
      send(p, made);
      made = packet(p, initiator, id, 13, 1);
      made.route = made.route ^ 10'h001;
      send(p, made);
      made = packet(p, initiator, id, 14, 1);
      made.age = 300;
      made.timed = 1'b1;
      send(p, made);
      made = packet(p, initiator, id, 15, 1);
      made.header_flip[2] = 1'b1;
      made.header_flip[9] = 1'b1;
      send(p, made);
      send(p, packet(p, 62 + p, id, 0, 1));
      send(p, packet(p, 2 * num_banks + p, id, 0, 1));
      extra_credits[p] = 1;
    end

    // A gap for the sweeper, taken into the model when the counter shows it
    send(0, packet(0, num_banks, 60 + round, 0, 1));
    send(0, packet(0, num_banks, 60 + round, 2, 1));
    wait_quiet();
    while (model.entries[num_banks][60 + round].gap_open) begin
      registers.read(ADDR_COUNT + 32 + CLASS_LOSS_AGED, aged);
      if (aged != model.counters[2][CLASS_LOSS_AGED]) begin
        if (!model.sweep_seen(num_banks, 60 + round, bench_cycle)) fail("sweeper loss counted before the gap aged");
        break;
      end
      cycles(48);
    end

    registers.write(ADDR_LOG_MASK, 'h07FF);
    registers.write(ADDR_STALE_LIMIT, 'hFFF);
    registers.write(ADDR_LOSS_LIMIT, 'h800);
    for (int address = ADDR_COUNT; address < ADDR_COUNT + 48; address++) begin
      if (model.counter_mapped(address) && (address - ADDR_COUNT) % 16 != CLASS_ENTRY_PARITY &&
          model.counters[(address - ADDR_COUNT) / 16][(address - ADDR_COUNT) % 16] == 0)
        fail($sformatf("bench: counter %0d of source %0d not filled", (address - ADDR_COUNT) % 16,
                       (address - ADDR_COUNT) / 16));
    end
    registers.counters_check();
  endtask

  // Writes one high address bit away from every counter, none of which may clear it. The data written leaves
  // every register as it was.
  task automatic counters_far_writes();
    logic [31:0] data;
    logic [31:0] mask;
    bit error;
    bit known;
    int address;
    for (int k = 6; k < 10; k++) begin
      for (int counter = ADDR_COUNT; counter < ADDR_COUNT + 48; counter++) begin
        address = counter ^ (1 << k);
        model.read_expect(address, data, mask, error, known);
        if (address == ADDR_IRQ_STATUS || address == ADDR_FATAL_STATUS || address == ADDR_LOG_POP) data = '0;
        registers.write(address, data);
      end
    end
    registers.counters_check();
  endtask

  // Clears the counter addresses one at a time, in order, and after each reads the counters one address bit away
  // that are not yet cleared
  task automatic counters_clear_pass(input bit upward);
    int address;
    int neighbour;
    for (int step = 0; step < 48; step++) begin
      address = upward ? ADDR_COUNT + step : ADDR_COUNT + 47 - step;
      registers.write(address, random.next());
      registers.check(address);
      for (int k = 0; k < 6; k++) begin
        neighbour = address ^ (1 << k);
        if ((neighbour > address) != upward || neighbour < ADDR_COUNT || neighbour >= ADDR_COUNT + 48) continue;
        if (model.counter_mapped(neighbour) &&
            model.counters[(neighbour - ADDR_COUNT) / 16][(neighbour - ADDR_COUNT) % 16] != 0)
          registers.check(neighbour);
      end
    end
  endtask

  // Reset values and access types of every register
  task automatic test_registers();
    int unmapped[$];
    logic [31:0] patterns[$];

    // Reset values, before any traffic
    registers.check_page();
    registers.counters_check();
    for (int address = ADDR_ROUTE; address < ADDR_ROUTE + 128; address++) registers.check(address);
    unmapped = {'h00C, 'h00D, 'h00E, 'h00F, 'h013, 'h020, 'h03F, 'h04A, 'h04E, 'h04F, 'h05A, 'h05F, 'h060, 'h062,
                'h06B, 'h06F, 'h070, 'h07F, 'h080, 'h0FF, 'h180, 'h1FF, 'h200, 'h3FF,
                ADDR_ROUTE + model.num_initiators, ADDR_ROUTE + 63, ADDR_ROUTE + 64 + model.num_initiators,
                ADDR_ROUTE + 127};
    foreach (unmapped[k]) registers.check(unmapped[k]);

    // Writes: every mapped address of the first page with several patterns, the page read back each time
    patterns = {32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    for (int address = 0; address <= ADDR_LOG_POP; address++) begin
      if (address > ADDR_LOG_DROPPED && address < ADDR_LOG_HEAD0) continue;
      foreach (patterns[k]) begin
        registers.write(address, patterns[k]);
        registers.check_page();
      end
    end
    registers.write(ADDR_CTRL, 3);
    registers.write(ADDR_LOSS_LIMIT, 'h800);
    registers.write(ADDR_STALE_LIMIT, 'hFFF);
    registers.write(ADDR_LOG_MASK, 'h07FF);
    registers.write(ADDR_IRQ_ENABLE, 0);
    registers.write(ADDR_FATAL_ENABLE, 'h0048);
    registers.write(ADDR_ROUTE_INJECT, 0);
    foreach (unmapped[k]) begin
      registers.write(unmapped[k], random.next());
      registers.check(unmapped[k]);
    end
    registers.check_page();

    // Status bits set by events, cleared by writing one
    send(0, raw_packet(1, 1'b1));
    send(1, raw_packet(1, 1'b0));
    send(1, packet(1, 3, 3, 0, 1));
    wait_quiet();
    registers.write(ADDR_FATAL_ENABLE, 32'h3FFF);
    send(0, raw_packet(1, 1'b0));
    wait_quiet();
    registers.check_page();
    registers.write(ADDR_IRQ_STATUS, 1 << CLASS_RESYNC);
    registers.write(ADDR_FATAL_STATUS, 1 << CLASS_RESYNC);
    registers.check_page();
    registers.write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    registers.write(ADDR_FATAL_STATUS, 32'hFFFF_FFFF);
    registers.write(ADDR_FATAL_ENABLE, 32'h0048);
    registers.check_page();

    // A read of LOG_POP removes nothing
    registers.check(ADDR_LOG_POP);
    registers.check(ADDR_STATUS);

    // Counters clear on write, each one alone
    registers.counters_check();
    counters_fill(0);
    counters_far_writes();
    counters_clear_pass(1'b1);
    counters_fill(1);
    counters_clear_pass(1'b0);
    registers.counters_check();

    // Route table of both ports, with and without injected parity, bit 10 read only
    for (int address = ADDR_ROUTE; address < ADDR_ROUTE + 128; address++) begin
      if (model.route_mapped(address)) registers.write(address, random.next());
    end
    for (int address = ADDR_ROUTE; address < ADDR_ROUTE + 128; address++) registers.check(address);
    registers.write(ADDR_ROUTE_INJECT, 32'hFFFF_FFFF);
    for (int address = ADDR_ROUTE; address < ADDR_ROUTE + 128; address += 5) begin
      if (model.route_mapped(address)) registers.write(address, random.next());
    end
    registers.write(ADDR_ROUTE_INJECT, 0);
    for (int address = ADDR_ROUTE; address < ADDR_ROUTE + 128; address++) registers.check(address);
    for (int address = ADDR_ROUTE; address < ADDR_ROUTE + 128; address++) begin
      if (model.route_mapped(address)) registers.write(address, 0);
    end
    for (int address = ADDR_ROUTE; address < ADDR_ROUTE + 128; address += 7) registers.check(address);
    registers.check_page();
  endtask

  // Streams from both ports for the reset runs, continuing their numbers across a reset
  function automatic void reset_traffic(ref e2ec_traffic made[2]);
    for (int p = 0; p < 2; p++) begin
      if (made[p] == null) begin
        made[p] = new_traffic(p);
        made[p].min_data = 1;
        made[p].max_data = 6;
        for (int k = 0; k < 8; k++) made[p].add_stream(2 * k + p, 3 * k + 1, 200 + 7 * k);
      end
      traffic[p] = made[p];
    end
  endfunction

  // Answer to an access in or around a core reset: either served or refused with zero data
  task automatic reset_answer(input string what, input logic [31:0] rdata, input bit error,
                              input logic [31:0] served);
    if (error && rdata !== '0) fail($sformatf("%s refused with read data %h", what, rdata));
    if (!error && rdata !== served) fail($sformatf("%s served with %h, expected %h", what, rdata, served));
  endtask

  task automatic test_core_reset();
    e2ec_traffic made[2];
    logic [31:0] rdata;
    bit error;
    int waited;
    longint reset_edge;
    logic [31:0] limit_word;

    made[0] = null;
    made[1] = null;
    for (int round = 0; round < 3; round++) begin
      reset_traffic(made);
      cycles(400 + 37 * round);

      // A register access pending when the core reset starts
      @(negedge reg_clk);
      registers.drive(round == 1, (round == 1) ? ADDR_LOSS_LIMIT : ADDR_ID, 32'h321);
      repeat (round) @(negedge reg_clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      unsure_until = 64'h7FFF_FFFF_FFFF;
      registers.wait_ack(6 + round, rdata, error, waited);
      if (round != 1)
        reset_answer("read pending at core reset", rdata, error, 32'hE2EC_0001 | (model.num_initiators << 8));

      // Accesses while the core is in reset: refused at once, no effect
      @(negedge reg_clk);
      registers.drive(1'b1, ADDR_STALE_LIMIT, 32'h5);
      registers.wait_ack(5, rdata, error, waited);
      if (!error) fail("write during core reset was not refused");
      @(negedge reg_clk);
      registers.drive(1'b0, ADDR_ID, 0);
      registers.wait_ack(5, rdata, error, waited);
      if (!error || rdata !== '0) fail("read during core reset was not refused with zero data");

      // A register reset within the core reset, with a read from the first reg_clk cycle after it
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      repeat (1 + round) @(negedge reg_clk);
      #5.3;
      reg_rst_n = 1'b1;
      registers.drive(1'b0, ADDR_ID, 0);
      registers.wait_ack(16, rdata, error, waited);
      if (!error || rdata !== '0) fail("read after a register reset within a core reset was not refused");
      cycles(10);

      // Release with a flit and an egress credit in the first cycle, and a register write in the first reg_clk cycle
      @(posedge clk);
      #(period_ns * 0.6);
      rst_n = 1'b1;
      in_valid[0] = 1'b1;
      in_flit[0] = packet_header(0, 4, 9, 1);
      in_valid[1] = 1'b1;
      in_flit[1] = raw_packet(1, 1'b1).raw_flits[0];
      out_credit[0] = 1'b1;
      out_credit[1] = 1'b1;
      reset_edge = edge_count;
      @(negedge reg_clk);
      registers.drive(1'b1, ADDR_LOSS_LIMIT, 32'h123);
      registers.wait_ack(40, rdata, error, waited);
      limit_word = error ? 32'h800 : 32'h123;
      wait_initialized();
      unsure_until = now_edge + 8;
      registers.read(ADDR_LOSS_LIMIT, rdata);
      if (rdata != limit_word)
        fail($sformatf("LOSS_LIMIT %h after a write in the first cycle after reset (reg_err %0d)", rdata, error));
      model.loss_limit = rdata;
      registers.check(ADDR_STALE_LIMIT);
      registers.check_page();
      registers.counters_check();

      // Streams resynchronize, then run in order
      tails.forget();
      reset_traffic(made);
      cycles(600);
      traffic[0] = null;
      traffic[1] = null;
      wait_quiet();
      for (int p = 0; p < 2; p++) begin
        if (tails.with_class(p, CLASS_RESYNC) == 0) fail($sformatf("no resynchronization on port %0d", p));
        if (tails.with_class(p, CLASS_DUPLICATE) + tails.with_class(p, CLASS_LOSS_AHEAD) != 0)
          fail($sformatf("streams on port %0d did not resynchronize cleanly", p));
      end

      // Egress credits are exactly 16 again: one more pulse overflows
      extra_credits[0] = 1;
      extra_credits[1] = 1;
      wait_quiet();
      registers.check(ADDR_COUNT + CLASS_CREDIT);
      registers.check(ADDR_COUNT + 16 + CLASS_CREDIT);
      registers.log_check();
    end

    // A write waiting across a short core reset, at several points of its handshake. Once refused it must never be
    // performed, and one performed before the reset is undone by it.
    for (int offset = 0; offset < 8; offset++) begin
      @(negedge reg_clk);
      registers.drive(1'b1, ADDR_LOSS_LIMIT, 32'h2A0 + offset);
      fork
        registers.wait_ack(40, rdata, error, waited);
        begin
          repeat (offset) @(negedge reg_clk);
          #(period_ns * 0.3 * (offset % 3));
          rst_n = 1'b0;
          unsure_until = 64'h7FFF_FFFF_FFFF;
          repeat (2) @(posedge clk);
          #(period_ns * 0.6);
          rst_n = 1'b1;
        end
      join
      if (rdata !== '0) fail("write across a short core reset answered with read data");
      wait_initialized();
      unsure_until = now_edge + 8;
      registers.read(ADDR_LOSS_LIMIT, limit_word);
      if (limit_word != 32'h800 && (error || limit_word != 32'h2A0 + offset))
        fail($sformatf("LOSS_LIMIT %h after a write across a short core reset (reg_err %0d)", limit_word, error));
      model.loss_limit = limit_word;
    end
    registers.write(ADDR_LOSS_LIMIT, 'h800);
  endtask

  function automatic logic [143:0] packet_header(int port, int initiator, int id, int seq);
    logic [143:0] flits[$];
    e2ec_packet made;
    made = packet(port, initiator, id, seq, 1);
    made.build(model.time_base_at(edge_count), random, flits);
    return flits[0];
  endfunction

  task automatic test_reg_reset();
    e2ec_traffic made[2];
    logic [31:0] rdata;
    logic [31:0] status;
    bit error;
    int waited;
    int old_limit;
    int new_limit;
    int records;

    // Core traffic goes on through every register reset
    made[0] = null;
    made[1] = null;
    reset_traffic(made);
    traffic[0].idle_pct = 60;
    traffic[1].idle_pct = 60;

    for (int offset = 0; offset < 8; offset++) begin
      old_limit = model.loss_limit;
      new_limit = 'h400 + 16 * offset + 1;
      @(negedge reg_clk);
      registers.drive(1'b1, ADDR_LOSS_LIMIT, new_limit);
      repeat (offset) @(negedge reg_clk);
      #3.7;
      reg_rst_n = 1'b0;
      registers.idle();
      repeat (1 + offset % 3) @(negedge reg_clk);
      #5.3;
      reg_rst_n = 1'b1;

      // A request in the first cycle after the reset ends waits, then is served
      if (offset % 2 == 0) registers.drive(1'b0, ADDR_LOSS_LIMIT, 0);
      else begin
        @(negedge reg_clk);
        registers.drive(1'b0, ADDR_LOSS_LIMIT, 0);
      end
      registers.wait_ack(40, rdata, error, waited);
      if (error) fail("read after register reset gave reg_err");
      if (rdata != old_limit && rdata != new_limit)
        fail($sformatf("LOSS_LIMIT %h after register reset, neither %h nor %h", rdata, old_limit, new_limit));
      if (rdata == new_limit) void'(model.write_apply(ADDR_LOSS_LIMIT, new_limit));
      registers.check_page();
    end
    registers.write(ADDR_LOSS_LIMIT, 'h800);

    // LOG_POP cut by a register reset is done at most once
    traffic[0] = null;
    traffic[1] = null;
    wait_quiet();
    registers.log_check();
    for (int k = 0; k < 10; k++) send(0, raw_packet(1, 1'b0));
    wait_quiet();
    for (int offset = 0; offset < 7; offset++) begin
      records = model.log_records.size();
      @(negedge reg_clk);
      registers.drive(1'b1, ADDR_LOG_POP, 0);
      repeat (offset) @(negedge reg_clk);
      #7.1;
      reg_rst_n = 1'b0;
      registers.idle();
      repeat (2) @(negedge reg_clk);
      #2.9;
      reg_rst_n = 1'b1;
      registers.read(ADDR_STATUS, status);
      if (status[12:8] == records - 1) void'(model.log_records.pop_front());
      else if (status[12:8] != records)
        fail($sformatf("%0d records after a cut LOG_POP, %0d before", status[12:8], records));
      registers.check(ADDR_STATUS);
    end
    registers.log_check();
  endtask

  task automatic test_random();
    e2ec_traffic made[2];
    e2ec_registers status_writer;
    e2ec_random writer_random;
    longint phase_end;
    int mix;
    program_routes();
    registers.write(ADDR_LOSS_LIMIT, 40);
    registers.write(ADDR_STALE_LIMIT, 300);
    // Sweeper records stay out of the log here, since their place among port records in a full log depends on timing
    registers.write(ADDR_LOG_MASK, 32'h3BFF);
    registers.write(ADDR_IRQ_ENABLE, 32'h0600);
    writer_random = new(seed + 1000);
    status_writer = new(reg_bus, model, writer_random);
    for (int phase = 0; phase < 4; phase++) begin
      for (int p = 0; p < 2; p++) begin
        made[p] = new_traffic(p);
        made[p].round_robin = random.chance(50);
        made[p].min_data = 1;
        made[p].max_data = (phase == 2) ? 16 : 5;
        made[p].idle_pct = random.below(40);
        made[p].damage_pct = 10 + 10 * phase;
        made[p].reorder_pct = 8;
        made[p].loss_pct = 3;
        made[p].duplicate_pct = 3;
        made[p].jump_pct = 1;
        for (int k = 0; k < 10; k++)
          made[p].add_stream(2 * random.below(model.num_initiators / 2) + p, random.below(64), random.below(256));
        bubble_pct[p] = random.below(20);
        return_delay_max[p] = 1 + random.below(20);
        return_stall_pct[p] = (phase == 3) ? 50 : random.below(10);
      end
      traffic[0] = made[0];
      traffic[1] = made[1];

      // FATAL_STATUS writes among the events. No class is fatal here, so the writes must never set a bit. This
      // master has its own generator, so that the traffic stays as the seed makes it.
      phase_end = edge_count + random_cycles;
      fork
        cycles(random_cycles);
        while (edge_count + 100 < phase_end) begin
          status_writer.write(ADDR_FATAL_STATUS, 32'h3FFF);
          repeat (60) if (edge_count + 100 < phase_end) cycles(1);
        end
      join
      traffic[0] = null;
      traffic[1] = null;
      wait_quiet();
      registers.log_check();
      registers.counters_check();
    end
    status_writer.check(ADDR_FATAL_STATUS);
    for (int p = 0; p < 2; p++) begin
      bubble_pct[p] = 0;
      return_delay_max[p] = 1;
      return_stall_pct[p] = 0;
    end
  endtask

  // ------------------------------------------------------------------ main

  // One process per test keeps each compiled process small
  initial begin
    @(start_test);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "banks") begin
      test_banks();
      test_done = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "sweeper") begin
      test_sweeper();
      test_done = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "sequence") begin
      test_sequence();
      test_done = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "errors") begin
      test_errors();
      test_done = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "framing") begin
      test_framing();
      test_done = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "credit") begin
      test_credit();
      test_done = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "reg_reset") begin
      test_reg_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "random") begin
      test_random();
      test_done = 1'b1;
    end
  end


  initial begin
    logic [31:0] id_word;
    int stated_initiators;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_bus.req = 1'b0;
    reg_bus.we = 1'b0;
    reg_bus.addr = '0;
    reg_bus.wdata = '0;
    in_valid[0] = 1'b0;
    in_valid[1] = 1'b0;
    in_flit[0] = '0;
    in_flit[1] = '0;
    out_credit[0] = 1'b0;
    out_credit[1] = 1'b0;
    timebase = '0;
    edge_count = 0;
    now_edge = 1;
    link_reset = 1'b0;
    test_done = 1'b0;
    if (!$value$plusargs("failures=%d", bench_failure_limit)) bench_failure_limit = 1;
    since_release = 0;
    core_checks = 1'b0;
    reg_checks = 1'b0;
    num_banks = 8;
    show_bubbles = $test$plusargs("bubbles");
    status_held = 1'b0;
    max_latency = 0;
    best_tail = 1000;
    irq_last = 1'b0;
    fatal_last = 1'b0;
    unsure_until = 0;
    irq_rise_edge = -1;
    reg_last_ack = 1'b0;
    reg_req_sampled = 1'b0;
    reg_req_before = 1'b0;
    reg_since_release = 0;
    reg_edge_count = 0;
    reg_request_edge = 0;
    reg_request_timed = 1'b0;
    for (int k = 0; k < 64; k++) begin
      irq_seen[k] = 1'b0;
      fatal_seen[k] = 1'b0;
      irq_expect[k] = 1'b0;
      fatal_expect[k] = 1'b0;
      irq_unsure[k] = 1'b1;
    end
    for (int p = 0; p < 2; p++) begin
      traffic[p] = null;
      flits_overrun[p] = 1'b0;
      gap_left[p] = 0;
      bubble_pct[p] = 0;
      switch_credits[p] = 0;
      initial_credits[p] = 0;
      last_credit_edge[p] = 0;
      overrun_drops[p] = 0;
      stray_flood[p] = 0;
      block_credits[p] = 0;
      initial_returns[p] = 16;
      return_delay_min[p] = 1;
      return_delay_max[p] = 1;
      return_stall_pct[p] = 0;
      egress_hold[p] = 1'b0;
      extra_credits[p] = 0;
      idle_since[p] = 0;
      isolated[p] = 1'b0;
      last_out_edge[p] = 0;
      measure_on[p] = 1'b0;
      measure_first[p] = 0;
      measure_last[p] = 0;
      measure_count[p] = 0;
      flits_out[p] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    bench_test = test_name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", workload_cycles)) workload_cycles = 12000;
    random_cycles = workload_cycles / 4;
    random = new(seed);

    // The time base starts close to its wrap so that every run crosses it
    model = new(32, 4096 - 40);
    registers = new(reg_bus, model, random);
    tails = new();

    repeat (3) @(posedge clk);
    core_checks = 1'b1;
    #(period_ns * 0.3);
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_checks = 1'b1;
    repeat (2) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    wait_initialized();

    registers.read(ADDR_ID, id_word);
    if (id_word[31:16] != 16'hE2EC || id_word[7:0] != 8'h01 ||
        !(id_word[15:8] == 8'd24 || id_word[15:8] == 8'd32 || id_word[15:8] == 8'd40))
      fail($sformatf("ID reads %h", id_word));
    model.num_initiators = id_word[15:8];
    num_banks = model.num_initiators / 4;
    if ($value$plusargs("initiators=%d", stated_initiators) && stated_initiators != model.num_initiators)
      fail($sformatf("ID gives %0d initiators, the run is for %0d", model.num_initiators, stated_initiators));
    $display("INFO %0d initiators in %0d banks", model.num_initiators, num_banks);

    if (!(test_name inside {"workload", "banks", "sweeper", "sequence", "errors", "framing", "credit", "registers",
                            "core_reset", "reg_reset", "random"}))
      fail($sformatf("no test named %s", test_name));
    -> start_test;
    wait (test_done);

    final_checks();
    $display("INFO %s: %0d and %0d flits out, longest latency %0d cycles, %0d sweeps", test_name, flits_out[0],
             flits_out[1], max_latency, model.sweeps_applied);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    longint limit;
    real period;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 400000;
    if (!$value$plusargs("period_ns=%f", period)) period = 7.5;
    #(period * limit);
    fail($sformatf("watchdog: run exceeded %0d cycles", limit));
  end

endmodule
