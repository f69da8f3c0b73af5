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
  // a read that matches the row may take it whether or not its write has already taken place.
  entry_t     write_entry;
  logic [7:0] write_row;
  logic       write_pending;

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
  logic        sram_enable;
  logic [7:0]  sram_address;
  logic [31:0] sram_read_data;

  assign sram_enable = write_pending | read_valid;
  assign sram_address = write_pending ? write_row : read_row;

  e2ec_sram_256x32 u_sram (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (write_pending),
    .address   (sram_address),
    .write_data(write_entry),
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

  // Read data at the SRAM pins, and the bypass choice for the next cycle
  // The write register cannot change in this cycle, because updates are only made in even slots.
  entry_t     read_entry;
  logic       update_valid;
  logic       update_sweep;
  logic       update_port;
  logic       update_bypass;
  logic [7:0] update_row;
  logic [7:0] update_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry <= '0;
      update_valid <= 1'b0;
      update_sweep <= 1'b0;
      update_port <= 1'b0;
      update_bypass <= 1'b0;
      update_row <= '0;
      update_seq <= '0;
    end else begin
      read_entry <= sram_read_data;
      update_valid <= access_valid;
      update_sweep <= access_sweep;
      update_port <= access_port;
      update_bypass <= access_row == write_row;
      update_row <= access_row;
      update_seq <= access_seq;
    end
  end

  // Time base copy
  // The copy at the bank keeps the long time base wires out of the update cycle. It lags the pins by three cycles.
  logic [11:0] timebase_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timebase_local <= '0;
    end else begin
      timebase_local <= timebase;
    end
  end

  // Entry and its parity check
  // Only the SRAM copy is checked, because the write register holds an entry made here.
  entry_t entry;
  logic   parity_error;

  assign entry = update_bypass ? write_entry : read_entry;
  assign parity_error = !update_bypass & ((^read_entry[15:0] ^ read_entry.parity_low) |
                                          (^read_entry[29:16] ^ read_entry.parity_high));

  // Distance of the header from the expected number
  logic [7:0]  distance;
  logic [17:0] distance_is;
  logic        behind;
  logic        ahead_far;

  assign distance = update_seq - entry.expected;

  for (genvar k = 0; k < 18; k++) begin : g_distance
    assign distance_is[k] = distance == 8'(k);
  end

  assign behind = distance[7];
  assign ahead_far = !behind & !(|distance_is);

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
  // Bit j stands for number expected+1+j. The new expected number follows the first clear bit at or above the
  // start: j = 0 for a header at the expected number and for the sweeper (on fill), j = distance-9 for a header 9
  // to 17 ahead, whose own bit is then j = distance-1. Each position is a flat sum of products, not a chain.
  logic [9:0]  start;
  logic [8:0]  run;
  logic [9:0]  reach;
  logic [9:0]  stop;
  logic [17:0] extended;

  assign start[0] = update_sweep | distance_is[0] | distance_is[9];
  assign start[9] = 1'b0;

  for (genvar j = 1; j < 9; j++) begin : g_start
    assign start[j] = !update_sweep & distance_is[9+j];
  end

  assign run[7:0] = update_sweep ? fill : window;
  assign run[8] = !update_sweep & distance_is[9];
  assign extended = {1'b0, distance_is[17:9] & {9{!update_sweep}}, window};

  // Positions from low to high are reached by one start and the run of ones above it
  function automatic logic reached(logic [9:0] starts, logic [8:0] ones, int position);
    logic any;
    any = 1'b0;
    for (int i = 0; i <= position; i++) begin
      logic carried;
      carried = starts[i];
      for (int m = i; m < position; m++) begin
        carried = carried & ones[m];
      end
      any = any | carried;
    end
    return any;
  endfunction

  for (genvar j = 0; j < 10; j++) begin : g_reach
    assign reach[j] = reached(start, run, j);
    if (j < 9) begin : g_stop
      assign stop[j] = reach[j] & !run[j];
    end else begin : g_end
      assign stop[j] = reach[j];
    end
  end

  logic [7:0] advance_expected;
  logic [7:0] advance_window;

  always_comb begin
    advance_expected = '0;
    advance_window = '0;
    for (int j = 0; j < 10; j++) begin
      advance_expected = advance_expected | ({8{stop[j]}} & (entry.expected + 8'(j + 1)));
      advance_window = advance_window | ({8{stop[j]}} & extended[j+1 +: 8]);
    end
  end

  // Lost count of a header ahead of the window
  // The numbers from expected to expected+distance-9 are passed over, and those not received are lost.
  logic [3:0] window_ones;
  logic [3:0] lost_near;
  logic [7:0] lost_far;
  logic [7:0] lost_count;

  function automatic logic [3:0] ones_below(logic [7:0] bits, int limit);
    logic [3:0] count;
    count = '0;
    for (int m = 0; m < limit; m++) begin
      count = count + 4'(bits[m]);
    end
    return count;
  endfunction

  assign window_ones = ones_below(window, 8);

  always_comb begin
    lost_near = '0;
    for (int n = 0; n < 9; n++) begin
      lost_near = lost_near | ({4{distance_is[9+n]}} & (4'(n + 1) - ones_below(window, n)));
    end
  end

  assign lost_far = distance - 8'd8 - 8'(window_ones);
  assign lost_count = ahead_far ? lost_far : 8'(lost_near);

  // Sweeper test and loss count
  logic [11:0] gap_age;
  logic        aged;
  logic [3:0]  aged_count;

  assign gap_age = timebase_local - entry.gap_start;
  assign aged = sweep_enable & entry.valid & entry.gap_open & !parity_error & (gap_age > loss_limit);

  always_comb begin
    aged_count = '0;
    for (int j = 0; j < 8; j++) begin
      aged_count = aged_count | ({4{lowest[j]}} & 4'(j + 1));
    end
  end

  // Header cases
  logic restart;
  logic in_order;
  logic ahead_near;
  logic in_window;
  logic window_duplicate;
  logic header_duplicate;
  logic header_loss;

  assign restart = parity_error | !entry.valid;
  assign in_order = distance_is[0];
  assign ahead_near = |distance_is[17:9];
  assign in_window = |distance_is[8:1];
  assign window_duplicate = |(distance_is[8:1] & window);
  assign header_duplicate = !restart & (behind | window_duplicate);
  assign header_loss = !restart & (ahead_near | ahead_far);

  // New entry
  entry_t next_entry;

  always_comb begin
    next_entry = entry;
    if (update_sweep) begin
      if (parity_error) begin
        next_entry = '0;
      end else if (aged) begin
        next_entry.expected = advance_expected;
        next_entry.window = advance_window;
        next_entry.gap_open = |advance_window;
        next_entry.gap_start = timebase_local;
      end
    end else if (restart) begin
      next_entry = '0;
      next_entry.valid = 1'b1;
      next_entry.expected = update_seq + 8'd1;
    end else if (in_order || ahead_near) begin
      next_entry.expected = advance_expected;
      next_entry.window = advance_window;
      next_entry.gap_open = |advance_window;
      next_entry.gap_start = timebase_local;
    end else if (in_window && !window_duplicate) begin
      next_entry.window = window | distance_is[8:1];
      next_entry.gap_open = 1'b1;
      if (!entry.gap_open) begin
        next_entry.gap_start = timebase_local;
      end
    end else if (ahead_far) begin
      next_entry.expected = update_seq - 8'd8;
      next_entry.window = 8'h80;
      next_entry.gap_open = 1'b1;
      next_entry.gap_start = timebase_local;
    end
    next_entry.parity_low = ^next_entry[15:0];
    next_entry.parity_high = ^next_entry[29:16];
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
        write_entry <= next_entry;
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
    if (header_loss) begin
      header_result.lost_count = lost_count;
    end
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
