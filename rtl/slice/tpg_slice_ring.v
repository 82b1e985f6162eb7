// Register ring segment

module tpg_slice_ring (
  input  wire        clk_ring,
  input  wire        rst_n,
  input  wire        ring_in,
  input  wire        ring_shift,
  input  wire        ring_update,
  input  wire        ring_capture,
  input  wire [5:0]  flags,
  output reg  [12:0] ring_config,
  output wire        ring_out
);

  // Keep the flag synchronizer out of the ring reset, so that the first
  // capture after a ring reset already reads the flags
  wire [5:0] flags_ring;

  tpg_sync2 #(.WIDTH(6)) u_flag_sync (
    .clk(clk_ring),
    .rst_n(1'b1),
    .d(flags),
    .q(flags_ring)
  );

  // capture over update over shift
  reg [18:0] stages;

  always @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 19'd0;
      ring_config <= 13'd0;
    end else if (ring_capture) begin
      stages <= {flags_ring, ring_config};
    end else if (ring_update) begin
      ring_config <= stages[12:0];
    end else if (ring_shift) begin
      stages <= {ring_in, stages[18:1]};
    end
  end

  tpg_lockup_latch u_out_latch (
    .clk(clk_ring),
    .rst_n(rst_n),
    .d(stages[0]),
    .q(ring_out)
  );

endmodule
