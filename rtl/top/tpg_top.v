// Trigger concentrator top

module tpg_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         clk_ring,
  input  wire         rst_ring_n,
  input  wire [255:0] code_data,
  input  wire         code_valid,
  input  wire         code_first,
  output wire [63:0]  frame_data,
  output wire         frame_valid,
  output wire         frame_first,
  input  wire         ring_in,
  input  wire         ring_shift,
  input  wire         ring_update,
  input  wire         ring_capture,
  output wire         ring_out,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [4:0]   scan_in,
  output wire [4:0]   scan_out
);

  wire         rst_sync_n;
  wire         ring_rst_sync_n;
  wire         ring_rst_clk_n;
  wire         segment_out;
  wire [7:0]   module_id;
  wire         update_flag;
  wire         crossing_start;
  wire         crossing_accept;
  wire         crossing_apply;
  wire         cfg_copy;
  wire [7:0]   module_id_staged;
  wire [255:0] slice_code_data;
  wire         slice_code_valid;
  wire         slice_code_first;
  wire         slice_cfg_apply;
  wire [3:0]   grp_valid;
  wire [15:0]  grp_tag;
  wire [215:0] grp_energy;
  wire [3:0]   grp_misaligned;
  wire         result_valid;
  wire [111:0] result_entries;
  wire [15:0]  result_tags;
  wire [3:0]   result_misaligned;
  wire         result_parity;
  wire [3:0]   det_req_valid;
  wire [15:0]  det_req_tag;
  wire [11:0]  det_req_group;
  wire [3:0]   det_req_slot;
  wire [3:0]   det_ret_valid;
  wire [3:0]   det_ret_slot;
  wire [111:0] det_ret_codes;
  wire         read_parity;
  wire [27:0]  detail_first;
  wire [27:0]  detail_second;
  wire [4:0]   ring_chain;
  wire [24:0]  scan_chain;

  // Synchronize the resets
  tpg_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_sync_n)
  );

  tpg_reset_sync u_ring_reset_sync (
    .clk(clk_ring),
    .rst_n_in(rst_ring_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_sync_n)
  );

  tpg_reset_sync u_ring_reset_clk_sync (
    .clk(clk),
    .rst_n_in(rst_ring_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_clk_n)
  );

  // Shift the top's ring segment
  tpg_ring_segment u_ring_segment (
    .clk_ring(clk_ring),
    .rst_n(ring_rst_sync_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_out(segment_out),
    .module_id(module_id),
    .update_flag(update_flag)
  );

  tpg_lockup_latch u_ring_lockup (
    .clk(clk_ring),
    .rst_n(ring_rst_sync_n),
    .d(segment_out),
    .q(ring_chain[0])
  );

  // Copy and apply the configuration
  tpg_config_control u_config_control (
    .clk(clk),
    .rst_n(rst_sync_n),
    .ring_rst_n(ring_rst_clk_n),
    .update_flag(update_flag),
    .module_id(module_id),
    .crossing_start(crossing_start),
    .crossing_accept(crossing_accept),
    .crossing_apply(crossing_apply),
    .cfg_copy(cfg_copy),
    .module_id_staged(module_id_staged)
  );

  // Take in and distribute the code bus
  tpg_code_input u_code_input (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .code_data(code_data),
    .code_valid(code_valid),
    .code_first(code_first),
    .crossing_start(crossing_start),
    .crossing_accept(crossing_accept),
    .crossing_apply(crossing_apply),
    .slice_code_data(slice_code_data),
    .slice_code_valid(slice_code_valid),
    .slice_code_first(slice_code_first),
    .slice_cfg_apply(slice_cfg_apply)
  );

  // Place the four slices
  tpg_slice u_slice0 (
    .clk(clk),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .test_mode(test_mode),
    .code_data(slice_code_data[63:0]),
    .code_valid(slice_code_valid),
    .code_first(slice_code_first),
    .cfg_copy(cfg_copy),
    .cfg_apply(slice_cfg_apply),
    .grp_valid(grp_valid[0]),
    .grp_tag(grp_tag[3:0]),
    .grp_energy(grp_energy[53:0]),
    .grp_misaligned(grp_misaligned[0]),
    .det_req_valid(det_req_valid[0]),
    .det_req_tag(det_req_tag[3:0]),
    .det_req_group(det_req_group[2:0]),
    .det_req_slot(det_req_slot[0]),
    .det_ret_valid(det_ret_valid[0]),
    .det_ret_slot(det_ret_slot[0]),
    .det_ret_codes(det_ret_codes[27:0]),
    .ring_in(ring_chain[0]),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_out(ring_chain[1]),
    .scan_en(scan_en),
    .scan_in(scan_chain[4:0]),
    .scan_out(scan_chain[9:5])
  );

  tpg_slice u_slice1 (
    .clk(clk),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .test_mode(test_mode),
    .code_data(slice_code_data[127:64]),
    .code_valid(slice_code_valid),
    .code_first(slice_code_first),
    .cfg_copy(cfg_copy),
    .cfg_apply(slice_cfg_apply),
    .grp_valid(grp_valid[1]),
    .grp_tag(grp_tag[7:4]),
    .grp_energy(grp_energy[107:54]),
    .grp_misaligned(grp_misaligned[1]),
    .det_req_valid(det_req_valid[1]),
    .det_req_tag(det_req_tag[7:4]),
    .det_req_group(det_req_group[5:3]),
    .det_req_slot(det_req_slot[1]),
    .det_ret_valid(det_ret_valid[1]),
    .det_ret_slot(det_ret_slot[1]),
    .det_ret_codes(det_ret_codes[55:28]),
    .ring_in(ring_chain[1]),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_out(ring_chain[2]),
    .scan_en(scan_en),
    .scan_in(scan_chain[9:5]),
    .scan_out(scan_chain[14:10])
  );

  tpg_slice u_slice2 (
    .clk(clk),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .test_mode(test_mode),
    .code_data(slice_code_data[191:128]),
    .code_valid(slice_code_valid),
    .code_first(slice_code_first),
    .cfg_copy(cfg_copy),
    .cfg_apply(slice_cfg_apply),
    .grp_valid(grp_valid[2]),
    .grp_tag(grp_tag[11:8]),
    .grp_energy(grp_energy[161:108]),
    .grp_misaligned(grp_misaligned[2]),
    .det_req_valid(det_req_valid[2]),
    .det_req_tag(det_req_tag[11:8]),
    .det_req_group(det_req_group[8:6]),
    .det_req_slot(det_req_slot[2]),
    .det_ret_valid(det_ret_valid[2]),
    .det_ret_slot(det_ret_slot[2]),
    .det_ret_codes(det_ret_codes[83:56]),
    .ring_in(ring_chain[2]),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_out(ring_chain[3]),
    .scan_en(scan_en),
    .scan_in(scan_chain[14:10]),
    .scan_out(scan_chain[19:15])
  );

  tpg_slice u_slice3 (
    .clk(clk),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .test_mode(test_mode),
    .code_data(slice_code_data[255:192]),
    .code_valid(slice_code_valid),
    .code_first(slice_code_first),
    .cfg_copy(cfg_copy),
    .cfg_apply(slice_cfg_apply),
    .grp_valid(grp_valid[3]),
    .grp_tag(grp_tag[15:12]),
    .grp_energy(grp_energy[215:162]),
    .grp_misaligned(grp_misaligned[3]),
    .det_req_valid(det_req_valid[3]),
    .det_req_tag(det_req_tag[15:12]),
    .det_req_group(det_req_group[11:9]),
    .det_req_slot(det_req_slot[3]),
    .det_ret_valid(det_ret_valid[3]),
    .det_ret_slot(det_ret_slot[3]),
    .det_ret_codes(det_ret_codes[111:84]),
    .ring_in(ring_chain[3]),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_out(ring_chain[4]),
    .scan_en(scan_en),
    .scan_in(scan_chain[19:15]),
    .scan_out(scan_chain[24:20])
  );

  assign scan_chain[4:0] = scan_in;
  assign scan_out = scan_chain[24:20];
  assign ring_out = ring_chain[4];

  // Sort the groups of each crossing
  tpg_sorter u_sorter (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .grp_valid(grp_valid),
    .grp_tag(grp_tag),
    .grp_energy(grp_energy),
    .grp_misaligned(grp_misaligned),
    .result_valid(result_valid),
    .result_entries(result_entries),
    .result_tags(result_tags),
    .result_misaligned(result_misaligned),
    .result_parity(result_parity)
  );

  // Request the detail of ranks 0 and 1
  tpg_detail_request u_detail_request (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .first_address(result_entries[102:98]),
    .second_address(result_entries[88:84]),
    .result_tags(result_tags),
    .result_parity(result_parity),
    .det_req_valid(det_req_valid),
    .det_req_tag(det_req_tag),
    .det_req_group(det_req_group),
    .det_req_slot(det_req_slot),
    .det_ret_valid(det_ret_valid),
    .det_ret_slot(det_ret_slot),
    .det_ret_codes(det_ret_codes),
    .read_parity(read_parity),
    .detail_first(detail_first),
    .detail_second(detail_second)
  );

  // Pack and send the frames
  tpg_packer u_packer (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .crossing_first(slice_code_first),
    .crossing_apply(slice_cfg_apply),
    .module_id_staged(module_id_staged),
    .result_valid(result_valid),
    .result_entries(result_entries),
    .result_tag(result_tags[3:0]),
    .result_misaligned(result_misaligned),
    .detail_first(detail_first),
    .detail_second(detail_second),
    .read_parity(read_parity),
    .frame_data(frame_data),
    .frame_valid(frame_valid),
    .frame_first(frame_first)
  );

endmodule
