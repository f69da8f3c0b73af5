// Integrated clock gate for registers that load rarely, held open by scan_en

module e2ec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  sg13g2_slgcp_1 u_gate (
    .CLK (clk),
    .GATE(enable),
    .SCE (test_enable),
    .GCLK(gated_clock)
  );

endmodule
