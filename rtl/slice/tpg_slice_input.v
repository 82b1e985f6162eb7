// Input register and crossing alignment

module tpg_slice_input (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [63:0] code_data,
  input  wire        code_valid,
  input  wire        code_first,
  input  wire        cfg_apply,
  input  wire        flag_clear,
  output wire [55:0] beat_codes,
  output reg  [4:0]  phase,
  output reg         apply,
  output wire [3:0]  beat_tag,
  output reg  [3:0]  count,
  output reg         last_misaligned,
  output reg  [5:0]  flags
);

  // register the code bus
  reg [63:0] beat_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= 64'd0;
      phase <= 5'd0;
      apply <= 1'b0;
    end else begin
      beat_data <= code_data;
      phase <= {phase[3:0], code_valid & code_first};
      apply <= cfg_apply;
    end
  end

  assign beat_codes = {beat_data[59:32], beat_data[27:0]};

  // count crossings from link 0's first tag
  reg started;

  assign beat_tag = !phase[0] ? count :
                    started   ? count + 4'd1 :
                                beat_data[31:28];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      count <= 4'd0;
    end else if (phase[0]) begin
      started <= 1'b1;
      count <= beat_tag;
    end
  end

  // compare both link tags of the beat
  wire       slip0 = beat_data[31:28] != beat_tag;
  wire       slip1 = beat_data[63:60] != beat_tag;
  wire [5:0] mismatch = {phase[2] & slip1, phase[2] & slip0,
                         phase[1] & slip1, phase[1] & slip0,
                         phase[0] & slip1, phase[0] & slip0};

  // keep sticky flags, a new mismatch wins over the clear
  reg crossing_misaligned;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 6'd0;
      crossing_misaligned <= 1'b0;
      last_misaligned <= 1'b0;
    end else begin
      flags <= (flags & {6{~(apply & flag_clear)}}) | mismatch;
      crossing_misaligned <= (crossing_misaligned & ~phase[0]) | (|mismatch);
      if (phase[0])
        last_misaligned <= crossing_misaligned;
    end
  end

endmodule
