// Trigger concentrator reference model

package tpg_model;

  localparam int NumSlices = 4;
  localparam int NumLinks = 6;
  localparam int NumCells = 4;
  localparam int NumGroups = NumSlices * NumLinks;
  localparam int NumRanks = 8;
  localparam int RingBits = 84;

  // Beat b of a crossing in bits 256b+255:256b
  typedef logic [767:0] crossing_t;
  typedef logic [191:0] frame_t;

  typedef struct packed {
    logic [7:0]                          module_id;
    logic [NumSlices-1:0][5:0]           frac;
    logic [NumSlices-1:0][NumLinks-1:0]  mask;
    logic [NumSlices-1:0]                clear;
  } config_t;

  typedef struct {
    bit                                  started;
    crossing_t                           pending;
    config_t                             pending_cfg;
    logic [NumGroups-1:0][20:0]          previous_sum;
    logic [NumGroups-1:0][20:0]          pending_sum;
    logic [NumSlices-1:0][3:0]           count;
    logic [NumSlices-1:0]                pending_misaligned;
    logic [NumSlices-1:0][NumLinks-1:0]  flags;
    logic [7:0]                          frame_count;
  } model_state_t;

  // Each function carries no_inline_task because Verilator otherwise inlines them into the
  // bench and unrolls the loops around them, which takes the bench build to a quarter hour.

  // Link word access

  function automatic int link_base(int slice, int link);
    /* verilator no_inline_task */
    return 256 * (link / 2) + 64 * slice + 32 * (link % 2);
  endfunction

  function automatic logic [31:0] link_word(crossing_t crossing, int slice, int link);
    /* verilator no_inline_task */
    return crossing[link_base(slice, link) +: 32];
  endfunction

  function automatic crossing_t with_link_word(crossing_t crossing, int slice, int link,
                                               logic [31:0] word);
    /* verilator no_inline_task */
    crossing_t result;
    result = crossing;
    result[link_base(slice, link) +: 32] = word;
    return result;
  endfunction

  function automatic logic [3:0] link_tag(crossing_t crossing, int slice, int link);
    /* verilator no_inline_task */
    logic [31:0] word;
    word = link_word(crossing, slice, link);
    return word[31:28];
  endfunction

  function automatic logic [6:0] cell_code(crossing_t crossing, int slice, int link,
                                           int cell_index);
    /* verilator no_inline_task */
    logic [31:0] word;
    word = link_word(crossing, slice, link);
    return word[7*cell_index +: 7];
  endfunction

  function automatic logic [4:0] group_address(int slice, int link);
    /* verilator no_inline_task */
    return {2'(slice), 3'(link)};
  endfunction

  // Number formats

  function automatic int leading_one(logic [20:0] value);
    /* verilator no_inline_task */
    for (int bit_index = 20; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) return bit_index;
    end
    return -1;
  endfunction

  function automatic logic [18:0] linearize(logic [6:0] code);
    /* verilator no_inline_task */
    logic [18:0] value;
    if (code[6:3] == 4'd0) return {16'd0, code[2:0]};
    value = 19'(8 + int'(code[2:0]));
    return value << (code[6:3] - 4'd1);
  endfunction

  function automatic logic [6:0] encode_cell(logic [20:0] value);
    /* verilator no_inline_task */
    int position;
    logic [20:0] shifted;
    if (value < 21'd8) return value[6:0];
    position = leading_one(value);
    if (position - 2 > 15) return 7'h7F;
    shifted = value >> (position - 3);
    return {4'(position - 2), shifted[2:0]};
  endfunction

  function automatic logic [8:0] encode_energy(logic [20:0] value);
    /* verilator no_inline_task */
    int position;
    logic [20:0] shifted;
    if (value < 21'd16) return value[8:0];
    position = leading_one(value);
    shifted = value >> (position - 4);
    return {5'(position - 3), shifted[3:0]};
  endfunction

  // Fold of one value with its successor, as for energies and details
  function automatic logic [20:0] fold(logic [20:0] current, logic [20:0] next, logic [5:0] frac);
    /* verilator no_inline_task */
    logic [26:0] product;
    product = 27'(frac) * 27'(next);
    return 21'(27'(current) + (product >> 6));
  endfunction

  // Group sums

  function automatic logic [20:0] group_sum(crossing_t crossing, int slice, int link,
                                            config_t cfg);
    /* verilator no_inline_task */
    logic [20:0] sum;
    if (cfg.mask[slice][link]) return 21'd0;
    sum = 21'd0;
    for (int cell_index = 0; cell_index < NumCells; cell_index++) begin
      sum += 21'(linearize(cell_code(crossing, slice, link, cell_index)));
    end
    return sum;
  endfunction

  function automatic logic [20:0] peak_energy(logic [20:0] previous, logic [20:0] current,
                                              logic [20:0] next, logic [5:0] frac);
    /* verilator no_inline_task */
    if (current > previous && current >= next && current > 21'd0) begin
      return fold(current, next, frac);
    end
    return 21'd0;
  endfunction

  function automatic logic [27:0] group_detail(crossing_t current, crossing_t next,
                                               int slice, int link, logic [5:0] frac);
    /* verilator no_inline_task */
    logic [27:0] detail;
    logic [20:0] value;
    for (int cell_index = 0; cell_index < NumCells; cell_index++) begin
      value = fold(21'(linearize(cell_code(current, slice, link, cell_index))),
                   21'(linearize(cell_code(next, slice, link, cell_index))), frac);
      detail[7*cell_index +: 7] = encode_cell(value);
    end
    return detail;
  endfunction

  // Sort by energy code, lower address first on equal codes
  function automatic void rank_groups(input logic [NumGroups-1:0][8:0] energy,
                                      output int ranked[NumRanks]);
    /* verilator no_inline_task */
    bit taken[NumGroups];
    int best;
    for (int group = 0; group < NumGroups; group++) taken[group] = 0;
    for (int rank = 0; rank < NumRanks; rank++) begin
      best = -1;
      for (int group = 0; group < NumGroups; group++) begin
        if (!taken[group] && (best < 0 || energy[group] > energy[best])) best = group;
      end
      taken[best] = 1;
      ranked[rank] = best;
    end
  endfunction

  // Ring fields

  function automatic logic [18:0] ring_segment(logic [RingBits-1:0] ring, int slice);
    /* verilator no_inline_task */
    return ring[57 - 19 * slice +: 19];
  endfunction

  function automatic config_t config_from_ring(logic [RingBits-1:0] ring);
    /* verilator no_inline_task */
    config_t cfg;
    logic [18:0] segment;
    cfg.module_id = ring[83:76];
    for (int slice = 0; slice < NumSlices; slice++) begin
      segment = ring_segment(ring, slice);
      cfg.frac[slice] = segment[5:0];
      cfg.mask[slice] = segment[11:6];
      cfg.clear[slice] = segment[12];
    end
    return cfg;
  endfunction

  // Ring content after a capture
  function automatic logic [RingBits-1:0] ring_from_registers(
      config_t cfg, logic [NumSlices-1:0][NumLinks-1:0] flags);
    /* verilator no_inline_task */
    logic [RingBits-1:0] ring;
    ring[83:76] = cfg.module_id;
    for (int slice = 0; slice < NumSlices; slice++) begin
      ring[57 - 19 * slice +: 19] = {flags[slice], cfg.clear[slice], cfg.mask[slice],
                                     cfg.frac[slice]};
    end
    return ring;
  endfunction

  function automatic int status_ring_bit(int slice, int link);
    /* verilator no_inline_task */
    return 57 - 19 * slice + 13 + link;
  endfunction

  // Crossing flow

  function automatic model_state_t model_reset();
    /* verilator no_inline_task */
    model_state_t state;
    state.started = 0;
    state.pending = '0;
    state.pending_cfg = '0;
    state.previous_sum = '0;
    state.pending_sum = '0;
    state.count = '0;
    state.pending_misaligned = '0;
    state.flags = '0;
    state.frame_count = '0;
    return state;
  endfunction

  // Take the next accepted crossing with the configuration in force for it.
  // Returns 1 with the frame of the crossing before it, once there is one.
  function automatic bit model_accept(inout model_state_t state, input crossing_t crossing,
                                      input config_t cfg, input bit applied,
                                      output frame_t frame);
    /* verilator no_inline_task */
    logic [NumGroups-1:0][20:0] sum;
    logic [NumGroups-1:0][8:0] energy;
    logic [NumSlices-1:0] misaligned;
    logic [NumSlices-1:0][3:0] count;
    int ranked[NumRanks];
    int group;
    bit frame_valid;

    // compare tags with the counts
    for (int slice = 0; slice < NumSlices; slice++) begin
      if (!state.started) count[slice] = link_tag(crossing, slice, 0);
      else count[slice] = state.count[slice] + 4'd1;
      if (applied && cfg.clear[slice]) state.flags[slice] = '0;
      misaligned[slice] = 1'b0;
      for (int link = 0; link < NumLinks; link++) begin
        if (link_tag(crossing, slice, link) != count[slice]) begin
          state.flags[slice][link] = 1'b1;
          misaligned[slice] = 1'b1;
        end
      end
    end

    // sum the groups
    for (int slice = 0; slice < NumSlices; slice++) begin
      for (int link = 0; link < NumLinks; link++) begin
        sum[slice * NumLinks + link] = group_sum(crossing, slice, link, cfg);
      end
    end

    // report the pending crossing
    frame = '0;
    frame_valid = state.started;
    if (state.started) begin
      for (int slice = 0; slice < NumSlices; slice++) begin
        for (int link = 0; link < NumLinks; link++) begin
          group = slice * NumLinks + link;
          energy[group] = encode_energy(peak_energy(state.previous_sum[group],
                                                    state.pending_sum[group], sum[group],
                                                    state.pending_cfg.frac[slice]));
        end
      end
      rank_groups(energy, ranked);

      frame[191:184] = state.pending_cfg.module_id;
      frame[183:180] = state.count[0];
      frame[179:176] = state.pending_misaligned;
      frame[175:168] = state.frame_count;
      for (int rank = 0; rank < NumRanks; rank++) begin
        frame[154 - 14 * rank +: 14] = {energy[ranked[rank]],
                                        group_address(ranked[rank] / NumLinks,
                                                      ranked[rank] % NumLinks)};
      end
      for (int rank = 0; rank < 2; rank++) begin
        frame[28 - 28 * rank +: 28] = group_detail(state.pending, crossing,
                                                   ranked[rank] / NumLinks,
                                                   ranked[rank] % NumLinks,
                                                   state.pending_cfg.frac[ranked[rank] / NumLinks]);
      end
      state.frame_count += 8'd1;
      state.previous_sum = state.pending_sum;
    end else begin
      state.previous_sum = '0;
    end

    // hold this crossing until the next one
    state.started = 1;
    state.pending = crossing;
    state.pending_cfg = cfg;
    state.pending_sum = sum;
    state.count = count;
    state.pending_misaligned = misaligned;
    return frame_valid;
  endfunction

  // Frame fields for messages

  function automatic string describe_frame(frame_t frame);
    /* verilator no_inline_task */
    string text;
    text = $sformatf("id %02h tag %h mis %h count %02h", frame[191:184], frame[183:180],
                     frame[179:176], frame[175:168]);
    for (int rank = 0; rank < NumRanks; rank++) begin
      text = {text, $sformatf(" %03h@%02h", frame[167 - 14 * rank -: 9],
                              frame[158 - 14 * rank -: 5])};
    end
    text = {text, $sformatf(" detail %07h %07h", frame[55:28], frame[27:0])};
    return text;
  endfunction

  function automatic string frame_difference(frame_t expected, frame_t actual);
    /* verilator no_inline_task */
    string text;
    text = "";
    if (expected[191:184] != actual[191:184]) text = {text, " module_id"};
    if (expected[183:180] != actual[183:180]) text = {text, " tag"};
    if (expected[179:176] != actual[179:176]) text = {text, " misaligned"};
    if (expected[175:168] != actual[175:168]) text = {text, " frame_count"};
    for (int rank = 0; rank < NumRanks; rank++) begin
      if (expected[167 - 14 * rank -: 9] != actual[167 - 14 * rank -: 9]) begin
        text = {text, $sformatf(" energy%0d", rank)};
      end
      if (expected[158 - 14 * rank -: 5] != actual[158 - 14 * rank -: 5]) begin
        text = {text, $sformatf(" address%0d", rank)};
      end
    end
    if (expected[55:28] != actual[55:28]) text = {text, " detail0"};
    if (expected[27:0] != actual[27:0]) text = {text, " detail1"};
    return text;
  endfunction

endpackage
