// Register file: configuration registers, route table access and the answer to every register access
//
// An access is a one-cycle strobe with its address and data already in registers. The read data and error are formed
// in that cycle from the local registers, the route table and the error log, and writes take effect at its end.

module e2ec_regs
  import e2ec_pkg::*;
#(
  parameter int NUM_INITIATORS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        access,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  // Write data above bit 13 reaches no register
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] access_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] access_read_data,
  output logic        access_error,
  input  logic        init_done,
  output logic        log_access,
  input  logic [31:0] log_read_data,
  input  logic        log_hit,
  input  logic        log_error,
  output logic        route_write_enable,
  output logic        route_write_port,
  output logic [5:0]  route_write_initiator,
  output logic [9:0]  route_write_route,
  output logic        route_write_inject,
  output logic        route_read_port,
  output logic [5:0]  route_read_initiator,
  input  logic [10:0] route_read_data,
  output config_t     configuration
);

  localparam logic [31:0] ID_VALUE = {16'hE2EC, 8'(NUM_INITIATORS), 8'h01};

  logic write_strobe;
  logic hit_id;
  logic hit_status;
  logic hit_ctrl;
  logic hit_loss_limit;
  logic hit_stale_limit;
  logic hit_log_mask;
  logic hit_irq_enable;
  logic hit_fatal_enable;
  logic hit_route_inject;
  logic hit_route;
  logic local_hit;
  logic local_error;
  logic [31:0] local_read_data;

  logic [1:0] ctrl;
  logic [11:0] loss_limit;
  logic [11:0] stale_limit;
  logic [NUM_CLASSES-1:0] log_mask;
  logic [NUM_CLASSES-1:0] irq_enable;
  logic [NUM_CLASSES-1:0] fatal_enable;
  logic route_inject;
  logic loss_limit_clock;
  logic stale_limit_clock;
  logic log_mask_clock;
  logic irq_enable_clock;
  logic fatal_enable_clock;

  // Address decode
  assign write_strobe = access && access_write;
  assign hit_id = access_address == ADDR_ID;
  assign hit_status = access_address == ADDR_STATUS;
  assign hit_ctrl = access_address == ADDR_CTRL;
  assign hit_loss_limit = access_address == ADDR_LOSS_LIMIT;
  assign hit_stale_limit = access_address == ADDR_STALE_LIMIT;
  assign hit_log_mask = access_address == ADDR_LOG_MASK;
  assign hit_irq_enable = access_address == ADDR_IRQ_ENABLE;
  assign hit_fatal_enable = access_address == ADDR_FATAL_ENABLE;
  assign hit_route_inject = access_address == ADDR_ROUTE_INJECT;
  assign hit_route = access_address[9:7] == ADDR_ROUTE[9:7] && 32'(access_address[5:0]) < NUM_INITIATORS;

  assign local_hit = hit_id || hit_status || hit_ctrl || hit_loss_limit || hit_stale_limit || hit_log_mask
                     || hit_irq_enable || hit_fatal_enable || hit_route_inject || hit_route;

  // Read data and error
  always_comb begin
    local_read_data = '0;
    if (hit_id) begin
      local_read_data = ID_VALUE;
    end
    if (hit_status) begin
      local_read_data[0] = init_done;
    end
    if (hit_ctrl) begin
      local_read_data[1:0] = ctrl;
    end
    if (hit_loss_limit) begin
      local_read_data[11:0] = loss_limit;
    end
    if (hit_stale_limit) begin
      local_read_data[11:0] = stale_limit;
    end
    if (hit_log_mask) begin
      local_read_data[NUM_CLASSES-1:0] = log_mask;
    end
    if (hit_irq_enable) begin
      local_read_data[NUM_CLASSES-1:0] = irq_enable;
    end
    if (hit_fatal_enable) begin
      local_read_data[NUM_CLASSES-1:0] = fatal_enable;
    end
    if (hit_route_inject) begin
      local_read_data[0] = route_inject;
    end
    if (hit_route) begin
      local_read_data[10:0] = route_read_data;
    end
  end

  assign local_error = access_write && (hit_id || hit_status);
  assign access_read_data = access_write ? '0 : local_read_data | log_read_data;
  assign access_error = local_error || log_error || (!local_hit && !log_hit);

  assign log_access = access;

  // Control bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= CTRL_RESET;
      route_inject <= 1'b0;
    end else begin
      if (write_strobe && hit_ctrl) begin
        ctrl <= access_write_data[1:0];
      end
      if (write_strobe && hit_route_inject) begin
        route_inject <= access_write_data[0];
      end
    end
  end

  // Limits and class masks
  e2ec_clock_gate u_loss_limit_gate (
    .clk        (clk),
    .enable     ((write_strobe && hit_loss_limit) || !rst_n),
    .test_enable(test_enable),
    .gated_clock(loss_limit_clock)
  );

  always_ff @(posedge loss_limit_clock or negedge rst_n) begin
    if (!rst_n) begin
      loss_limit <= LOSS_LIMIT_RESET;
    end else begin
      loss_limit <= access_write_data[11:0];
    end
  end

  e2ec_clock_gate u_stale_limit_gate (
    .clk        (clk),
    .enable     ((write_strobe && hit_stale_limit) || !rst_n),
    .test_enable(test_enable),
    .gated_clock(stale_limit_clock)
  );

  always_ff @(posedge stale_limit_clock or negedge rst_n) begin
    if (!rst_n) begin
      stale_limit <= STALE_LIMIT_RESET;
    end else begin
      stale_limit <= access_write_data[11:0];
    end
  end

  e2ec_clock_gate u_log_mask_gate (
    .clk        (clk),
    .enable     ((write_strobe && hit_log_mask) || !rst_n),
    .test_enable(test_enable),
    .gated_clock(log_mask_clock)
  );

  always_ff @(posedge log_mask_clock or negedge rst_n) begin
    if (!rst_n) begin
      log_mask <= LOG_MASK_RESET;
    end else begin
      log_mask <= access_write_data[NUM_CLASSES-1:0];
    end
  end

  e2ec_clock_gate u_irq_enable_gate (
    .clk        (clk),
    .enable     ((write_strobe && hit_irq_enable) || !rst_n),
    .test_enable(test_enable),
    .gated_clock(irq_enable_clock)
  );

  always_ff @(posedge irq_enable_clock or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= access_write_data[NUM_CLASSES-1:0];
    end
  end

  e2ec_clock_gate u_fatal_enable_gate (
    .clk        (clk),
    .enable     ((write_strobe && hit_fatal_enable) || !rst_n),
    .test_enable(test_enable),
    .gated_clock(fatal_enable_clock)
  );

  always_ff @(posedge fatal_enable_clock or negedge rst_n) begin
    if (!rst_n) begin
      fatal_enable <= FATAL_ENABLE_RESET;
    end else begin
      fatal_enable <= access_write_data[NUM_CLASSES-1:0];
    end
  end

  // Route table access
  assign route_write_enable = write_strobe && hit_route;
  assign route_write_port = access_address[6];
  assign route_write_initiator = access_address[5:0];
  assign route_write_route = access_write_data[9:0];
  assign route_write_inject = route_inject;
  assign route_read_port = access_address[6];
  assign route_read_initiator = access_address[5:0];

  // Configuration to the units
  assign configuration.sweep_enable = ctrl[0];
  assign configuration.stale_enable = ctrl[1];
  assign configuration.loss_limit = loss_limit;
  assign configuration.stale_limit = stale_limit;
  assign configuration.log_mask = log_mask;
  assign configuration.irq_enable = irq_enable;
  assign configuration.fatal_enable = fatal_enable;
  assign configuration.route_inject = route_inject;

endmodule
