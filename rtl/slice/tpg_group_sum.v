// Group sum of four cells

module tpg_group_sum (
  input  wire [27:0] codes,
  output wire [19:0] sum
);

  wire [17:0] value0;
  wire [17:0] value1;
  wire [17:0] value2;
  wire [17:0] value3;

  tpg_linearize u_cell0 (.code(codes[6:0]),   .value(value0));
  tpg_linearize u_cell1 (.code(codes[13:7]),  .value(value1));
  tpg_linearize u_cell2 (.code(codes[20:14]), .value(value2));
  tpg_linearize u_cell3 (.code(codes[27:21]), .value(value3));

  // reduce four values to two
  wire [19:0] sum1;
  wire [19:0] carry1;
  wire [19:0] sum2;
  wire [19:0] carry2;

  tpg_carry_save #(.WIDTH(20)) u_level1 (
    .a({2'd0, value0}),
    .b({2'd0, value1}),
    .c({2'd0, value2}),
    .sum(sum1),
    .carry(carry1)
  );

  tpg_carry_save #(.WIDTH(20)) u_level2 (
    .a(sum1),
    .b(carry1),
    .c({2'd0, value3}),
    .sum(sum2),
    .carry(carry2)
  );

  tpg_prefix_add #(.WIDTH(20)) u_add (.a(sum2), .b(carry2), .sum(sum));

endmodule
