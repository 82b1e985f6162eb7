// Energy code encoder

module tpg_energy_encode (
  input  wire [20:0] value,
  output reg  [8:0]  code
);

  integer position;
  integer exponent;
  reg     higher;
  reg     [20:4] lead;

  // mark the leading one
  always @* begin
    higher = 1'b0;
    for (position = 20; position >= 4; position = position - 1) begin
      lead[position] = value[position] & ~higher;
      higher = higher | value[position];
    end
  end

  // select exponent and mantissa below it
  always @* begin
    code = {5'd0, value[3:0] & {4{~higher}}};
    for (exponent = 1; exponent <= 17; exponent = exponent + 1)
      code = code | ({9{lead[exponent+3]}} & {exponent[4:0], value[exponent+2 -: 4]});
  end

endmodule
