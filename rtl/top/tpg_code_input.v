// Code bus input and distribution

module tpg_code_input (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [255:0] code_data,
  input  wire         code_valid,
  input  wire         code_first,
  output wire         crossing_start,
  input  wire         crossing_accept,
  input  wire         crossing_apply,
  output reg  [255:0] slice_code_data,
  output reg          slice_code_valid,
  output reg          slice_code_first,
  output reg          slice_cfg_apply
);

  wire         edge_clk;
  wire         slice_clk;
  reg  [255:0] edge_data;
  reg          edge_valid;
  reg          edge_first;
  reg          slice_beat1;
  reg          start_beat1;
  reg          start_beat2;

  // Register the bus at the south edge
  tpg_clock_gate u_edge_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(code_valid),
    .scan_en(scan_en),
    .gated_clk(edge_clk)
  );

  always @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_data <= 256'd0;
    end else begin
      edge_data <= code_data;
    end
  end

  // Follow the bus through rst_n
  // These registers have no reset, so that a crossing that began before rst_n ended keeps its
  // beats 1 and 2 and never starts a crossing of its own.
  always @(posedge clk) begin
    edge_valid <= code_valid;
    edge_first <= code_first;
  end

  // Start only outside beats 1 and 2 of a crossing, accepted or dropped
  assign crossing_start = edge_valid && edge_first && !start_beat1 && !start_beat2;

  always @(posedge clk) begin
    start_beat1 <= crossing_start;
    start_beat2 <= start_beat1;
  end

  wire slice_beat_next = crossing_accept || slice_code_first || slice_beat1;

  // Drive the slices with accepted crossings only
  tpg_clock_gate u_slice_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(slice_beat_next),
    .scan_en(scan_en),
    .gated_clk(slice_clk)
  );

  always @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_code_data <= 256'd0;
    end else begin
      slice_code_data <= edge_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_code_valid <= 1'b0;
      slice_code_first <= 1'b0;
      slice_beat1 <= 1'b0;
      slice_cfg_apply <= 1'b0;
    end else begin
      slice_code_valid <= slice_beat_next;
      slice_code_first <= crossing_accept;
      slice_beat1 <= slice_code_first;
      slice_cfg_apply <= crossing_apply;
    end
  end

endmodule
