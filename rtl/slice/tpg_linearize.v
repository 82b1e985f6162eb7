// Cell code linearizer

module tpg_linearize (
  input  wire [6:0]  code,
  output wire [17:0] value
);

  wire       normal = |code[6:3];
  wire [3:0] mantissa = {normal, code[2:0]};
  wire [3:0] shift = code[6:3] - {3'd0, normal};

  assign value = {14'd0, mantissa} << shift;

endmodule
