// Detail fold and return

module tpg_slice_detail (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        fold_valid,
  input  wire        fold_slot,
  input  wire [5:0]  head_frac,
  input  wire [27:0] fold_this,
  input  wire [27:0] fold_next,
  output reg         det_ret_valid,
  output reg         det_ret_slot,
  output wire [27:0] det_ret_codes
);

  genvar k;

  wire fold_clk;
  wire encode_clk;
  reg  encode_valid;
  reg  encode_slot;

  tpg_clock_gate u_fold_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(fold_valid),
    .scan_en(scan_en),
    .gated_clk(fold_clk)
  );

  tpg_clock_gate u_encode_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(encode_valid),
    .scan_en(scan_en),
    .gated_clk(encode_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encode_valid <= 1'b0;
      det_ret_valid <= 1'b0;
    end else begin
      encode_valid <= fold_valid;
      det_ret_valid <= encode_valid;
    end
  end

  // the fraction of the oldest request is registered a cycle ahead
  reg [5:0] fold_frac;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fold_frac <= 6'd0;
    else
      fold_frac <= head_frac;
  end

  always @(posedge fold_clk or negedge rst_n) begin
    if (!rst_n)
      encode_slot <= 1'b0;
    else
      encode_slot <= fold_slot;
  end

  always @(posedge encode_clk or negedge rst_n) begin
    if (!rst_n)
      det_ret_slot <= 1'b0;
    else
      det_ret_slot <= encode_slot;
  end

  // fold each cell, then add and re-encode in the next cycle
  generate
    for (k = 0; k < 4; k = k + 1) begin : fold
      wire [17:0] value_this;
      wire [17:0] folded_next;
      reg  [17:0] term_this;
      reg  [17:0] term_next;
      wire [18:0] total;
      wire [6:0]  code;
      reg  [6:0]  code_out;

      tpg_cell_fold u_fold (
        .code_this(fold_this[7*k +: 7]),
        .code_next(fold_next[7*k +: 7]),
        .frac(fold_frac),
        .value_this(value_this),
        .folded_next(folded_next)
      );

      always @(posedge fold_clk or negedge rst_n) begin
        if (!rst_n) begin
          term_this <= 18'd0;
          term_next <= 18'd0;
        end else begin
          term_this <= value_this;
          term_next <= folded_next;
        end
      end

      tpg_prefix_add #(.WIDTH(19)) u_add (.a({1'b0, term_this}), .b({1'b0, term_next}), .sum(total));

      tpg_cell_encode u_encode (.value(total), .code(code));

      always @(posedge encode_clk or negedge rst_n) begin
        if (!rst_n)
          code_out <= 7'd0;
        else
          code_out <= code;
      end

      assign det_ret_codes[7*k +: 7] = code_out;
    end
  endgenerate

endmodule
