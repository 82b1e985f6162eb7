// Group sorter

module tpg_sorter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   grp_valid,
  input  wire [15:0]  grp_tag,
  input  wire [215:0] grp_energy,
  input  wire [3:0]   grp_misaligned,
  output reg          result_valid,
  output reg  [111:0] result_entries,
  output reg  [15:0]  result_tags,
  output reg  [3:0]   result_misaligned,
  output reg          result_parity
);

  wire [235:0] arrival_data;
  wire         return_clk;
  reg  [235:0] return_data;
  reg          arrival_valid;
  reg          return_valid;
  wire [215:0] energy;
  wire [119:0] address;
  wire [15:0]  tag;
  wire [3:0]   misaligned;
  wire         compare_clk;
  wire [275:0] higher_next;
  reg  [275:0] higher;
  reg          compare_valid;
  wire         rank_clk;
  wire [23:0]  best_next;
  wire [71:0]  rank_low_next;
  reg  [23:0]  best;
  reg  [71:0]  rank_low;
  reg          rank_valid;
  wire         result_clk;
  reg  [111:0] entries_next;

  genvar s;
  genvar g;
  genvar i;
  genvar j;

  // Register each slice's groups where they arrive
  generate
    for (s = 0; s < 4; s = s + 1) begin : slice_return
      wire       gated_clk;
      reg [58:0] data;

      tpg_clock_gate u_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(grp_valid[s]),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          data <= 59'd0;
        end else begin
          data <= {grp_misaligned[s], grp_tag[4*s +: 4], grp_energy[54*s +: 54]};
        end
      end

      assign arrival_data[59*s +: 59] = data;
    end
  endgenerate

  // Register the returns again beside the sorter
  // The second stage loads once per crossing and holds its energies for the select stage.
  tpg_clock_gate u_return_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(arrival_valid),
    .scan_en(scan_en),
    .gated_clk(return_clk)
  );

  always @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_data <= 236'd0;
    end else begin
      return_data <= arrival_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      arrival_valid <= grp_valid[0];
      return_valid <= arrival_valid;
    end
  end

  // Name the fields by slice and group
  generate
    for (s = 0; s < 4; s = s + 1) begin : slice_groups
      assign tag[4*s +: 4] = return_data[59*s+54 +: 4];
      assign misaligned[s] = return_data[59*s+58];

      for (g = 0; g < 6; g = g + 1) begin : group
        localparam [1:0] SLICE = s;
        localparam [2:0] GROUP = g;

        assign energy[9*(6*s+g) +: 9] = return_data[59*s+9*g +: 9];
        assign address[5*(6*s+g) +: 5] = {SLICE, GROUP};
      end
    end
  endgenerate

  // Compare every pair, the lower address winning a tie
  generate
    for (i = 0; i < 23; i = i + 1) begin : compare_row
      for (j = i + 1; j < 24; j = j + 1) begin : compare_column
        assign higher_next[i*(47-i)/2+j-i-1] = (energy[9*i +: 9] >= energy[9*j +: 9]);
      end
    end
  endgenerate

  tpg_clock_gate u_compare_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(return_valid),
    .scan_en(scan_en),
    .gated_clk(compare_clk)
  );

  always @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      higher <= 276'd0;
    end else begin
      higher <= higher_next;
    end
  end

  // Count the groups ranked above each group
  generate
    for (i = 0; i < 24; i = i + 1) begin : rank_group
      wire [22:0] above;
      wire [4:0]  rank;

      for (j = 0; j < 24; j = j + 1) begin : rank_pair
        if (j < i) begin : lower
          assign above[j] = higher[j*(47-j)/2+i-j-1];
        end else if (j > i) begin : upper
          assign above[j-1] = !higher[i*(47-i)/2+j-i-1];
        end
      end

      tpg_rank_counter u_counter (
        .above(above),
        .rank(rank)
      );

      assign best_next[i] = (rank[4:3] == 2'b00);
      assign rank_low_next[3*i +: 3] = rank[2:0];
    end
  endgenerate

  tpg_clock_gate u_rank_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(compare_valid),
    .scan_en(scan_en),
    .gated_clk(rank_clk)
  );

  always @(posedge rank_clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= 24'd0;
      rank_low <= 72'd0;
    end else begin
      best <= best_next;
      rank_low <= rank_low_next;
    end
  end

  // Select the best eight with one-hot and-or trees
  integer rank_index;
  integer group_index;

  always @* begin
    entries_next = 112'd0;
    for (rank_index = 0; rank_index < 8; rank_index = rank_index + 1) begin
      for (group_index = 0; group_index < 24; group_index = group_index + 1) begin
        entries_next[111-14*rank_index -: 14] = entries_next[111-14*rank_index -: 14]
          | ({14{best[group_index] && (rank_low[3*group_index +: 3] == rank_index[2:0])}}
             & {energy[9*group_index +: 9], address[5*group_index +: 5]});
      end
    end
  end

  tpg_clock_gate u_result_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(rank_valid),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_entries <= 112'd0;
      result_tags <= 16'd0;
      result_misaligned <= 4'd0;
      result_parity <= 1'b0;
    end else begin
      result_entries <= entries_next;
      result_tags <= tag;
      result_misaligned <= misaligned;
      result_parity <= !result_parity;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      rank_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      compare_valid <= return_valid;
      rank_valid <= compare_valid;
      result_valid <= rank_valid;
    end
  end

endmodule
