// Kogge-Stone adder

module tpg_prefix_add #(
  parameter WIDTH = 8
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  output wire [WIDTH-1:0] sum
);

  integer span;
  integer position;
  reg     [WIDTH-1:0] carry_generate;
  reg     [WIDTH-1:0] carry_propagate;

  // combine generate and propagate over doubling spans
  always @* begin
    carry_generate = a & b;
    carry_propagate = a ^ b;
    for (span = 1; span < WIDTH; span = span * 2) begin
      for (position = WIDTH - 1; position >= span; position = position - 1) begin
        carry_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position-span]);
        carry_propagate[position] = carry_propagate[position] & carry_propagate[position-span];
      end
    end
  end

  assign sum = a ^ b ^ {carry_generate[WIDTH-2:0], 1'b0};

endmodule
