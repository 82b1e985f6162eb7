// Energy fold multiply-add

module tpg_slice_fold_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [19:0] sum_next,
  input  wire [19:0] sum_this,
  input  wire [5:0]  frac,
  output reg  [20:0] fold,
  output reg         rising
);

  // form partial products and the shifted addend
  wire [26:0] row0 = {7'd0, sum_next & {20{frac[0]}}};
  wire [26:0] row1 = {6'd0, sum_next & {20{frac[1]}}, 1'd0};
  wire [26:0] row2 = {5'd0, sum_next & {20{frac[2]}}, 2'd0};
  wire [26:0] row3 = {4'd0, sum_next & {20{frac[3]}}, 3'd0};
  wire [26:0] row4 = {3'd0, sum_next & {20{frac[4]}}, 4'd0};
  wire [26:0] row5 = {2'd0, sum_next & {20{frac[5]}}, 5'd0};
  wire [26:0] addend = {1'd0, sum_this, 6'd0};

  // reduce seven operands to two
  wire [26:0] sum_a;
  wire [26:0] carry_a;
  wire [26:0] sum_b;
  wire [26:0] carry_b;
  wire [26:0] sum_c;
  wire [26:0] carry_c;
  wire [26:0] sum_d;
  wire [26:0] carry_d;
  wire [26:0] sum_e;
  wire [26:0] carry_e;

  tpg_carry_save #(.WIDTH(27)) u_level1a (.a(row0), .b(row1), .c(row2), .sum(sum_a), .carry(carry_a));
  tpg_carry_save #(.WIDTH(27)) u_level1b (.a(row3), .b(row4), .c(row5), .sum(sum_b), .carry(carry_b));
  tpg_carry_save #(.WIDTH(27)) u_level2 (.a(sum_a), .b(carry_a), .c(sum_b), .sum(sum_c), .carry(carry_c));
  tpg_carry_save #(.WIDTH(27)) u_level3 (.a(sum_c), .b(carry_c), .c(carry_b), .sum(sum_d), .carry(carry_d));
  tpg_carry_save #(.WIDTH(27)) u_level4 (.a(sum_d), .b(carry_d), .c(addend), .sum(sum_e), .carry(carry_e));

  /* verilator lint_off UNUSEDSIGNAL */
  wire [26:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  tpg_prefix_add #(.WIDTH(27)) u_add (.a(sum_e), .b(carry_e), .sum(total));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold <= 21'd0;
      rising <= 1'b0;
    end else begin
      fold <= total[26:6];
      rising <= sum_next > sum_this;
    end
  end

endmodule
