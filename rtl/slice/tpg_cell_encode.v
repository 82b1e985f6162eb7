// Cell code encoder

module tpg_cell_encode (
  input  wire [18:0] value,
  output reg  [6:0]  code
);

  integer position;
  integer exponent;
  reg     higher;
  reg     [18:3] lead;

  // mark the leading one
  always @* begin
    higher = 1'b0;
    for (position = 18; position >= 3; position = position - 1) begin
      lead[position] = value[position] & ~higher;
      higher = higher | value[position];
    end
  end

  // select exponent and mantissa, saturate above exponent 15
  always @* begin
    code = {4'd0, value[2:0] & {3{~higher}}} | {7{lead[18]}};
    for (exponent = 1; exponent <= 15; exponent = exponent + 1)
      code = code | ({7{lead[exponent+2]}} & {exponent[3:0], value[exponent+1 -: 3]});
  end

endmodule
