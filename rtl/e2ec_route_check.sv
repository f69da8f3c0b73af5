// Expected-route table of both ports and its two lookups.
// Every (port, initiator) row holds a 10-bit route and an even parity bit in flops behind its own clock gate.
// Each port's lookup reads its row in cycle 2 and registers a parity error, or else a mismatch, for cycle 3.
// A register write stores the parity of the new route, inverted when injection is requested.

module e2ec_route_check
  import e2ec_pkg::*;
#(
  parameter int NUM_INITIATORS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Lookups
  input  logic        lookup_valid [2],
  input  logic [5:0]  lookup_initiator [2],
  input  logic [9:0]  lookup_route [2],
  output logic        result_valid [2],
  output logic        result_mismatch [2],
  output logic        result_parity_error [2],

  // Register side
  input  logic        write_enable,
  input  logic        write_port,
  input  logic [5:0]  write_initiator,
  input  logic [9:0]  write_route,
  input  logic        write_inject,
  input  logic        read_port,
  input  logic [5:0]  read_initiator,
  output logic [10:0] read_data
);

  logic [10:0] table_row [2][NUM_INITIATORS];
  logic [10:0] write_row;

  assign write_row = {(^write_route) ^ write_inject, write_route};

  // Table rows
  for (genvar p = 0; p < 2; p++) begin : g_port
    for (genvar i = 0; i < NUM_INITIATORS; i++) begin : g_row
      logic        row_enable;
      logic        row_clock;
      logic [10:0] stored;

      // The gate also opens during reset, so that a row is cleared by a clock edge even when the reset has no
      // falling edge of its own, as at the start of a two-state simulation.
      assign row_enable = (write_enable && (write_port == 1'(p)) && (write_initiator == 6'(i))) || !rst_n;

      e2ec_clock_gate u_row_gate (
        .clk        (clk),
        .enable     (row_enable),
        .test_enable(test_enable),
        .gated_clock(row_clock)
      );

      always_ff @(posedge row_clock or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= write_row;
        end
      end

      assign table_row[p][i] = stored;
    end
  end

  // Lookups
  for (genvar p = 0; p < 2; p++) begin : g_lookup
    logic [10:0] row;
    logic        parity_error;

    always_comb begin
      row = '0;
      for (int i = 0; i < NUM_INITIATORS; i++) begin
        if (lookup_initiator[p] == 6'(i)) begin
          row = table_row[p][i];
        end
      end
    end

    assign parity_error = ^row;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_valid[p] <= 1'b0;
        result_mismatch[p] <= 1'b0;
        result_parity_error[p] <= 1'b0;
      end else begin
        result_valid[p] <= lookup_valid[p];
        result_mismatch[p] <= lookup_valid[p] && !parity_error && (row[9:0] != lookup_route[p]);
        result_parity_error[p] <= lookup_valid[p] && parity_error;
      end
    end
  end

  // Register read
  always_comb begin
    read_data = '0;
    for (int i = 0; i < NUM_INITIATORS; i++) begin
      if (read_initiator == 6'(i)) begin
        read_data = table_row[read_port][i];
      end
    end
  end

endmodule
