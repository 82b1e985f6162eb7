// Lockup latch

module tpg_lockup_latch (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q
);

  // Open while the clock is low, so the next partition samples half a period later
  sg13g2_dllrq_1 u_cell (
    .D(d),
    .GATE_N(clk),
    .RESET_B(rst_n),
    .Q(q)
  );

endmodule
