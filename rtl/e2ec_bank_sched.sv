// Header queues and bank slot scheduler of the sequence tracker.
// Each port's headers wait in a 9-deep queue in arrival order. A shared 16-state slot counter gives every bank its
// read slots (the even slots, less the sweeper's slot 2b mod 16), and each port's oldest header is granted when the
// next cycle is a free read slot of its bank, with the ports taking turns when both want one bank. Headers that have
// no entry are granted without a slot, and their result comes back through a delay line as long as a bank pipeline.

module e2ec_bank_sched
  import e2ec_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  // Headers from the ports, cycle 1
  input  logic        request_valid [2],
  input  request_t    request [2],

  // Grant buses to the banks, valid in the read cycle
  output grant_t      grant [2],
  output logic [3:0]  read_slot,

  // Results of headers without an entry, cycle 6
  output seq_result_t no_access_result [2]
);

  localparam int QUEUE_DEPTH = 9;

  // Slot counter
  logic [3:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  assign read_slot = slot;

  // Grants are made in odd slots for the read in the next, even slot. That slot is the sweeper's in bank b when its
  // bits 3:1 equal bits 2:0 of b (slot 2b mod 16).
  logic       grant_cycle;
  logic [2:0] next_pair;

  assign grant_cycle = slot[0];
  assign next_pair = slot[3:1] + 3'd1;

  // Header queues and the oldest header of each port
  logic                 head_valid [2];
  logic                 head_no_access [2];
  logic [3:0]           head_bank [2];
  logic [7:0]           head_row [2];
  logic [7:0]           head_seq [2];
  logic [NUM_BANKS-1:0] head_bank_select [2];
  logic                 wants_slot [2];
  logic                 take [2];

  for (genvar p = 0; p < 2; p++) begin : g_queue
    request_t   entries [QUEUE_DEPTH];
    request_t   head;
    logic [3:0] head_index;
    logic [3:0] tail_index;
    logic [3:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          entries[i] <= '0;
        end
      end else if (request_valid[p]) begin
        entries[tail_index] <= request[p];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_index <= '0;
        tail_index <= '0;
        count <= '0;
        head_valid[p] <= 1'b0;
      end else begin
        if (request_valid[p]) begin
          tail_index <= (tail_index == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : tail_index + 4'd1;
        end
        if (take[p]) begin
          head_index <= (head_index == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : head_index + 4'd1;
        end
        if (request_valid[p] && !take[p]) begin
          count <= count + 4'd1;
          head_valid[p] <= 1'b1;
        end else if (!request_valid[p] && take[p]) begin
          count <= count - 4'd1;
          head_valid[p] <= count != 4'd1;
        end
      end
    end

    // Nine headers can wait: the oldest waiting tail, seven 2-flit packets and one header fill the 16 credits. The
    // check is written with !== so that the unknown state before the first reset does not trip it.
    always @(posedge clk) begin
      assert ((request_valid[p] & (count == 4'(QUEUE_DEPTH))) !== 1'b1);
    end

    assign head = entries[head_index];
    assign head_no_access[p] = head.no_access;
    assign head_bank[p] = 4'(head.initiator % 6'(NUM_BANKS));
    assign head_row[p] = {2'(head.initiator / 6'(NUM_BANKS)), head.id};
    assign head_seq[p] = head.seq;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign head_bank_select[p][b] = head_bank[p] == 4'(b);
    end

    assign wants_slot[p] = head_valid[p] & !head_no_access[p] & grant_cycle & (next_pair != head_bank[p][2:0]);
  end

  // Contest for one bank
  // Bit b of last_loser is the port that lost bank b's last contest, and that port wins the next one. It starts at
  // port 0, so port 0 wins a bank's first contest.
  logic [NUM_BANKS-1:0] last_loser;
  logic                 contest;
  logic                 contest_winner;

  assign contest = wants_slot[0] & wants_slot[1] & (head_bank[0] == head_bank[1]);
  assign contest_winner = |(last_loser & head_bank_select[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_loser <= '0;
    end else if (init_done && contest) begin
      last_loser <= last_loser ^ head_bank_select[0];
    end
  end

  // Grants
  for (genvar p = 0; p < 2; p++) begin : g_grant
    logic   loses_contest;
    grant_t grant_q;

    assign loses_contest = contest & (contest_winner != 1'(p));
    assign take[p] = init_done & head_valid[p] & (head_no_access[p] | (wants_slot[p] & !loses_contest));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant_q <= '0;
      end else begin
        grant_q.valid <= take[p] & !head_no_access[p];
        if (take[p] && !head_no_access[p]) begin
          grant_q.bank <= head_bank[p];
          grant_q.row <= head_row[p];
          grant_q.seq <= head_seq[p];
        end
      end
    end

    assign grant[p] = grant_q;
  end

  // No-access delay line, cycles 3 to 6
  for (genvar p = 0; p < 2; p++) begin : g_no_access
    logic [2:0]  delay;
    seq_result_t result_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay <= '0;
        result_q <= '0;
      end else begin
        delay <= {delay[1:0], take[p] & head_no_access[p]};
        result_q <= '0;
        result_q.valid <= delay[2];
      end
    end

    assign no_access_result[p] = result_q;
  end

endmodule
