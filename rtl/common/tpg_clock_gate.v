// Clock gate

module tpg_clock_gate (
  input  wire clk,
  input  wire rst_n,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clk
);

  // Open the gate while the reset is asserted, so that gated registers see
  // clock edges in reset. A simulation from a random start state then clears
  // them even when its reset net never had a falling edge.
  wire gate_enable = enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(gate_enable),
    .SCE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
