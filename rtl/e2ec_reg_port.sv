// Register port front end on reg_clk and its handshake crossing into clk
//
// The front end holds a request's write flag, address and data and raises a request level, which crosses into clk
// through two flops. The core side takes the request once, lets the register file answer it in a one-cycle strobe,
// holds the answer and raises an acknowledge level that crosses back the same way. The held words have no reset, so a
// word that one domain samples never changes under a reset of the other.

module e2ec_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        test_enable,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    FRONT_WAIT,
    FRONT_IDLE,
    FRONT_BUSY,
    FRONT_ANSWER
  } front_state_t;

  logic reg_reset_n;
  logic request_pin;
  logic request_level;
  logic ack_seen;
  logic core_up;
  logic [2:0] settle_count;
  logic settled;
  front_state_t front_state;
  logic accept;
  logic refuse;
  logic answer_done;
  logic answer_lost;
  logic answer;
  logic rdata_enable;
  logic hold_clock;
  logic rdata_clock;
  logic hold_write;
  logic [9:0] hold_address;
  logic [31:0] hold_write_data;

  logic request_seen;
  logic [3:0] ready_delay;
  logic core_ready;
  logic take;
  logic pending;
  logic ack_level;
  logic capture_clock;
  logic answer_clock;
  logic [31:0] answer_read_data;
  logic answer_error;

  // Register side reset and synchronizers
  e2ec_reset_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(reg_reset_n)
  );

  e2ec_sync u_ack_sync (
    .clk  (reg_clk),
    .rst_n(reg_reset_n),
    .d    (ack_level),
    .q    (ack_seen)
  );

  e2ec_sync u_core_ready_sync (
    .clk  (reg_clk),
    .rst_n(reg_reset_n),
    .d    (core_ready),
    .q    (core_up)
  );

  // Request at the pins
  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  // Settling after a register side reset
  // After a reset the front end waits eight cycles before it trusts ack_seen and core_up. This covers the synchronizer
  // refill and an access that the core still takes from a request level already in its synchronizer, which raises
  // the acknowledge level at most four clk cycles after the reset, for a clk period up to twice that of reg_clk.
  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = settle_count == 3'd7;

  // Front end control
  // After an answer the front end passes through FRONT_WAIT, because request_pin still shows the answered request for
  // one more cycle, and stays there until the acknowledge level has fallen.
  assign accept = front_state == FRONT_IDLE && request_pin && core_up;
  assign refuse = front_state == FRONT_IDLE && request_pin && !core_up;
  assign answer_done = front_state == FRONT_BUSY && ack_seen;
  assign answer_lost = front_state == FRONT_BUSY && !ack_seen && !core_up;
  assign answer = refuse || answer_done || answer_lost;

  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      front_state <= FRONT_WAIT;
    end else begin
      case (front_state)
        FRONT_WAIT: begin
          if (settled && !ack_seen) begin
            front_state <= FRONT_IDLE;
          end
        end
        FRONT_IDLE: begin
          if (accept) begin
            front_state <= FRONT_BUSY;
          end else if (refuse) begin
            front_state <= FRONT_ANSWER;
          end
        end
        FRONT_BUSY: begin
          if (answer) begin
            front_state <= FRONT_ANSWER;
          end
        end
        default: begin
          front_state <= FRONT_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      request_level <= 1'b0;
    end else if (accept) begin
      request_level <= 1'b1;
    end else if (answer) begin
      request_level <= 1'b0;
    end
  end

  // Request hold
  // The hold loads straight from the pins in the cycle of acceptance. The master holds reg_we, reg_addr and reg_wdata
  // with reg_req, so the pins still carry the request that request_pin registered a cycle earlier.
  e2ec_clock_gate u_hold_gate (
    .clk        (reg_clk),
    .enable     (accept),
    .test_enable(test_enable),
    .gated_clock(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_write <= reg_we;
    hold_address <= reg_addr;
    hold_write_data <= reg_wdata;
  end

  // Answer at the pins
  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
    end else begin
      reg_ack <= answer;
      reg_err <= refuse || answer_lost || (answer_done && answer_error);
    end
  end

  assign rdata_enable = answer_done || reg_ack;

  e2ec_clock_gate u_rdata_gate (
    .clk        (reg_clk),
    .enable     (rdata_enable || !reg_reset_n),
    .test_enable(test_enable),
    .gated_clock(rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      reg_rdata <= '0;
    end else if (answer_done) begin
      reg_rdata <= answer_read_data;
    end else begin
      reg_rdata <= '0;
    end
  end

  // Core side synchronizer
  e2ec_sync u_request_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (request_level),
    .q    (request_seen)
  );

  // Core readiness
  // After a core reset the core stays not ready for 16 cycles, and then until it sees the request level low. The
  // register side therefore always sees the reset and answers a request made during it with reg_err, and the core
  // never takes such a request later. The 16 cycles cover a reg_clk period up to five times that of clk.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_delay <= 4'd0;
    end else if (ready_delay != 4'd15) begin
      ready_delay <= ready_delay + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else if (ready_delay == 4'd15 && !request_seen) begin
      core_ready <= 1'b1;
    end
  end

  // Take, access strobe and acknowledge
  assign take = core_ready && request_seen && !ack_level && !pending;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      pending <= take;
      ack_level <= pending || (ack_level && request_seen);
    end
  end

  assign access = pending;

  // Request copy in the core domain
  e2ec_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (take || !core_rst_n),
    .test_enable(test_enable),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
    end else begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_write_data <= hold_write_data;
    end
  end

  // Answer hold
  e2ec_clock_gate u_answer_gate (
    .clk        (clk),
    .enable     (pending),
    .test_enable(test_enable),
    .gated_clock(answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    answer_read_data <= access_read_data;
    answer_error <= access_error;
  end

endmodule
