// Peak finder and energy fold

module tpg_slice_energy #(
  parameter FOLD_UNITS = 6
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [55:0] beat_codes,
  input  wire [4:0]  phase,
  input  wire [5:0]  group_mask,
  input  wire [5:0]  fold_frac,
  input  wire [3:0]  count,
  input  wire        last_misaligned,
  output reg         grp_valid,
  output reg  [3:0]  grp_tag,
  output wire [53:0] grp_energy,
  output reg         grp_misaligned
);

  genvar beat;
  genvar group;
  genvar unit;

  // sum both groups of the beat in stage 1
  wire [19:0] lane_sum0;
  wire [19:0] lane_sum1;

  tpg_group_sum u_sum0 (.codes(beat_codes[27:0]),  .sum(lane_sum0));
  tpg_group_sum u_sum1 (.codes(beat_codes[55:28]), .sum(lane_sum1));

  // apply the group mask of the beat
  wire        lane_masked0 = |(phase[2:0] & {group_mask[4], group_mask[2], group_mask[0]});
  wire        lane_masked1 = |(phase[2:0] & {group_mask[5], group_mask[3], group_mask[1]});
  wire [19:0] lane_value0 = lane_sum0 & {20{~lane_masked0}};
  wire [19:0] lane_value1 = lane_sum1 & {20{~lane_masked1}};

  // gate history and energy registers by beat
  wire [2:0] history_clk;
  wire [2:0] energy_clk;

  generate
    for (beat = 0; beat < 3; beat = beat + 1) begin : gate
      tpg_clock_gate u_history_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(phase[beat]),
        .scan_en(scan_en),
        .gated_clk(history_clk[beat])
      );

      tpg_clock_gate u_energy_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(phase[beat+2]),
        .scan_en(scan_en),
        .gated_clk(energy_clk[beat])
      );
    end
  endgenerate

  // keep S(t+1) and S(t) of every group
  wire [119:0] sum_next_all;
  wire [119:0] sum_this_all;

  generate
    for (group = 0; group < 6; group = group + 1) begin : history
      reg [19:0] sum_next;
      reg [19:0] sum_this;

      always @(posedge history_clk[group/2] or negedge rst_n) begin
        if (!rst_n) begin
          sum_next <= 20'd0;
          sum_this <= 20'd0;
        end else begin
          sum_next <= (group % 2 == 1) ? lane_value1 : lane_value0;
          sum_this <= sum_next;
        end
      end

      assign sum_next_all[20*group +: 20] = sum_next;
      assign sum_this_all[20*group +: 20] = sum_this;
    end
  endgenerate

  // share the fold units over the beats, group g on unit g mod FOLD_UNITS
  wire [FOLD_UNITS-1:0]    unit_rising;
  wire [9*FOLD_UNITS-1:0]  unit_code;

  generate
    for (unit = 0; unit < FOLD_UNITS; unit = unit + 1) begin : fold
      reg  [19:0] sum_next;
      reg  [19:0] sum_this;
      reg         enable;
      wire        unit_clk;
      wire [20:0] value;
      integer     member;

      always @* begin
        sum_next = sum_next_all[20*unit +: 20];
        sum_this = sum_this_all[20*unit +: 20];
        enable = phase[unit/2+1];
        for (member = unit + FOLD_UNITS; member < 6; member = member + FOLD_UNITS) begin
          if (phase[member/2+1]) begin
            sum_next = sum_next_all[20*member +: 20];
            sum_this = sum_this_all[20*member +: 20];
          end
          enable = enable | phase[member/2+1];
        end
      end

      tpg_clock_gate u_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(enable),
        .scan_en(scan_en),
        .gated_clk(unit_clk)
      );

      tpg_slice_fold_unit u_unit (
        .clk(unit_clk),
        .rst_n(rst_n),
        .sum_next(sum_next),
        .sum_this(sum_this),
        .frac(fold_frac),
        .fold(value),
        .rising(unit_rising[unit])
      );

      tpg_energy_encode u_encode (
        .value(value),
        .code(unit_code[9*unit +: 9])
      );
    end
  endgenerate

  // report a peak where S(t) rose and S(t+1) did not
  generate
    for (group = 0; group < 6; group = group + 1) begin : energy
      reg       rise;
      reg [8:0] code;

      always @(posedge energy_clk[group/2] or negedge rst_n) begin
        if (!rst_n) begin
          rise <= 1'b0;
          code <= 9'd0;
        end else begin
          rise <= unit_rising[group % FOLD_UNITS];
          code <= unit_code[9*(group % FOLD_UNITS) +: 9] & {9{rise & ~unit_rising[group % FOLD_UNITS]}};
        end
      end

      assign grp_energy[9*group +: 9] = code;
    end
  endgenerate

  // load tag and flag of crossing t with the energies of groups 0 and 1
  always @(posedge energy_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      grp_tag <= 4'd0;
      grp_misaligned <= 1'b0;
    end else begin
      grp_tag <= count - 4'd1;
      grp_misaligned <= last_misaligned;
    end
  end

  // the first crossing after reset has no predecessor to report
  reg crossing_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_seen <= 1'b0;
      grp_valid <= 1'b0;
    end else begin
      crossing_seen <= crossing_seen | phase[4];
      grp_valid <= crossing_seen & phase[4];
    end
  end

endmodule
