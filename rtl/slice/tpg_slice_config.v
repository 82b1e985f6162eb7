// Configuration staging and fold fraction table

module tpg_slice_config (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        cfg_copy,
  input  wire [12:0] ring_config,
  input  wire        apply,
  input  wire [1:0]  phase,
  input  wire [3:0]  count,
  input  wire [3:0]  read_tag,
  output wire [5:0]  group_mask,
  output wire        flag_clear,
  output reg  [5:0]  fold_frac,
  output wire [5:0]  read_frac
);

  // copy the ring-domain registers while they are static
  wire       staging_clk;
  reg  [5:0] staged_frac;
  reg  [5:0] staged_mask;
  reg        staged_clear;

  tpg_clock_gate u_staging_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(cfg_copy),
    .scan_en(scan_en),
    .gated_clk(staging_clk)
  );

  always @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_frac <= 6'd0;
      staged_mask <= 6'd0;
      staged_clear <= 1'b0;
    end else begin
      staged_frac <= ring_config[5:0];
      staged_mask <= ring_config[11:6];
      staged_clear <= ring_config[12];
    end
  end

  // take staged values into use with beat 0 of the crossing
  wire       in_use_clk;
  reg  [5:0] in_use_frac;
  reg  [5:0] in_use_mask;

  tpg_clock_gate u_in_use_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(apply),
    .scan_en(scan_en),
    .gated_clk(in_use_clk)
  );

  always @(posedge in_use_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use_frac <= 6'd0;
      in_use_mask <= 6'd0;
    end else begin
      in_use_frac <= staged_frac;
      in_use_mask <= staged_mask;
    end
  end

  // beat 0 of an applying crossing sees the staged mask before it is in use
  assign group_mask = {in_use_mask[5:2], apply ? staged_mask[1:0] : in_use_mask[1:0]};
  assign flag_clear = staged_clear;

  // hold frac(t) for the fold while crossing t+1 arrives
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fold_frac <= 6'd0;
    else if (phase[0])
      fold_frac <= in_use_frac;
  end

  // record the fraction in force for every crossing by its tag
  wire [95:0] frac_table;
  genvar      entry;

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : table_entry
      reg [5:0] frac;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          frac <= 6'd0;
        else if (phase[1] && count == entry)
          frac <= in_use_frac;
      end

      assign frac_table[6*entry +: 6] = frac;
    end
  endgenerate

  assign read_frac = frac_table[6*read_tag +: 6];

endmodule
