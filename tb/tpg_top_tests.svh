// Top-level testbench runs

  // Crossing builders

  function automatic crossing_t uniform_crossing(logic [6:0] code);
    crossing_t crossing;
    crossing = '0;
    for (int slice = 0; slice < NumSlices; slice++) begin
      for (int link = 0; link < NumLinks; link++) begin
        crossing = with_link_word(crossing, slice, link, {4'd0, {4{code}}});
      end
    end
    return crossing;
  endfunction

  function automatic crossing_t with_group(crossing_t crossing, int slice, int link,
                                           int low, int high);
    return with_link_word(crossing, slice, link,
                          {4'd0, 7'(random_range(low, high)), 7'(random_range(low, high)),
                           7'(random_range(low, high)), 7'(random_range(low, high))});
  endfunction

  function automatic logic [RingBits-1:0] uniform_ring(logic [7:0] id, logic [5:0] frac,
                                                       logic [5:0] mask, logic clear);
    config_t cfg;
    cfg.module_id = id;
    cfg.frac = {NumSlices{frac}};
    cfg.mask = {NumSlices{mask}};
    cfg.clear = {NumSlices{clear}};
    return ring_from_registers(cfg, '0);
  endfunction

  // Configuration that the checked frames give an offered crossing, or -1
  function automatic int change_of_offer(int offer);
    if (epoch_skip < 0) return -1;
    for (int index = 0; index < epoch_stepped; index++) begin
      if (accepted_offer(index) == offer) return epoch_change[index];
    end
    return -1;
  endfunction

  function automatic void expect_first_in_force(int change, int offer, string what);
    if (change_of_offer(offer) != change || change_of_offer(offer - 1) == change) begin
      report_error($sformatf("bench: %s is not the first crossing with the new configuration",
                             what));
    end
  endfunction

  task automatic wait_codes_sent();
    while (code_queue.size() > 0) @(negedge clk);
    wait_traffic_idle();
  endtask

  // Update sampled by the next clk_ring edge, then rst_n or rst_ring_n in the given cycle after it
  task automatic update_then(int delay, bit main);
    ring_ready();
    ring_update = 1'b1;
    @(posedge clk_ring);
    #1.0;
    ring_update = 1'b0;
    repeat (delay) @(negedge clk);
    if (main) begin
      main_reset(3);
    end else begin
      @(negedge clk);
      ring_reset(2.0 * RingPeriod);
    end
  endtask

  // Time of the rising clk edge that ends a cycle, past or future
  function automatic realtime edge_at(int edge_index);
    return edge_time[cycle] + real'(edge_index - cycle) * period;
  endfunction

  // First cycle that ends after the given time
  function automatic int cycle_after(realtime at);
    return cycle + int'($ceil((at - edge_time[cycle]) / period));
  endfunction

  // Plan crossings at full rate, 3, 3 and 4 cycles apart
  function automatic void plan_starts(int first_start, int count);
    int start;
    start = first_start;
    for (int index = 0; index < count; index++) begin
      traffic_starts.push_back(start);
      start += index % 3 == 2 ? 4 : 3;
    end
  endfunction

  task automatic wait_starts_sent();
    wait (traffic_starts.size() == 0);
    wait_traffic_idle();
  endtask

  // Raise ring_update for the first clk_ring edge that falls within the given part of a clk
  // cycle. Returns the time of that edge and the first cycle that ends after it.
  task automatic update_in_part(real low, real high, output realtime update_time,
                                output int first_cycle);
    real part;
    ring_ready();
    forever begin
      update_time = $realtime + RingPeriod / 2.0;
      part = (update_time - edge_time[cycle]) / period;
      part -= $floor(part);
      if (part >= low && part <= high) break;
      @(negedge clk_ring);
    end
    first_cycle = cycle_after(update_time);
    ring_update = 1'b1;
  endtask

  // Sustained rate and latency

  task automatic test_workload();
    real rate;
    start_up();
    code_mode = CodesRandom;
    start_traffic({3, 3, 4});
    $display("workload: configuration written during full-rate traffic");
    ring_write(random_ring());
    wait_cycles(40);

    measure_start = cycle + 1;
    measure_end = measure_start + 2000;
    $display("workload: measuring cycles %0d to %0d", measure_start, measure_end - 1);
    wait_until_cycle(measure_end + 2 * MaxLatency);

    rate = real'(measure_frames) * 1000.0 / real'(measure_end - measure_start);
    $display("FIGURE crossings_per_kcycle %0d", int'(rate));
    $display("FIGURE latency_cycles %0d", latency_max);
    if (rate < 300.0) report_error($sformatf("rate %0.1f crossings per 1000 cycles", rate));
    if (latency_max > MaxLatency) report_error($sformatf("latency %0d cycles", latency_max));
  endtask

  // Every frame field at its largest, then small values

  task automatic test_frame_fields();
    crossing_t crossing;
    start_up();
    code_mode = CodesSmall;
    start_traffic({3, 3, 4});
    $display("frame_fields: module ID 255, frac 63 during small codes");
    ring_write(uniform_ring(8'hFF, 6'd63, 6'd0, 1'b0));
    wait_cycles(20);

    $display("frame_fields: full-scale codes, all four slices misaligned");
    for (int slice = 0; slice < NumSlices; slice++) begin
      slip_links[slice][(slice + 1) % NumLinks] = 1'b1;
    end
    // long enough for the frame count to pass 255 with module ID 255
    for (int index = 0; index < 180; index++) begin
      code_queue.push_back(index % 3 == 0 ? uniform_crossing(7'h00) : uniform_crossing(7'h7F));
    end
    for (int index = 0; index < 24; index++) begin
      crossing = '0;
      for (int slice = 0; slice < NumSlices; slice++) begin
        for (int link = 0; link < NumLinks; link++) begin
          crossing = with_group(crossing, slice, link, 'h70, 'h7F);
        end
      end
      code_queue.push_back(crossing);
    end
    wait_codes_sent();

    $display("frame_fields: module ID 1, frac 1, single small cells");
    slip_links = '0;
    code_mode = CodesSmall;
    ring_write(uniform_ring(8'h01, 6'd1, 6'd0, 1'b1));
    wait_cycles(20);
    for (int index = 0; index < 40; index++) begin
      crossing = '0;
      if (index % 2 == 1) begin
        crossing = with_link_word(crossing, random_range(0, 3), random_range(0, 5),
                                  {4'd0, 21'd0, 7'(random_range(1, 8))});
      end
      code_queue.push_back(crossing);
    end
    wait_codes_sent();
  endtask

  // Ring reset against the apply of an update

  // Crossings stop after the eleventh cycle from the update and resume with the planned one,
  // which is then the first that can take the update once it has settled.
  task automatic ring_reset_against_apply();
    int first_cycle;
    int crossing_cycle;
    int last_before;
    int beat;
    int taken;
    int update_changes[$];
    int crossing_offers[$];
    real part;
    realtime update_time;
    realtime fall_time;
    for (int periods = 11; periods <= 16; periods++) begin
      for (int case_index = 0; case_index < 4; case_index++) begin
        beat = case_index == 3 ? 1 : 0;
        part = case_index == 3 ? 0.25 + 0.5 * (periods % 2) : 0.15 + 0.35 * case_index;
        ring_shift_in(uniform_ring(fresh_module_id(), 6'd63, 6'h2A, 1'b0), RingBits);
        stop_traffic();
        update_in_part(0.02, 0.98, update_time, first_cycle);

        // Place the fall at the given part of the first cycle that ends after T + periods
        crossing_cycle = cycle_after(update_time + real'(periods) * period);
        fall_time = edge_at(crossing_cycle - 1) + part * period;
        if (fall_time < update_time + real'(periods) * period) begin
          crossing_cycle++;
          fall_time += period;
        end
        crossing_cycle -= beat;

        // Plan three crossings before and seven from the planned one
        last_before = crossing_cycle - 4;
        if (last_before > first_cycle + 10) last_before = first_cycle + 10;
        traffic_starts = {last_before - 7, last_before - 4, last_before};
        crossing_offers.push_back(offers.size() + 3);
        plan_starts(crossing_cycle, 7);
        $display("ring_reset: rst_ring_n %0.2f periods after an update, in beat %0d of cycle %0d",
                 (fall_time - update_time) / period, beat, crossing_cycle - first_cycle + 1);
        ring_idle(1);
        update_changes.push_back(changes.size() - 1);

        // Reset the ring for two of its periods, then let the reset values take effect
        #(fall_time - $realtime);
        ring_reset(2.0 * RingPeriod);
        wait_starts_sent();
        start_traffic({3, 3, 4});
        wait_cycles(30);
      end
    end

    // Count the planned crossings that took their update
    taken = 0;
    foreach (crossing_offers[index]) begin
      if (change_of_offer(crossing_offers[index]) == update_changes[index]) taken++;
    end
    $display("ring_reset: the crossing at rst_ring_n took its update in %0d of %0d cases", taken,
             crossing_offers.size());
  endtask

  // Ring reset alone after odd and even updates, and in each cycle of a transfer

  task automatic test_ring_reset();
    start_up();
    code_mode = CodesRandom;
    start_traffic({3, 3, 4});
    $display("ring_reset: after one update");
    ring_write(random_ring());
    wait_cycles(30);
    ring_reset(2.0 * RingPeriod);
    wait_cycles(40);

    $display("ring_reset: after two updates");
    ring_write(random_ring());
    wait_cycles(20);
    ring_shift_in(84'(fresh_module_id()), 8);
    ring_update_now();
    wait_cycles(30);
    ring_reset(2.0 * RingPeriod);
    wait_cycles(40);

    for (int delay = 0; delay <= 8; delay++) begin
      $display("ring_reset: reset %0d cycles after an update", delay);
      ring_shift_in(84'(fresh_module_id()), 8);
      update_then(delay, 1'b0);
      wait_cycles(30);
    end

    // ring_out holds while clk_ring is high, but the reset must clear it at once
    $display("ring_reset: rst_ring_n while clk_ring is high and ring_out is 1");
    ring_shift_in({random_word(), random_word(), random_word()} | 84'd1, RingBits);
    @(posedge clk_ring);
    #(RingPeriod / 8.0);
    if (ring_out !== 1'b1) report_error("bench: ring_out is not 1 before the ring reset");
    ring_reset(2.0 * RingPeriod);
    wait_cycles(30);

    $display("ring_reset: rst_ring_n 11 to 16 periods after an update, as its crossing applies it");
    ring_reset_against_apply();
  endtask

  // Configuration updates at every phase of the beat pattern

  function automatic int phase_of(realtime at);
    int edge_index;
    int last;
    edge_index = cycle;
    while (edge_index > 1 && edge_time[edge_index - 1] >= at) edge_index--;
    last = -1;
    foreach (offers[index]) begin
      if (offers[index].cycle <= edge_index && offers[index].position >= 0) last = index;
    end
    if (last < 0) return -1;
    return (3 * offers[last].position + edge_index - offers[last].cycle) % 10;
  endfunction

  // Update against a waiting apply

  // Ones in every third ring stage. One shift turns each phase into the next, and the three
  // have module IDs, fractions and masks of their own.
  function automatic logic [RingBits-1:0] striped_ring(int phase);
    logic [RingBits-1:0] value;
    for (int index = 0; index < RingBits; index++) value[index] = (index + phase) % 3 == 0;
    return value;
  endfunction

  task automatic shift_stripe(int phase);
    logic [RingBits-1:0] next;
    next = striped_ring(phase + 1);
    ring_shift_in(RingBits'(next[RingBits-1]), 1);
  endtask

  // An update waits for a crossing, and a second update's edge comes a few clk edges before
  // the crossing's beat 0. Edge 0 is the last one before the second update.
  task automatic update_against_waiting_apply();
    int phase;
    int first_cycle;
    int change;
    int crossing_edges[$];
    int crossing_offers[$];
    int waiting_changes[$];
    int taken[8];
    int skipped[8];
    real low;
    realtime update_time;
    // Write module ID 07 while module ID 06 waits, then send the crossing at edge 2
    stop_traffic();
    $display("config_phase: module ID 06 waits for a crossing while module ID 07 is written");
    ring_write(uniform_ring(8'h06, 6'd0, 6'd0, 1'b0));
    waiting_changes.push_back(changes.size() - 1);
    ring_shift_in(uniform_ring(8'h07, 6'd63, 6'h15, 1'b0), RingBits);
    update_in_part(0.4, 0.6, update_time, first_cycle);
    crossing_edges.push_back(2);
    crossing_offers.push_back(offers.size());
    plan_starts(first_cycle + 1, 9);
    ring_idle(1);
    wait_starts_sent();

    // Take each striped value in turn as the one in force, the waiting one and the new one
    ring_write(striped_ring(0));
    plan_starts(cycle + 4, 9);
    wait_starts_sent();
    phase = 0;
    for (int part = 0; part < 3; part++) begin
      low = 0.05 + 0.33 * part;
      for (int edge_index = 0; edge_index < 8; edge_index++) begin
        shift_stripe(phase);
        ring_update_now();
        waiting_changes.push_back(changes.size() - 1);
        shift_stripe(phase + 1);
        update_in_part(low, low + 0.25, update_time, first_cycle);
        $display("config_phase: update at %0.2f of a clk cycle, beat 0 at edge %0d after it",
                 (update_time - edge_at(first_cycle - 1)) / period, edge_index);
        crossing_edges.push_back(edge_index);
        crossing_offers.push_back(offers.size());
        plan_starts(first_cycle + edge_index - 1, 9);
        ring_idle(1);
        wait_starts_sent();
        phase += 2;
      end
    end
    wait_cycles(2 * MaxLatency);

    // Count the crossings that took the waiting value and those that kept the one before
    for (int edge_index = 0; edge_index < 8; edge_index++) begin
      taken[edge_index] = 0;
      skipped[edge_index] = 0;
    end
    foreach (crossing_offers[index]) begin
      change = change_of_offer(crossing_offers[index]);
      if (change == waiting_changes[index]) taken[crossing_edges[index]]++;
      else if (change >= 0 && change < waiting_changes[index]) skipped[crossing_edges[index]]++;
      else report_error($sformatf("bench: crossing at edge %0d after an update not checked",
                                  crossing_edges[index]));
    end
    for (int edge_index = 0; edge_index < 8; edge_index++) begin
      $display("config_phase: beat 0 at edge %0d, waiting value taken %0d times, skipped %0d",
               edge_index, taken[edge_index], skipped[edge_index]);
    end
  endtask

  task automatic test_config_phase();
    bit seen[10];
    int target;
    int predicted;
    int phase;
    int edge_index;
    int last;
    realtime update_time;
    logic [7:0] id;
    logic [RingBits-1:0] value;
    start_up();
    code_mode = CodesRandom;
    start_traffic({3, 3, 4});
    ring_write(random_ring());
    wait_cycles(20);
    for (int index = 0; index < 10; index++) seen[index] = 0;

    for (int index = 0; index < 12; index++) begin
      target = index % 10;
      id = fresh_module_id();
      ring_shift_in({random_word(), random_word(), 12'(random_word()), id}, 8);

      // delay the beat pattern so that the update edge lands on the target phase
      ring_ready();
      update_time = $realtime + 1.5 * RingPeriod;
      edge_index = cycle + int'($ceil((update_time - edge_time[cycle]) / period));
      last = offers.size() - 1;
      predicted = (3 * offers[last].position + edge_index - offers[last].cycle) % 10;
      traffic_next += (predicted - target + 10) % 10;
      ring_idle(1);
      ring_update = 1'b1;
      ring_idle(1);
      wait_cycles(30);

      phase = phase_of(last_update_time());
      $display("config_phase: module ID %02h updated in pattern cycle %0d", id, phase);
      if (phase >= 0) seen[phase] = 1;
    end

    for (int index = 0; index < 10; index++) begin
      if (!seen[index]) report_error($sformatf("bench: no update in pattern cycle %0d", index));
    end

    // one shift between updates changes every field two clk_ring cycles apart
    $display("config_phase: updates two clk_ring cycles apart");
    for (int index = 0; index < 6; index++) begin
      do value = {random_word(), random_word(), random_word()};
      while (module_id_in_use({value[0], ring_model[83:77]}) ||
             {value[0], ring_model[83:77]} == 8'd0);
      ring_shift_in(value, 1);
      ring_update_now();
    end
    wait_cycles(30);

    $display("config_phase: update while the one before waits for its crossing");
    update_against_waiting_apply();
  endtask

  // Tag alignment after rst_n, one slipped link, and a clear that meets a mismatch

  task automatic test_alignment();
    int slice;
    int link;
    int other_slice;
    int other_link;
    int clear_change;
    int glitch_offer;
    logic [RingBits-1:0] value;
    config_t cfg;
    start_up();
    code_mode = CodesRandom;
    tag_next = 4'(random_word());
    start_traffic({3, 3, 4});
    wait_cycles(random_range(40, 80));

    $display("alignment: rst_n in mid-traffic at tag %0d", tag_next);
    main_reset(3);
    wait_cycles(60);
    ring_capture_read(RingBits, '0);

    slice = random_range(0, 3);
    link = random_range(0, 5);
    other_slice = (slice + random_range(1, 3)) % NumSlices;
    other_link = random_range(0, 5);
    $display("alignment: slice %0d link %0d slipped by one crossing", slice, link);
    slip_links[slice][link] = 1'b1;
    wait_cycles(40);
    ring_capture_read(RingBits, '0);
    slip_links = '0;
    glitch_links[other_slice][other_link] = 1'b1;
    wait_cycles(40);

    // with link 0 behind, the count follows link 0 and links 1 to 5 differ
    $display("alignment: slice %0d link 0 slipped across rst_n", other_slice);
    slip_links[other_slice][0] = 1'b1;
    wait_cycles(20);
    main_reset(3);
    wait_cycles(60);
    ring_capture_read(RingBits, '0);
    slip_links = '0;
    main_reset(3);
    wait_cycles(40);
    slip_links[slice][link] = 1'b1;
    wait_cycles(30);
    slip_links = '0;
    glitch_links[other_slice][other_link] = 1'b1;
    wait_cycles(30);

    $display("alignment: clear applied with a new misalignment on slice %0d link %0d", slice, link);
    cfg = random_config();
    cfg.clear = '1;
    value = ring_from_registers(cfg, '0);
    ring_shift_in(value, RingBits);
    stop_traffic();
    ring_update_now();
    clear_change = changes.size() - 1;
    wait_cycles(20);
    glitch_links[slice][link] = 1'b1;
    glitch_offer = offers.size();
    start_traffic({3, 3, 4});
    wait_cycles(60);
    ring_capture_read(RingBits, '0);
    wait_cycles(20);
    expect_first_in_force(clear_change, glitch_offer, "the crossing with the mismatch");
  endtask

  // Two pairs of groups of one slice, each pair in two different beats
  function automatic void pick_pairs(output int groups[4]);
    int order[6];
    int pick;
    int swap;
    for (int index = 0; index < 6; index++) order[index] = index;
    do begin
      for (int index = 5; index > 0; index--) begin
        pick = random_range(0, index);
        swap = order[index];
        order[index] = order[pick];
        order[pick] = swap;
      end
    end while (order[0] / 2 == order[1] / 2 || order[2] / 2 == order[3] / 2);
    for (int index = 0; index < 4; index++) groups[index] = order[index];
  endfunction

  // Worst legal beat schedule with both best groups in one slice

  task automatic test_bank_wait();
    crossing_t crossing;
    int groups[4];
    int slice;
    int pair;
    int bank_latency;
    start_up();
    code_mode = CodesRandom;
    start_traffic({3, 3, 4});
    ring_write(uniform_ring(fresh_module_id(), 6'(random_range(17, 63)), 6'd0, 1'b0));
    wait_cycles(20);

    $display("bank_wait: starts at -3, 0, 3, 9, 12, 15, 19 and repeated");
    stop_traffic();
    crossing = '0;
    for (int index = 0; index < 120; index++) begin
      slice = (index / 6) % NumSlices;
      pair = index % 3;

      // follow the peak with lower sums so that the fold reads a second word
      crossing = '0;
      if (index > 0) begin
        crossing = with_group(crossing, ((index - 1) / 6) % NumSlices, 2 * ((index - 1) % 3),
                              'h30, 'h5F);
        crossing = with_group(crossing, ((index - 1) / 6) % NumSlices, 2 * ((index - 1) % 3) + 1,
                              'h30, 'h5F);
      end
      crossing = with_group(crossing, slice, 2 * pair, 'h60, 'h7F);
      crossing = with_group(crossing, slice, 2 * pair + 1, 'h60, 'h7F);
      code_queue.push_back(crossing);
    end
    latency_max = 0;
    start_traffic({3, 3, 6, 3, 3, 4});
    wait_codes_sent();

    // Peak on two groups of one slice in every crossing, so that its read queue holds four
    // requests and wraps. The pairs alternate and sit in different beats: each request then
    // reads other words than its partner, and a word served late or during a write shows.
    for (slice = 0; slice < NumSlices; slice++) begin
      for (int pattern = 0; pattern < 3; pattern++) begin
        pick_pairs(groups);
        $display("bank_wait: slice %0d, groups %0d and %0d against %0d and %0d, gaps %s", slice,
                 groups[0], groups[1], groups[2], groups[3],
                 pattern == 0 ? "3 3 4" : pattern == 1 ? "3 3 6 3 3 4" : "3 4 3");
        stop_traffic();
        for (int index = 0; index < 40; index++) begin
          crossing = '0;
          crossing = with_group(crossing, slice, groups[2 * (index % 2)], 'h60, 'h7F);
          crossing = with_group(crossing, slice, groups[2 * (index % 2) + 1], 'h60, 'h7F);
          crossing = with_group(crossing, slice, groups[2 - 2 * (index % 2)], 'h30, 'h5F);
          crossing = with_group(crossing, slice, groups[3 - 2 * (index % 2)], 'h30, 'h5F);
          code_queue.push_back(crossing);
        end
        case (pattern)
          0: start_traffic({3, 3, 4});
          1: start_traffic({3, 3, 6, 3, 3, 4});
          default: start_traffic({3, 4, 3});
        endcase
        wait_codes_sent();
      end
    end
    code_mode = CodesZero;
    wait_cycles(2 * MaxLatency);
    bank_latency = latency_max;
    $display("FIGURE bank_wait_latency_cycles %0d", bank_latency);
  endtask

  // Ties, zeros and single peaks

  task automatic test_ties_zero();
    crossing_t crossing;
    start_up();
    code_mode = CodesZero;
    noise_enable = 1'b1;
    start_traffic({3, 3, 4});
    ring_write(uniform_ring(fresh_module_id(), 6'd40, 6'd0, 1'b0));
    wait_cycles(20);

    $display("ties_zero: all-zero crossings");
    for (int index = 0; index < 12; index++) code_queue.push_back('0);

    $display("ties_zero: equal sums in every group");
    for (int index = 0; index < 24; index++) begin
      code_queue.push_back(index % 2 == 0 ? crossing_t'('0) :
                           uniform_crossing(7'(random_range(1, 127))));
    end

    // sums from 1024 to 1045 share one energy code
    $display("ties_zero: equal energy codes from different sums");
    for (int index = 0; index < 24; index++) begin
      crossing = '0;
      if (index % 2 == 1) begin
        for (int slice = 0; slice < NumSlices; slice++) begin
          for (int link = 0; link < NumLinks; link++) begin
            crossing = with_link_word(crossing, slice, link,
                                      {4'd0, 7'(random_range(0, 7)), 7'(random_range(0, 7)),
                                       7'(random_range(0, 7)), 7'h40});
          end
        end
      end
      code_queue.push_back(crossing);
    end

    $display("ties_zero: single-group peaks");
    for (int index = 0; index < 24; index++) begin
      crossing = '0;
      if (index % 2 == 1) begin
        crossing = with_group(crossing, random_range(0, 3), random_range(0, 5), 1, 127);
      end
      code_queue.push_back(crossing);
    end

    $display("ties_zero: random crossings with stray beats and random spacing");
    random_gaps = 1'b1;
    for (int index = 0; index < 60; index++) code_queue.push_back(random_codes(CodesRandom));
    wait_codes_sent();
    noise_enable = 1'b0;

    // the last crossing is reported only when the next one arrives
    $display("ties_zero: one crossing after a pause of 300 cycles");
    stop_traffic();
    wait_cycles(300);
    code_queue.push_back(random_codes(CodesRandom));
    start_traffic({3, 3, 4});
    wait_codes_sent();
    random_gaps = 1'b0;
  endtask

  // Each reset alone, both together, from a random state and across transfers

  // Crossings at the given cycles counted from edge 1 after a 3-cycle rst_n
  task automatic main_reset_with_starts(int relative_starts[$]);
    int release_edge;
    int first;
    stop_traffic();
    @(negedge clk);
    release_edge = cycle + 5;
    first = offers.size();
    traffic_starts = {};
    foreach (relative_starts[index]) begin
      traffic_starts.push_back(release_edge + relative_starts[index] - 1);
    end
    main_reset(3);
    wait (traffic_starts.size() == 0);
    wait_traffic_idle();
    if (epoch_release != release_edge ||
        offers[first].cycle - epoch_release + 1 != relative_starts[0]) begin
      report_error("bench: crossings after rst_n not in the planned cycles");
    end
    start_traffic({3, 3, 4});
  endtask

  // rst_n in full-rate traffic from a source that holds code_first in beats 1 and 2: in both,
  // in beat 2 or beat 1 alone, then in random beats. The crossing in the given cycle after
  // rst_n follows a gap of four cycles, and every one before cycle 12 is dropped.
  task automatic release_in_traffic();
    int release_edge;
    int first_cycle;
    string beats;
    for (int case_index = 0; case_index < 25; case_index++) begin
      first_cycle = case_index < 15 ? case_index % 5 : case_index - 15;
      held_first = case_index < 5 ? 2'b11 : case_index < 10 ? 2'b10 : 2'b01;
      held_first_random = case_index >= 15;
      beats = held_first_random ? "random beats" : held_first == 2'b11 ? "beats 1 and 2" :
              held_first == 2'b10 ? "beat 2" : "beat 1";
      $display("resets: rst_n in traffic with code_first in %s, beat 0 in cycle %0d", beats,
               first_cycle);
      // Plan crossings through rst_n, then release it in the planned cycle
      stop_traffic();
      @(negedge clk);
      release_edge = cycle + 24;
      plan_starts(release_edge + first_cycle - 21, 16);
      wait_until_cycle(release_edge - 3);
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      wait_starts_sent();
      if (epoch_release != release_edge) report_error("bench: rst_n not released as planned");
    end
    // Read the flags of the last case, which must all be clear
    held_first = '0;
    held_first_random = 1'b0;
    start_traffic({3, 3, 4});
    wait_cycles(40);
    ring_capture_read(RingBits, '0);
  endtask

  // rst_ring_n in cycles 11 to 13 after rst_n, as the crossing in cycle 12 applies the copy
  task automatic ring_reset_at_first_apply();
    int release_edge;
    int fall_cycle;
    real part;
    realtime fall_time;
    for (int case_index = 0; case_index < 5; case_index++) begin
      fall_cycle = case_index < 2 ? 12 : case_index < 4 ? 13 : 11;
      part = case_index % 2 == 0 ? 0.25 : 0.75;
      ring_write(uniform_ring(fresh_module_id(), 6'd63, 6'h2A, 1'b0));
      wait_cycles(30);

      // Plan the crossings from cycle 2 after rst_n and the fall of rst_ring_n
      stop_traffic();
      @(negedge clk);
      release_edge = cycle + 5;
      plan_starts(release_edge + 1, 10);
      fall_time = edge_at(release_edge + fall_cycle - 2) + part * period;
      $display("resets: rst_ring_n at %0.2f of cycle %0d after rst_n", part, fall_cycle);
      fork
        main_reset(3);
        begin
          #(fall_time - $realtime);
          ring_reset(2.0 * RingPeriod);
        end
      join
      wait_starts_sent();
      start_traffic({3, 3, 4});
      wait_cycles(40);
    end
  endtask

  // Time from now to the next rising edge of clk_ring
  function automatic realtime ring_rise_after(realtime at);
    return RingOffset + RingPeriod * $ceil((at - RingOffset) / RingPeriod) - at;
  endfunction

  task automatic test_resets();
    int glitch_offer;
    int link;
    realtime lead;
    start_up();
    code_mode = CodesRandom;
    start_traffic({3, 3, 4});
    ring_write(random_ring());
    wait_cycles(30);

    $display("resets: rst_n for 3 cycles, crossings from cycle 1, the one in cycle 11 dropped");
    main_reset_with_starts({1, 4, 7, 11, 14, 17, 21, 24, 27});
    wait_cycles(40);
    $display("resets: rst_n for 3 cycles, the crossing in cycle 12 accepted");
    main_reset_with_starts({2, 5, 8, 12, 15, 18, 22, 25});
    wait_cycles(40);

    $display("resets: rst_ring_n for 2 ring cycles, commands at the first three edges");
    slip_links[2][4] = 1'b1;
    wait_cycles(60);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    #(2.0 * RingPeriod);
    rst_ring_n = 1'b1;
    ring_capture = 1'b1;
    ring_command(1, 1, 0, 0);
    ring_command(1, 1, 0, 0);
    slip_links = '0;
    ring_write(random_ring());
    wait_cycles(40);

    $display("resets: rst_n during a ring write");
    fork
      ring_write(random_ring());
      begin
        wait_cycles(400);
        main_reset(3);
      end
    join
    wait_cycles(40);

    $display("resets: both resets together");
    @(negedge clk);
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    #(2.0 * RingPeriod);
    rst_ring_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(60);

    // bypass the synchronizers, so the first crossing is found from the frame's tag
    $display("resets: rst_n in test_mode with scan_en low");
    @(negedge clk);
    rst_n = 1'b0;
    test_mode = 1'b1;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(60);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(1);
    test_mode = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(40);

    $display("resets: from a random state");
    ring_write(random_ring());
    for (int index = 0; index < 3; index++) begin
      slip_links[random_range(0, 3)][random_range(0, 5)] = 1'b1;
      wait_cycles(random_range(20, 60));
      @(negedge clk);
      if (index != 1) rst_n = 1'b0;
      if (index != 0) rst_ring_n = 1'b0;
      #(2.0 * RingPeriod);
      rst_ring_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      slip_links = '0;
      wait_cycles(60);
    end

    for (int delay = 0; delay <= 7; delay++) begin
      $display("resets: rst_n %0d cycles after an update", delay);
      ring_shift_in(84'(fresh_module_id()), 8);
      update_then(delay, 1'b1);
      wait_cycles(40);
    end

    // flag 0 of slice 3 is ring bit 13, so 14 bits are enough to read it
    for (int delay = 0; delay < 28; delay++) begin
      if (delay % 7 == 0) begin
        $display("resets: rst_n %0d to %0d cycles after a misaligned crossing", delay, delay + 6);
      end
      wait_cycles(12);
      glitch_links[3][0] = 1'b1;
      glitch_offer = offers.size();
      wait_offer(glitch_offer);
      wait_cycles(delay);
      main_reset(3);
      repeat (4) @(negedge clk_ring);
      ring_capture_read(14, '0);
    end

    // Let rst_n fall half a clk cycle or less before a clk_ring edge, so that the flag
    // synchronizers sample the clear before the next clk edge. The capture two clk_ring cycles
    // after that edge must show every flag cleared.
    for (int index = 0; index < 3; index++) begin
      $display("resets: rst_n just before a clk_ring edge, capture two clk_ring cycles later");
      wait_cycles(12);
      for (int slice = 0; slice < NumSlices; slice++) begin
        glitch_links[slice][random_range(0, 5)] = 1'b1;
      end
      glitch_offer = offers.size();
      wait_offer(glitch_offer);
      wait_cycles(20);
      do begin
        @(negedge clk);
        lead = ring_rise_after($realtime);
      end while (lead < 0.5 || lead > period / 2.0 - 0.5);
      rst_n = 1'b0;
      wait_cycles(3);
      rst_n = 1'b1;
      @(posedge clk_ring);
      ring_capture_read(RingBits, '0);
    end

    // rst_n clears the flags before every sixth mismatch, so each capture shows a new one
    for (int delay = 0; delay < 28; delay++) begin
      link = delay % NumLinks;
      if (delay % 7 == 0) begin
        $display("resets: rst_ring_n %0d to %0d cycles after a misaligned crossing", delay,
                 delay + 6);
      end
      if (link == 0) main_reset(3);
      wait_cycles(20);
      glitch_links[3][link] = 1'b1;
      glitch_offer = offers.size();
      wait_offer(glitch_offer);
      wait_cycles(delay);
      ring_reset(2.0 * RingPeriod);
      ring_capture_read(19, '0);
    end

    release_in_traffic();
    ring_reset_at_first_apply();
  endtask

  // Every ring bit written and read back, with status capture

  task automatic test_ring_access();
    start_up();
    code_mode = CodesRandom;
    start_traffic({3, 3, 4});
    $display("ring_access: write 84 bits");
    ring_write(random_ring());
    wait_cycles(20);
    $display("ring_access: read them back while writing the next value");
    ring_shift_in(random_ring(), RingBits);
    ring_update_now();

    $display("ring_access: capture with flags in three slices");
    slip_links[0][5] = 1'b1;
    slip_links[1][0] = 1'b1;
    slip_links[2][3] = 1'b1;
    wait_cycles(60);
    ring_capture_read(RingBits, random_ring());
    slip_links = '0;
    ring_update_now();
    wait_cycles(40);

    $display("ring_access: capture after the clear bits applied");
    ring_capture_read(RingBits, random_ring());
    ring_update_now();
    wait_cycles(30);

    // capture wins over update and shift, update wins over shift
    $display("ring_access: several commands in one cycle");
    ring_shift_in(random_ring(), RingBits);
    ring_ready();
    ring_update = 1'b1;
    ring_shift = 1'b1;
    ring_in = 1'b1;
    ring_command(1, 0, 0, 1);
    ring_command(1, 1, 1, 1);
    ring_command(0, 0, 1, 1);
    ring_command(1, 1, 0, 0);
    ring_idle(1);
    ring_shift_in(random_ring(), RingBits);
    ring_update_now();
    wait_cycles(30);
  endtask

  // Fraction per crossing across a tag wrap, and changes in quick succession

  task automatic test_frac_wrap();
    config_t cfg;
    int wrap_change;
    int wrap_offer;
    logic [RingBits-1:0] value;
    start_up();
    code_mode = CodesRandom;
    start_traffic({3, 3, 4});
    $display("frac_wrap: frac 0 up to tag 2");
    ring_write(uniform_ring(fresh_module_id(), 6'd0, 6'd0, 1'b0));
    ring_shift_in(uniform_ring(fresh_module_id(), 6'd32, 6'd0, 1'b0), RingBits);

    $display("frac_wrap: frac 32 from tag 3");
    while (link_tag(offers[offers.size() - 1].data, 0, 0) != 4'd2) @(negedge clk);
    stop_traffic();
    ring_update_now();
    wrap_change = changes.size() - 1;
    wait_cycles(20);
    wrap_offer = offers.size();
    start_traffic({3, 3, 4});
    while (tag_next != 4'd6) @(negedge clk);
    while (tag_next != 4'd4) @(negedge clk);
    wait_cycles(40);
    expect_first_in_force(wrap_change, wrap_offer, "the crossing with tag 3");

    // After five shifts each frac field holds its old mask bits 4:0 and frac bit 5
    $display("frac_wrap: frac 20, frac 32, then a ring reset");
    cfg.module_id = fresh_module_id();
    cfg.frac = {NumSlices{6'd20}};
    cfg.mask = {NumSlices{6'b010000}};
    cfg.clear = '0;
    ring_write(ring_from_registers(cfg, '0));
    value = '0;
    do value[4:0] = 5'(random_word());
    while (module_id_in_use({value[4:0], cfg.module_id[7:5]}) ||
           {value[4:0], cfg.module_id[7:5]} == 8'd0);
    ring_shift_in(value, 5);
    ring_update_now();
    ring_idle(2);
    ring_reset(2.0 * RingPeriod);
    wait_cycles(60);
  endtask

  // Fold of small and large sums under every fraction

  // Groups take turns in three sets of eight, each set in turn a zero, a peak and a lower
  // successor, so that every peak of a crossing is one of the eight ranks in its frame
  logic [NumGroups-1:0][31:0] fold_successor;
  int                         fold_count = 0;

  function automatic logic [20:0] word_sum(logic [31:0] word);
    logic [20:0] sum;
    sum = '0;
    for (int cell_index = 0; cell_index < NumCells; cell_index++) begin
      sum += 21'(linearize(word[7*cell_index +: 7]));
    end
    return sum;
  endfunction

  function automatic logic [31:0] scaled_word(int top);
    return {4'd0, random_code(top), random_code(top), random_code(top), random_code(top)};
  endfunction

  // Split a sum into four cells, the largest first. The split is exact below 65536.
  function automatic logic [31:0] word_for_sum(int sum);
    logic [31:0] word;
    logic [6:0] code;
    int rest;
    word = '0;
    rest = sum;
    for (int cell_index = 0; cell_index < NumCells; cell_index++) begin
      code = encode_cell(21'(rest));
      word[7*cell_index +: 7] = code;
      rest -= int'(linearize(code));
    end
    return word;
  endfunction

  // Fraction of the newest change that is surely in force
  function automatic logic [5:0] frac_in_force(int slice);
    for (int index = changes.size() - 1; index >= 0; index--) begin
      if (!changes[index].killed && $realtime - changes[index].change_time >= 14.0 * period) begin
        return changes[index].cfg.frac[slice];
      end
    end
    return 6'd0;
  endfunction

  // Pick S(t+1), then S(t) so that S(t) * 64 + frac * S(t+1) lands just above a power of two.
  // The final adder of the fold then carries into that bit over a long chain, and a lost carry
  // lowers the exponent of the energy.
  function automatic bit carry_pair(int slice, output logic [31:0] peak, output logic [31:0] next);
    int frac;
    int power;
    int limit;
    int next_sum;
    int peak_sum;
    frac = int'(frac_in_force(slice));
    power = random_range(7, 22);
    limit = (1 << power) / (64 + frac);
    if (frac == 0 || limit < 1) return 0;
    next = word_for_sum(random_range(1, limit));
    next_sum = int'(word_sum(next));
    peak_sum = ((1 << power) - frac * next_sum + 63) / 64;
    if (peak_sum < next_sum || peak_sum > 65535) return 0;
    peak = word_for_sum(peak_sum);
    return 1;
  endfunction

  function automatic crossing_t fold_crossing();
    crossing_t crossing;
    logic [31:0] peak;
    logic [31:0] next;
    logic [31:0] swap;
    int scale;
    int group;
    crossing = '0;

    // Tiny sums keep every bit of the energy and the detail, wide ones reach every magnitude,
    // and carry pairs exercise the long carries of the fold
    scale = random_range(0, 4);
    for (int slice = 0; slice < NumSlices; slice++) begin
      for (int link = 0; link < NumLinks; link++) begin
        group = slice * NumLinks + link;
        if (group % 3 == fold_count % 3) begin
          case (scale)
            0: begin
              peak = scaled_word(7);
              next = scaled_word(random_range(1, 7));
            end
            1: begin
              peak = scaled_word(15);
              next = scaled_word(random_range(1, 15));
            end
            2: begin
              peak = scaled_word(random_range(8, 31));
              next = scaled_word(random_range(1, 31));
            end
            3: begin
              peak = scaled_word(random_range(1, 127));
              next = scaled_word(random_range(1, 127));
            end
            default: begin
              if (!carry_pair(slice, peak, next)) begin
                peak = scaled_word(random_range(1, 127));
                next = scaled_word(random_range(1, 127));
              end
            end
          endcase
          if (scale < 4 && random_range(0, 15) == 0) next = peak;
          if (word_sum(next) > word_sum(peak)) begin
            swap = peak;
            peak = next;
            next = swap;
          end
          crossing = with_link_word(crossing, slice, link, peak);
          fold_successor[group] = next;
        end else if (group % 3 == (fold_count + 2) % 3) begin
          crossing = with_link_word(crossing, slice, link, fold_successor[group]);
        end
      end
    end
    fold_count++;
    return crossing;
  endfunction

  task automatic test_fold_range();
    int order[63];
    int pick;
    int swap;
    config_t cfg;
    logic [RingBits-1:0] value;
    start_up();

    // module IDs 1 to 63 in random order, each the next fraction of slice 0
    for (int index = 0; index < 63; index++) order[index] = index + 1;
    for (int index = 62; index > 0; index--) begin
      pick = random_range(0, index);
      swap = order[index];
      order[index] = order[pick];
      order[pick] = swap;
    end
    cfg = '0;
    cfg.module_id = 8'(order[0]);
    for (int slice = 0; slice < NumSlices; slice++) cfg.frac[slice] = 6'(random_range(1, 63));
    code_mode = CodesFold;
    start_traffic({3, 3, 4});
    ring_write(ring_from_registers(cfg, '0));

    // Shifting 19 bits moves every slice segment on to the next slice and puts the old
    // module ID into the fraction and low mask bits of slice 0
    $display("fold_range: every fraction on every slice, one new one each 19 shifts");
    for (int index = 1; index < 63 + NumSlices; index++) begin
      value = '0;
      value[18:11] = 8'(order[index % 63]);
      if (index >= 63) value[18:11] = 8'(64 + index);
      ring_shift_in(value, 19);
      ring_update_now();
      if (index % 16 == 0) $display("fold_range: %0d fractions applied", index);
    end
    wait_cycles(40);
  endtask

  // Detail folds with long carries

  // Longest run of bits that pass a carry on in x + y
  function automatic int carry_run(logic [20:0] x, logic [20:0] y);
    int longest;
    int run;
    longest = 0;
    run = -1;
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      if (x[bit_index] && y[bit_index]) begin
        run = 0;
      end else if (x[bit_index] != y[bit_index] && run >= 0) begin
        run++;
        if (run > longest) longest = run;
      end else begin
        run = -1;
      end
    end
    return longest;
  endfunction

  typedef struct packed {
    logic [6:0] this_code;
    logic [6:0] next_code;
  } code_pair_t;

  // Every pair of cell codes whose detail sum carries over seven bits or more under a fraction
  function automatic void carry_pairs(logic [5:0] frac, output code_pair_t pairs[$]);
    logic [20:0] value;
    logic [20:0] term;
    pairs = {};
    for (int this_code = 0; this_code < 128; this_code++) begin
      value = 21'(linearize(7'(this_code)));
      for (int next_code = 0; next_code < 128; next_code++) begin
        term = fold(21'd0, 21'(linearize(7'(next_code))), frac);
        if (carry_run(value, term) >= 7) pairs.push_back({7'(this_code), 7'(next_code)});
      end
    end
  endfunction

  // Queue crossings t and t+1 in which two groups of one slice carry up to three code pairs
  // each. The fourth cell goes from 0x7F to 0, so the group peaks at t and takes rank 0 or 1
  // while every other group is zero. Each pair is placed once in each of the four cells.
  task automatic queue_carry_pairs(int slice, code_pair_t pairs[$]);
    code_pair_t waiting[NumCells][$];
    crossing_t peak;
    crossing_t next;
    logic [31:0] peak_word;
    logic [31:0] next_word;
    int lift;
    int group;
    int groups_built;
    for (int cell_index = 0; cell_index < NumCells; cell_index++) waiting[cell_index] = pairs;
    groups_built = 0;
    while (waiting[0].size() + waiting[1].size() + waiting[2].size() + waiting[3].size() > 0) begin
      peak = '0;
      next = '0;
      for (int member = 0; member < 2; member++) begin
        group = 2 * ((groups_built / 2) % 3) + member;
        lift = groups_built % NumCells;
        peak_word = '0;
        next_word = '0;
        for (int cell_index = 0; cell_index < NumCells; cell_index++) begin
          if (cell_index == lift) begin
            peak_word[7*cell_index +: 7] = 7'h7F;
          end else if (waiting[cell_index].size() > 0) begin
            {peak_word[7*cell_index +: 7], next_word[7*cell_index +: 7]} =
                waiting[cell_index].pop_front();
          end
        end
        peak = with_link_word(peak, slice, group, peak_word);
        next = with_link_word(next, slice, group, next_word);
        groups_built++;
      end
      code_queue.push_back(peak);
      code_queue.push_back(next);
    end
  endtask

  task automatic test_detail_carry();
    int fracs[$];
    code_pair_t pairs[NumSlices][$];
    code_pair_t found[$];
    config_t cfg;
    int total;
    start_up();
    code_mode = CodesZero;
    start_traffic({3, 3, 4});

    for (int frac = 1; frac < 64; frac++) begin
      carry_pairs(6'(frac), found);
      if (found.size() > 0) fracs.push_back(frac);
    end
    $display("detail_carry: %0d fractions give carries over seven bits or more", fracs.size());
    if (fracs.size() == 0) report_error("bench: no fraction with long carries");

    // Give each slice its own fraction, four at a time
    for (int first = 0; first < fracs.size(); first += NumSlices) begin
      cfg = '0;
      cfg.module_id = fresh_module_id();
      total = 0;
      for (int slice = 0; slice < NumSlices; slice++) begin
        cfg.frac[slice] = 6'(fracs[(first + slice) % fracs.size()]);
        carry_pairs(cfg.frac[slice], pairs[slice]);
        total += pairs[slice].size();
      end
      $display("detail_carry: fractions %0d %0d %0d %0d, %0d code pairs", cfg.frac[0], cfg.frac[1],
               cfg.frac[2], cfg.frac[3], total);

      // let the crossings of the previous fractions drain while these are shifted in
      ring_shift_in(ring_from_registers(cfg, '0), RingBits);
      wait_codes_sent();
      ring_update_now();
      wait_cycles(20);
      for (int slice = 0; slice < NumSlices; slice++) queue_carry_pairs(slice, pairs[slice]);
    end
    wait_codes_sent();
  endtask
