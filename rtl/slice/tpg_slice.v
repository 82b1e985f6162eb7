// Trigger concentrator slice

module tpg_slice #(
  parameter FOLD_UNITS = 6
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clk_ring,
  input  wire        rst_ring_n,
  input  wire        test_mode,
  input  wire [63:0] code_data,
  input  wire        code_valid,
  input  wire        code_first,
  input  wire        cfg_copy,
  input  wire        cfg_apply,
  output wire        grp_valid,
  output wire [3:0]  grp_tag,
  output wire [53:0] grp_energy,
  output wire        grp_misaligned,
  input  wire        det_req_valid,
  input  wire [3:0]  det_req_tag,
  input  wire [2:0]  det_req_group,
  input  wire        det_req_slot,
  output wire        det_ret_valid,
  output wire        det_ret_slot,
  output wire [27:0] det_ret_codes,
  input  wire        ring_in,
  input  wire        ring_shift,
  input  wire        ring_update,
  input  wire        ring_capture,
  output wire        ring_out,
  input  wire        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [4:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [4:0]  scan_out
);

  // release both resets synchronously
  wire clk_rst_n;
  wire ring_rst_n;

  tpg_reset_sync u_clk_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(clk_rst_n)
  );

  tpg_reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_n_in(rst_ring_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_n)
  );

  // input register and alignment
  wire [55:0] beat_codes;
  wire [4:0]  phase;
  wire        apply;
  wire [3:0]  beat_tag;
  wire [3:0]  count;
  wire        last_misaligned;
  wire [5:0]  flags;
  wire        flag_clear;

  tpg_slice_input u_input (
    .clk(clk),
    .rst_n(clk_rst_n),
    .code_data(code_data),
    .code_valid(code_valid),
    .code_first(code_first),
    .cfg_apply(cfg_apply),
    .flag_clear(flag_clear),
    .beat_codes(beat_codes),
    .phase(phase),
    .apply(apply),
    .beat_tag(beat_tag),
    .count(count),
    .last_misaligned(last_misaligned),
    .flags(flags)
  );

  // ring segment
  wire [12:0] ring_config;

  tpg_slice_ring u_ring (
    .clk_ring(clk_ring),
    .rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .flags(flags),
    .ring_config(ring_config),
    .ring_out(ring_out)
  );

  // configuration in force
  wire [5:0] group_mask;
  wire [5:0] fold_frac;
  wire [3:0] frac_tag;
  wire [5:0] detail_frac;

  tpg_slice_config u_config (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .cfg_copy(cfg_copy),
    .ring_config(ring_config),
    .apply(apply),
    .phase(phase[1:0]),
    .count(count),
    .read_tag(frac_tag),
    .group_mask(group_mask),
    .flag_clear(flag_clear),
    .fold_frac(fold_frac),
    .read_frac(detail_frac)
  );

  // energies
  tpg_slice_energy #(.FOLD_UNITS(FOLD_UNITS)) u_energy (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .beat_codes(beat_codes),
    .phase(phase),
    .group_mask(group_mask),
    .fold_frac(fold_frac),
    .count(count),
    .last_misaligned(last_misaligned),
    .grp_valid(grp_valid),
    .grp_tag(grp_tag),
    .grp_energy(grp_energy),
    .grp_misaligned(grp_misaligned)
  );

  // ring buffer and detail reads
  wire        fold_valid;
  wire        fold_slot;
  wire [27:0] fold_this;
  wire [27:0] fold_next;

  tpg_slice_buffer u_buffer (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .beat_codes(beat_codes),
    .beat(phase[2:0]),
    .beat_tag(beat_tag),
    .det_req_valid(det_req_valid),
    .det_req_tag(det_req_tag),
    .det_req_group(det_req_group),
    .det_req_slot(det_req_slot),
    .fold_valid(fold_valid),
    .frac_tag(frac_tag),
    .fold_slot(fold_slot),
    .fold_this(fold_this),
    .fold_next(fold_next)
  );

  tpg_slice_detail u_detail (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .fold_valid(fold_valid),
    .fold_slot(fold_slot),
    .head_frac(detail_frac),
    .fold_this(fold_this),
    .fold_next(fold_next),
    .det_ret_valid(det_ret_valid),
    .det_ret_slot(det_ret_slot),
    .det_ret_codes(det_ret_codes)
  );

  // chains are stitched by the flow
  assign scan_out = 5'd0;

endmodule
