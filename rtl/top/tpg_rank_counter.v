// Rank counter

module tpg_rank_counter (
  input  wire [22:0] above,
  output wire [4:0]  rank
);

  wire [15:0] count2;
  wire [11:0] count3;
  wire [7:0]  count4;

  // Add groups of three, then the last two
  genvar k;
  generate
    for (k = 0; k < 7; k = k + 1) begin : add3
      assign count2[2*k +: 2] = {1'b0, above[3*k]} + {1'b0, above[3*k+1]} + {1'b0, above[3*k+2]};
    end
  endgenerate

  assign count2[15:14] = {1'b0, above[21]} + {1'b0, above[22]};

  // Add pairs in a balanced tree
  generate
    for (k = 0; k < 4; k = k + 1) begin : add_level3
      assign count3[3*k +: 3] = {1'b0, count2[4*k +: 2]} + {1'b0, count2[4*k+2 +: 2]};
    end
    for (k = 0; k < 2; k = k + 1) begin : add_level4
      assign count4[4*k +: 4] = {1'b0, count3[6*k +: 3]} + {1'b0, count3[6*k+3 +: 3]};
    end
  endgenerate

  assign rank = {1'b0, count4[3:0]} + {1'b0, count4[7:4]};

endmodule
