// One bank of the sequence tracker, with 256 stream entries in a single-port SRAM and the pipeline that updates them.
// A read, granted by the scheduler or made by the bank's own sweeper in its slot, is registered at the SRAM pins and
// updated in the next cycle, from that register or from the update still held in the write register when the rows
// match. The new entry is written three cycles after its read, in an odd slot, and the header's result goes back on
// its port's result bus. After reset every row is written with zero before the bank reports init_done.

module e2ec_seq_bank
  import e2ec_pkg::*;
#(
  parameter int BANK = 0,
  // Bank count, kept for the instance contract
  // verilator lint_off UNUSEDPARAM
  parameter int NUM_BANKS = 8
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         clk,
  input  logic         rst_n,

  // Scheduler, valid in the read cycle
  input  grant_t       grant [2],
  input  logic [3:0]   read_slot,

  // Time base and configuration
  input  logic [11:0]  timebase,
  input  logic         sweep_enable,
  input  logic [11:0]  loss_limit,

  // Results, cycle 6
  output seq_result_t  result [2],
  output sweep_event_t sweep_event,
  output logic         init_done
);

  localparam logic [3:0] SWEEP_SLOT = 4'((2 * BANK) % 16);

  // Write register
  // Initialization and updates both write from here. The register always holds the newest value of its row, so
  // a read that matches the row may take it whether or not its write has already taken place. It holds the entry
  // without its two parity bits, which are formed on the way to the SRAM.
  logic [29:0] write_entry;
  logic [7:0]  write_row;
  logic        write_pending;

  // Read cycle
  logic       sweep_read;
  logic [7:0] sweep_row;
  logic       granted [2];
  logic [7:0] grant_row [2];
  logic [7:0] grant_seq [2];
  logic       read_valid;
  logic [7:0] read_row;
  logic [7:0] read_seq;

  for (genvar p = 0; p < 2; p++) begin : g_granted
    grant_t bus;

    assign bus = grant[p];
    assign granted[p] = bus.valid & (bus.bank == 4'(BANK));
    assign grant_row[p] = bus.row;
    assign grant_seq[p] = bus.seq;
  end

  assign read_valid = granted[0] | granted[1] | sweep_read;
  assign read_row = granted[0] ? grant_row[0] : (granted[1] ? grant_row[1] : sweep_row);
  assign read_seq = granted[0] ? grant_seq[0] : grant_seq[1];

  // The sweeper's slot is taken from the shared counter one cycle ahead, so that the SRAM inputs are driven from a
  // local register and not from the long read_slot wires.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_read <= 1'b0;
      sweep_row <= '0;
    end else begin
      sweep_read <= init_done & (read_slot == SWEEP_SLOT - 4'd1);
      if (sweep_read) begin
        sweep_row <= sweep_row + 8'd1;
      end
    end
  end

  // SRAM
  // Parity is formed in the write cycle, after the write register, to keep it out of the update. The SRAM's data
  // inputs have a negative setup time, and the bypass never checks parity.
  logic        sram_enable;
  logic [7:0]  sram_address;
  logic [31:0] sram_write_data;
  logic [31:0] sram_read_data;

  assign sram_enable = write_pending | read_valid;
  assign sram_address = write_pending ? write_row : read_row;
  assign sram_write_data = {^write_entry[29:16], ^write_entry[15:0], write_entry};

  e2ec_sram_256x32 u_sram (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (write_pending),
    .address   (sram_address),
    .write_data(sram_write_data),
    .read_data (sram_read_data)
  );

  // Access cycle
  logic       access_valid;
  logic       access_sweep;
  logic       access_port;
  logic [7:0] access_row;
  logic [7:0] access_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_sweep <= 1'b0;
      access_port <= 1'b0;
      access_row <= '0;
      access_seq <= '0;
    end else begin
      access_valid <= read_valid;
      access_sweep <= sweep_read;
      access_port <= granted[1];
      access_row <= read_row;
      access_seq <= read_seq;
    end
  end

  // Read data at the SRAM pins
  entry_t     read_entry;
  logic       update_valid;
  logic       update_sweep;
  logic       update_port;
  logic [7:0] update_row;
  logic [7:0] update_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry <= '0;
      update_valid <= 1'b0;
      update_sweep <= 1'b0;
      update_port <= 1'b0;
      update_row <= '0;
      update_seq <= '0;
    end else begin
      read_entry <= sram_read_data;
      update_valid <= access_valid;
      update_sweep <= access_sweep;
      update_port <= access_port;
      update_row <= access_row;
      update_seq <= access_seq;
    end
  end

  // Bypass choice for the next cycle
  // The write register cannot change in this cycle, because updates are only made in even slots. The choice is
  // held in one register for each group of fields or results that it selects, so that none drives more than about
  // ten loads in the update cycle. keep stops synthesis from merging the copies again.
  localparam int BYPASS_ENTRY = 0;
  localparam int BYPASS_EXPECTED = 1;
  localparam int BYPASS_WINDOW = 2;
  localparam int BYPASS_GAP_START = 3;
  localparam int BYPASS_DISTANCE = 4;
  localparam int BYPASS_NEAR = 5;
  localparam int BYPASS_AHEAD = 6;
  localparam int BYPASS_LOST = 7;
  localparam int BYPASS_COPIES = 8;

  logic [BYPASS_COPIES-1:0] update_bypass;

  for (genvar g = 0; g < BYPASS_COPIES; g++) begin : g_bypass
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        update_bypass[g] <= 1'b0;
      end else begin
        update_bypass[g] <= access_row == write_row;
      end
    end
  end

  // Time base copy
  // The copy at the bank keeps the long time base wires out of the update cycle. It lags the pins by three cycles.
  // keep stops synthesis from merging the copies of all banks into one register that would drive every bank.
  logic [11:0] timebase_local;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timebase_local <= '0;
    end else begin
      timebase_local <= timebase;
    end
  end

  // Entry and its parity check
  // Only the SRAM copy is checked, because the write register holds an entry made here.
  entry_t written;
  entry_t entry;
  logic   parity_error;

  assign written = {2'b00, write_entry};

  always_comb begin
    entry = update_bypass[BYPASS_ENTRY] ? written : read_entry;
    entry.expected = update_bypass[BYPASS_EXPECTED] ? written.expected : read_entry.expected;
    entry.window = update_bypass[BYPASS_WINDOW] ? written.window : read_entry.window;
    entry.gap_start = update_bypass[BYPASS_GAP_START] ? written.gap_start : read_entry.gap_start;
  end

  assign parity_error = !update_bypass[BYPASS_ENTRY] & ((^read_entry[15:0] ^ read_entry.parity_low) |
                                                        (^read_entry[29:16] ^ read_entry.parity_high));

  // Distance of the header from the expected number
  // Everything that depends on the distance is found from the SRAM word and from the write register at once, and
  // the bypass then picks one of the two.
  typedef struct packed {
    logic [17:0] equal;
    logic        behind;
    logic        ahead_near;
    logic        in_window;
    logic        ahead_far;
    logic        duplicate;
    logic [7:0]  lost;
  } distance_t;

  function automatic logic [3:0] ones_below(logic [7:0] bits, int limit);
    logic [3:0] count;
    count = '0;
    for (int m = 0; m < limit; m++) begin
      count = count + 4'(bits[m]);
    end
    return count;
  endfunction

  // seq-expected equals k exactly when seq+~expected equals k-1. That sum is checked bit by bit against the carry
  // that each bit would need, so the small distances do not wait for a carry chain.
  function automatic logic distance_equals(logic [7:0] seq, logic [7:0] expected, int k);
    logic [7:0] target;
    logic [7:0] other;
    logic       equal;
    target = 8'(k - 1);
    other = ~expected;
    equal = !(seq[0] ^ other[0] ^ target[0]);
    for (int i = 0; i < 7; i++) begin
      logic carry;
      carry = target[i] ? (seq[i] & other[i]) : (seq[i] | other[i]);
      equal = equal & ((seq[i+1] ^ other[i+1] ^ target[i+1]) == carry);
    end
    return equal;
  endfunction

  // A header 9 to 17 ahead passes over the numbers from expected to expected+distance-9, and one further ahead
  // passes over the whole window as well. The numbers not received among them are lost.
  function automatic distance_t measured(logic [7:0] seq, logic [7:0] expected, logic [7:0] window);
    distance_t  found;
    logic [7:0] difference;
    logic [7:0] lost_far;
    logic [3:0] lost_near;
    difference = seq - expected;
    for (int k = 0; k < 18; k++) begin
      found.equal[k] = distance_equals(seq, expected, k);
    end
    found.behind = difference[7];
    found.ahead_near = |found.equal[17:9];
    found.in_window = |found.equal[8:1];
    found.ahead_far = !difference[7] & !(|found.equal);
    found.duplicate = |(found.equal[8:1] & window);
    lost_far = difference - 8'd8 - 8'(ones_below(window, 8));
    lost_near = '0;
    for (int n = 0; n < 9; n++) begin
      lost_near = lost_near | ({4{found.equal[9+n]}} & (4'(n + 1) - ones_below(window, n)));
    end
    found.lost = found.ahead_far ? lost_far : 8'(lost_near);
    return found;
  endfunction

  distance_t from_read;
  distance_t from_write;
  distance_t distance;

  assign from_read = measured(update_seq, read_entry.expected, read_entry.window);
  assign from_write = measured(update_seq, written.expected, written.window);

  always_comb begin
    distance = update_bypass[BYPASS_DISTANCE] ? from_write : from_read;
    distance.equal[8:0] = update_bypass[BYPASS_NEAR] ? from_write.equal[8:0] : from_read.equal[8:0];
    distance.equal[17:9] = update_bypass[BYPASS_AHEAD] ? from_write.equal[17:9] : from_read.equal[17:9];
    distance.lost = update_bypass[BYPASS_LOST] ? from_write.lost : from_read.lost;
  end

  // Window bits of the sweeper
  // fill has the clear bits below the lowest set bit made ones, so that the sweeper's advance is the same search
  // for a first zero as a header's.
  logic [7:0] window;
  logic [7:0] none_below;
  logic [7:0] fill;
  logic [7:0] lowest;

  assign window = entry.window;

  for (genvar j = 0; j < 8; j++) begin : g_fill
    if (j == 0) begin : g_first
      assign none_below[j] = 1'b1;
    end else begin : g_next
      assign none_below[j] = !(|window[j-1:0]);
    end
    assign fill[j] = window[j] | none_below[j];
    assign lowest[j] = window[j] & none_below[j];
  end

  // Advance
  // Bit p of an arrival vector stands for number expected+p. The advance stops at the first clear bit at or above
  // its start, at expected+q for q = 1 to 10, and bit q-1 of the stop vector marks it. Every case that advances
  // gets its own stop vector and window from the window alone, and the distance then picks one case. The cases are
  // a header at the expected number, a header 9 to 17 ahead (its own bit at p = distance, start at distance-8) and
  // the sweeper (on fill, start at 1).
  function automatic logic [17:0] advanced(logic [18:0] arrival, int start);
    logic [9:0] stop;
    logic [7:0] window_after;
    stop = '0;
    window_after = '0;
    for (int q = 1; q <= 10; q++) begin
      if (q >= start) begin
        logic run;
        run = !arrival[q];
        for (int m = start; m < q; m++) begin
          run = run & arrival[m];
        end
        stop[q-1] = run;
      end
    end
    for (int q = 1; q <= 10; q++) begin
      window_after = window_after | ({8{stop[q-1]}} & arrival[q+1 +: 8]);
    end
    return {window_after, stop};
  endfunction

  logic [9:0] case_select;
  logic [9:0] case_stop [10];
  logic [7:0] case_window [10];

  assign case_select = {distance.equal[17:9], distance.equal[0]};

  for (genvar c = 0; c < 10; c++) begin : g_case
    logic [18:0] arrival;

    if (c == 0) begin : g_in_order
      assign arrival = {10'b0, window, 1'b1};
    end else begin : g_ahead
      assign arrival = {10'b0, window, 1'b0} | (19'd1 << (8 + c));
    end

    assign {case_window[c], case_stop[c]} = advanced(arrival, c);
  end

  // A header's new expected number is taken from its own sequence number, which is known before the entry. With
  // distance d, expected+q is seq+q-d, so case 0 lands on seq+q and case c on seq+q-c-8. Bit o of the offset
  // vector stands for seq+o-8.
  logic [17:0] header_offset;
  logic [7:0]  header_window;
  logic        header_gap_open;

  always_comb begin
    header_offset = '0;
    header_window = '0;
    header_gap_open = 1'b0;
    for (int c = 0; c < 10; c++) begin
      for (int q = 1; q <= 10; q++) begin
        if (c == 0) begin
          header_offset[q+8] = header_offset[q+8] | (case_select[c] & case_stop[c][q-1]);
        end else if (q >= c) begin
          header_offset[q-c] = header_offset[q-c] | (case_select[c] & case_stop[c][q-1]);
        end
      end
      header_window = header_window | ({8{case_select[c]}} & case_window[c]);
      header_gap_open = header_gap_open | (case_select[c] & (|case_window[c]));
    end
  end

  // The low half of the new number is picked from the low half of seq+offset, and the high half of seq then
  // takes the carry or borrow of that pick.
  logic [4:0] low_sum [18];
  logic [3:0] expected_low;
  logic       expected_carry;
  logic       expected_borrow;
  logic [7:0] header_expected;

  always_comb begin
    expected_low = '0;
    expected_carry = 1'b0;
    expected_borrow = 1'b0;
    for (int o = 0; o < 18; o++) begin
      low_sum[o] = {1'b0, update_seq[3:0]} + 5'(o) - 5'd8;
      expected_low = expected_low | ({4{header_offset[o]}} & low_sum[o][3:0]);
      if (o < 8) begin
        expected_borrow = expected_borrow | (header_offset[o] & low_sum[o][4]);
      end else begin
        expected_carry = expected_carry | (header_offset[o] & low_sum[o][4]);
      end
    end
  end

  assign header_expected[3:0] = expected_low;
  assign header_expected[7:4] = update_seq[7:4] + {{3{expected_borrow}}, expected_borrow | expected_carry};

  // Sweeper's advance
  logic [9:0] sweep_stop;
  logic [7:0] sweep_window;
  logic [7:0] sweep_expected;

  assign {sweep_window, sweep_stop} = advanced({10'b0, fill, 1'b0}, 1);

  always_comb begin
    sweep_expected = '0;
    for (int q = 1; q <= 10; q++) begin
      sweep_expected = sweep_expected | ({8{sweep_stop[q-1]}} & (entry.expected + 8'(q)));
    end
  end

  // Sweeper test and loss count
  logic [11:0] gap_age_read;
  logic [11:0] gap_age_write;
  logic        over_limit;
  logic        aged;
  logic [3:0]  aged_count;

  assign gap_age_read = timebase_local - read_entry.gap_start;
  assign gap_age_write = timebase_local - written.gap_start;
  assign over_limit = update_bypass[BYPASS_ENTRY] ? gap_age_write > loss_limit : gap_age_read > loss_limit;
  assign aged = sweep_enable & entry.valid & entry.gap_open & !parity_error & over_limit;

  always_comb begin
    aged_count = '0;
    for (int j = 0; j < 8; j++) begin
      aged_count = aged_count | ({4{lowest[j]}} & 4'(j + 1));
    end
  end

  // Header cases
  logic restart;
  logic header_duplicate;
  logic header_loss;

  assign restart = parity_error | !entry.valid;
  assign header_duplicate = !restart & (distance.behind | distance.duplicate);
  assign header_loss = !restart & (distance.ahead_near | distance.ahead_far);

  // New entry, without its parity bits
  // verilator lint_off UNUSEDSIGNAL
  entry_t next_entry;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    next_entry = entry;
    if (update_sweep) begin
      if (parity_error) begin
        next_entry = '0;
      end else if (aged) begin
        next_entry.expected = sweep_expected;
        next_entry.window = sweep_window;
        next_entry.gap_open = |sweep_window;
        next_entry.gap_start = timebase_local;
      end
    end else if (restart) begin
      next_entry = '0;
      next_entry.valid = 1'b1;
      next_entry.expected = update_seq + 8'd1;
    end else if (distance.equal[0] || distance.ahead_near) begin
      next_entry.expected = header_expected;
      next_entry.window = header_window;
      next_entry.gap_open = header_gap_open;
      next_entry.gap_start = timebase_local;
    end else if (distance.in_window && !distance.duplicate) begin
      next_entry.window = window | distance.equal[8:1];
      next_entry.gap_open = 1'b1;
      if (!entry.gap_open) begin
        next_entry.gap_start = timebase_local;
      end
    end else if (distance.ahead_far) begin
      next_entry.expected = update_seq - 8'd8;
      next_entry.window = 8'h80;
      next_entry.gap_open = 1'b1;
      next_entry.gap_start = timebase_local;
    end
  end

  // Write register and initialization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_entry <= '0;
      write_row <= '0;
      write_pending <= 1'b1;
      init_done <= 1'b0;
    end else if (!init_done) begin
      write_row <= write_row + 8'd1;
      if (write_row == 8'hFF) begin
        write_pending <= 1'b0;
        init_done <= 1'b1;
      end
    end else begin
      write_pending <= update_valid;
      if (update_valid) begin
        write_entry <= next_entry[29:0];
        write_row <= update_row;
      end
    end
  end

  // Header results, on the granting port's bus only
  seq_result_t header_result;

  always_comb begin
    header_result = '0;
    header_result.valid = 1'b1;
    header_result.entry_parity = parity_error;
    header_result.resync = !parity_error & !entry.valid;
    header_result.duplicate = header_duplicate;
    header_result.loss_ahead = header_loss;
    header_result.lost_count = restart ? 8'd0 : distance.lost;
  end

  for (genvar p = 0; p < 2; p++) begin : g_result
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result[p] <= '0;
      end else if (update_valid && !update_sweep && update_port == 1'(p)) begin
        result[p] <= header_result;
      end else begin
        result[p] <= '0;
      end
    end
  end

  // Sweep event
  sweep_event_t sweep_next;

  always_comb begin
    sweep_next = '0;
    sweep_next.valid = update_valid & update_sweep & (parity_error | aged);
    sweep_next.entry_parity = parity_error;
    sweep_next.bank = 4'(BANK);
    sweep_next.row = update_row;
    if (!parity_error) begin
      sweep_next.first_lost = entry.expected;
      sweep_next.count = 8'(aged_count);
    end
  end

  // A bank above 7 shares its sweeper slot with bank b-8. Its events are held one more cycle, in an even slot where
  // no other bank has one, because the top ORs the events of all banks.
  if (BANK >= 8) begin : g_sweep_late
    sweep_event_t sweep_hold;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sweep_hold <= '0;
        sweep_event <= '0;
      end else begin
        sweep_hold <= sweep_next.valid ? sweep_next : '0;
        sweep_event <= sweep_hold;
      end
    end
  end else begin : g_sweep
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sweep_event <= '0;
      end else begin
        sweep_event <= sweep_next.valid ? sweep_next : '0;
      end
    end
  end

  // Slot table checks
  // Written with !== so that the unknown state before the first reset does not trip them in a four-state simulator.
  always @(posedge clk) begin
    assert ((granted[0] & granted[1]) !== 1'b1);
    assert ((write_pending & read_valid) !== 1'b1);
    assert ((sweep_read & (granted[0] | granted[1])) !== 1'b1);
  end

endmodule
