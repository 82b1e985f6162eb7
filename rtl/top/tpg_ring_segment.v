// Top ring segment

module tpg_ring_segment (
  input  wire       clk_ring,
  input  wire       rst_n,
  input  wire       ring_in,
  input  wire       ring_shift,
  input  wire       ring_update,
  input  wire       ring_capture,
  output wire       ring_out,
  output reg  [7:0] module_id,
  output reg        update_flag
);

  reg [7:0] shift_stage;

  // Give capture priority over update and shift
  always @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      shift_stage <= 8'd0;
    end else if (ring_capture) begin
      shift_stage <= module_id;
    end else if (ring_shift && !ring_update) begin
      shift_stage <= {ring_in, shift_stage[7:1]};
    end
  end

  // Update the module ID and toggle the flag
  always @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      module_id <= 8'd0;
      update_flag <= 1'b0;
    end else if (ring_update && !ring_capture) begin
      module_id <= shift_stage;
      update_flag <= !update_flag;
    end
  end

  assign ring_out = shift_stage[0];

endmodule
