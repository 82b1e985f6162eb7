// Reference model checks

module tpg_model_check;

  import tpg_model::*;

  int failures = 0;

  task automatic expect_value(string name, logic [191:0] actual, logic [191:0] expected);
    if (actual != expected) begin
      $display("MODEL FAIL %s: %0h, expected %0h", name, actual, expected);
      failures++;
    end
  endtask

  function automatic crossing_t make_crossing(logic [3:0] tag);
    crossing_t crossing;
    crossing = '0;
    for (int slice = 0; slice < NumSlices; slice++) begin
      for (int link = 0; link < NumLinks; link++) begin
        crossing = with_link_word(crossing, slice, link, {tag, 28'd0});
      end
    end
    return crossing;
  endfunction

  function automatic crossing_t with_cells(crossing_t crossing, int slice, int link,
                                           logic [6:0] cell3, logic [6:0] cell2,
                                           logic [6:0] cell1, logic [6:0] cell0);
    logic [31:0] word;
    word = link_word(crossing, slice, link);
    return with_link_word(crossing, slice, link, {word[31:28], cell3, cell2, cell1, cell0});
  endfunction

  function automatic logic [13:0] entry(frame_t frame, int rank);
    return frame[154 - 14 * rank +: 14];
  endfunction

  initial begin
    model_state_t state;
    config_t cfg;
    crossing_t first;
    crossing_t second;
    crossing_t third;
    frame_t frame;
    frame_t expected;
    bit valid;
    logic [RingBits-1:0] ring;
    logic [31:0] word;

    // check the cell code
    $display("model: cell codes");
    expect_value("lin 00", linearize(7'h00), 0);
    expect_value("lin 07", linearize(7'h07), 7);
    expect_value("lin 08", linearize(7'h08), 8);
    expect_value("lin 0F", linearize(7'h0F), 15);
    expect_value("lin 10", linearize(7'h10), 16);
    expect_value("lin 2B", linearize(7'h2B), 176);
    expect_value("lin 7F", linearize(7'h7F), 245760);
    expect_value("enc 7", encode_cell(21'd7), 7'h07);
    expect_value("enc 8", encode_cell(21'd8), 7'h08);
    expect_value("enc 17", encode_cell(21'd17), 7'h10);
    expect_value("enc 20", encode_cell(21'd20), 7'h12);
    expect_value("enc 190", encode_cell(21'd190), 7'h2B);
    expect_value("enc 262143", encode_cell(21'd262143), 7'h7F);
    expect_value("enc 487680", encode_cell(21'd487680), 7'h7F);
    for (int code = 0; code < 128; code++) begin
      expect_value($sformatf("round trip %02h", code), encode_cell(21'(linearize(7'(code)))),
                   code);
    end

    // check the energy code
    $display("model: energy codes");
    expect_value("energy 15", encode_energy(21'd15), 9'h00F);
    expect_value("energy 16", encode_energy(21'd16), 9'h010);
    expect_value("energy 31", encode_energy(21'd31), 9'h01F);
    expect_value("energy 32", encode_energy(21'd32), 9'h020);
    expect_value("energy 33", encode_energy(21'd33), 9'h020);
    expect_value("energy 1950720", encode_energy(21'd1950720), 9'h11D);
    expect_value("energy max", encode_energy(21'h1FFFFF), 9'h11F);

    // check the ring fields
    $display("model: ring fields");
    ring = '0;
    ring[83:76] = 8'hA5;
    ring[75:57] = {6'b000011, 1'b1, 6'b100001, 6'd63};
    ring[18:0] = {6'b111111, 1'b0, 6'b000100, 6'd20};
    cfg = config_from_ring(ring);
    expect_value("module id", cfg.module_id, 8'hA5);
    expect_value("frac 0", cfg.frac[0], 63);
    expect_value("mask 0", cfg.mask[0], 6'b100001);
    expect_value("clear 0", cfg.clear[0], 1);
    expect_value("frac 3", cfg.frac[3], 20);
    expect_value("mask 3", cfg.mask[3], 6'b000100);
    expect_value("clear 3", cfg.clear[3], 0);
    expect_value("status bit", status_ring_bit(0, 1), 71);
    expect_value("capture", ring_from_registers(cfg, {6'b111111, 12'd0, 6'b000011}), ring);

    // two crossings after reset: one peak, fold with frac 32
    $display("model: first frame after reset");
    state = model_reset();
    cfg = '0;
    cfg.module_id = 8'hA5;
    cfg.frac = {4{6'd32}};
    first = with_cells(make_crossing(4'd3), 0, 0, 7'h00, 7'h00, 7'h00, 7'h10);
    second = with_cells(make_crossing(4'd4), 0, 0, 7'h00, 7'h00, 7'h00, 7'h08);
    valid = model_accept(state, first, cfg, 1, frame);
    expect_value("no frame yet", valid, 0);
    valid = model_accept(state, second, cfg, 0, frame);
    expect_value("frame", valid, 1);
    expected = {8'hA5, 4'd3, 4'd0, 8'd0,
                {9'h014, 5'd0}, {9'h0, 5'd1}, {9'h0, 5'd2}, {9'h0, 5'd3},
                {9'h0, 5'd4}, {9'h0, 5'd5}, {9'h0, 5'd8}, {9'h0, 5'd9},
                {7'h00, 7'h00, 7'h00, 7'h12}, 28'd0};
    expect_value("frame high", frame[191:128], expected[191:128]);
    expect_value("frame middle", frame[127:64], expected[127:64]);
    expect_value("frame low", frame[63:0], expected[63:0]);

    // rising then equal: the first of two equal sums is the peak, the second is not
    $display("model: peak conditions and ties");
    third = with_cells(make_crossing(4'd5), 0, 0, 7'h00, 7'h00, 7'h00, 7'h08);
    third = with_cells(third, 2, 1, 7'h00, 7'h00, 7'h00, 7'h08);
    third = with_cells(third, 1, 4, 7'h00, 7'h00, 7'h00, 7'h08);
    valid = model_accept(state, third, cfg, 0, frame);
    // crossing 2: S = 8 after 16 is no peak; count 1 in frame 1
    expect_value("frame 1 count", frame[175:168], 1);
    expect_value("frame 1 tag", frame[183:180], 4);
    expect_value("frame 1 rank 0", entry(frame, 0), {9'h0, 5'd0});
    // crossing 3: three equal groups, then zero
    valid = model_accept(state, make_crossing(4'd6), cfg, 0, frame);
    expect_value("tie rank 0", entry(frame, 0), {9'h008, 5'd12});
    expect_value("tie rank 1", entry(frame, 1), {9'h008, 5'd17});
    expect_value("tie rank 2", entry(frame, 2), {9'h0, 5'd0});
    expect_value("tie detail 0", frame[55:28], {7'h00, 7'h00, 7'h00, 7'h08});
    expect_value("tie detail 1", frame[27:0], {7'h00, 7'h00, 7'h00, 7'h08});

    // mask and misalignment
    $display("model: mask and misalignment");
    state = model_reset();
    cfg = '0;
    cfg.mask[1] = 6'b000100;
    first = with_cells(make_crossing(4'd9), 1, 2, 7'h7F, 7'h7F, 7'h7F, 7'h7F);
    first = with_cells(first, 1, 3, 7'h01, 7'h00, 7'h00, 7'h00);
    first = with_link_word(first, 3, 4, {4'd8, 28'd0});
    valid = model_accept(state, first, cfg, 1, frame);
    expect_value("flags", state.flags, {6'b010000, 18'd0});
    second = make_crossing(4'd10);
    valid = model_accept(state, second, cfg, 0, frame);
    expect_value("masked rank 0", entry(frame, 0), {9'h001, 5'd11});
    expect_value("masked detail", frame[55:28], {7'h01, 21'd0});
    expect_value("unmasked detail", frame[27:0], 28'd0);
    expect_value("misaligned", frame[179:176], 4'b1000);
    expect_value("tag", frame[183:180], 9);
    // a clear that applies with a new mismatch keeps that flag
    cfg.clear = 4'b1111;
    third = with_link_word(make_crossing(4'd11), 0, 5, {4'd2, 28'd0});
    valid = model_accept(state, third, cfg, 1, frame);
    expect_value("flags after clear", state.flags, {18'd0, 6'b100000});

    // full-scale energy and detail
    $display("model: full scale");
    state = model_reset();
    cfg = '0;
    cfg.frac = {4{6'd63}};
    cfg.module_id = 8'hFF;
    first = make_crossing(4'd15);
    for (int slice = 0; slice < NumSlices; slice++) begin
      for (int link = 0; link < NumLinks; link++) begin
        first = with_cells(first, slice, link, 7'h7F, 7'h7F, 7'h7F, 7'h7F);
      end
    end
    second = first;
    for (int slice = 0; slice < NumSlices; slice++) begin
      for (int link = 0; link < NumLinks; link++) begin
        word = link_word(first, slice, link);
        second = with_link_word(second, slice, link, {4'd0, word[27:0]});
      end
    end
    valid = model_accept(state, first, cfg, 1, frame);
    valid = model_accept(state, second, cfg, 0, frame);
    expect_value("full id", frame[191:184], 8'hFF);
    expect_value("full tag", frame[183:180], 4'hF);
    expect_value("full rank 0", entry(frame, 0), {9'h11D, 5'd0});
    expect_value("full rank 7", entry(frame, 7), {9'h11D, 5'd9});
    expect_value("full detail", frame[55:0], {8{7'h7F}});

    if (failures == 0) $display("MODEL PASS");
    else $display("MODEL FAIL %0d checks", failures);
    $finish;
  end

endmodule
