// Cell fold terms

module tpg_cell_fold (
  input  wire [6:0]  code_this,
  input  wire [6:0]  code_next,
  input  wire [5:0]  frac,
  output wire [17:0] value_this,
  output wire [17:0] folded_next
);

  tpg_linearize u_this (.code(code_this), .value(value_this));

  // multiply the mantissa first, then shift by the exponent
  wire        normal = |code_next[6:3];
  wire [3:0]  mantissa = {normal, code_next[2:0]};
  wire [3:0]  shift = code_next[6:3] - {3'd0, normal};
  wire [9:0]  product = {4'd0, frac} * {6'd0, mantissa};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [23:0] scaled = {14'd0, product} << shift;
  /* verilator lint_on UNUSEDSIGNAL */

  assign folded_next = scaled[23:6];

endmodule
