// Top-level testbench

module tpg_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tpg_model::*;

  localparam real RingPeriod = 100.0;
  localparam real RingOffset = 37.3;
  localparam int MaxLatency = 31;
  localparam int CycleLimit = 60000;
  localparam int ErrorLimit = 20;

  // Clocks

  real  period = 7.485;
  logic clk = 1'b0;
  logic clk_ring = 1'b0;

  initial begin : main_clock
    realtime high_time;
    realtime low_time;
    void'($value$plusargs("period_ns=%f", period));
    high_time = $floor(period * 500.0) / 1000.0;
    low_time = period - high_time;
    #5.0;
    forever begin
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
      #(low_time);
    end
  end

  // Start the ring clock at an odd offset so that its edges walk across the clk cycle
  initial begin : ring_clock
    #(RingOffset);
    forever begin
      clk_ring = 1'b1;
      #(RingPeriod / 2.0);
      clk_ring = 1'b0;
      #(RingPeriod / 2.0);
    end
  end

  // Design under test

  logic         rst_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic [255:0] code_data = '0;
  logic         code_valid = 1'b0;
  logic         code_first = 1'b0;
  wire  [63:0]  frame_data;
  wire          frame_valid;
  wire          frame_first;
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_capture = 1'b0;
  wire          ring_out;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [4:0]   scan_in = '0;
  wire  [4:0]   scan_out;

  tpg_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .code_data(code_data),
    .code_valid(code_valid),
    .code_first(code_first),
    .frame_data(frame_data),
    .frame_valid(frame_valid),
    .frame_first(frame_first),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_out(ring_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Random numbers

  // A generator of its own keeps every run repeatable whatever seeds $urandom
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // Errors

  int    error_count = 0;
  string first_error = "";
  int    cycle = 0;

  function automatic void finish_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  function automatic void report_error(string text);
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (error_count == 0) first_error = text;
    error_count++;
    if (error_count >= ErrorLimit) begin
      finish_fail($sformatf("%0d errors, the first: %s", error_count, first_error));
    end
  endfunction

  initial begin : watchdog
    wait (cycle >= CycleLimit);
    finish_fail($sformatf("watchdog: no end after %0d cycles", CycleLimit));
  end

  // Cycle count and edge times

  realtime edge_time[$];

  initial edge_time.push_back(0.0);

  // Configuration changes made by the ring

  typedef struct {
    realtime change_time;
    realtime assert_time;
    bit      is_reset;
    bit      killed;
    config_t cfg;
  } change_t;

  change_t changes[$];
  bit      ring_reset_active = 1'b0;
  realtime ring_reset_assert_time = 0.0;

  // A change is in force from 14 periods after its edge and never before 9, unless a ring
  // reset overwrites it first. Between the two bounds either value is legal.
  //
  // The copy of a newer update also overwrites a change that still waits for its crossing, so
  // after the first crossing of a reset period a change may be skipped once a newer edge is at
  // least two periods old. The check that no crossing goes back to an older change keeps those
  // that were applied.
  function automatic bit change_forced(int index, realtime at, bit may_skip);
    if (changes[index].killed) return 0;
    if (at - changes[index].change_time < 14.0 * period + 0.01) return 0;
    for (int later = index + 1; later < changes.size(); later++) begin
      if (changes[later].is_reset && changes[later].assert_time < at) return 0;
      if (may_skip && !changes[later].is_reset && at - changes[later].change_time > 2.0 * period - 0.01) return 0;
    end
    if (ring_reset_active && ring_reset_assert_time < at) return 0;
    return 1;
  endfunction

  function automatic void legal_changes(input realtime at, input bit may_skip,
                                        output int legal[$]);
    bit excluded;
    legal = {};
    for (int index = 0; index < changes.size(); index++) begin
      if (changes[index].killed) continue;
      if (at - changes[index].change_time < 9.0 * period - 0.01) continue;
      excluded = 0;
      for (int later = index + 1; later < changes.size(); later++) begin
        if (change_forced(later, at, may_skip)) excluded = 1;
      end
      if (!excluded) legal.push_back(index);
    end
  endfunction

  // Fill the fields one by one: Verilator truncates a realtime inside an assignment pattern
  function automatic void add_change(realtime change_time, realtime assert_time, bit is_reset,
                                     config_t cfg);
    change_t change;
    change.change_time = change_time;
    change.assert_time = assert_time;
    change.is_reset = is_reset;
    change.killed = 1'b0;
    change.cfg = cfg;
    changes.push_back(change);
  endfunction

  function automatic bit module_id_in_use(logic [7:0] id);
    for (int index = changes.size() - 1; index >= 0 && index >= changes.size() - 6; index--) begin
      if (changes[index].cfg.module_id == id) return 1;
    end
    return 0;
  endfunction

  // Ring model

  logic [RingBits-1:0] ring_model = '0;
  logic [RingBits-1:0] ring_registers = '0;
  int                  ring_source[RingBits];
  int                  ring_edges = 0;
  bit                  ring_checks = 1'b0;
  realtime             capture_times[$];
  int                  ring_bits_checked = 0;

  typedef struct {
    int capture;
    int slice;
    int link;
    bit observed;
  } status_read_t;

  status_read_t status_reads[$];

  initial begin
    for (int index = 0; index < RingBits; index++) ring_source[index] = -1;
  end

  function automatic bit is_config_bit(int index);
    if (index >= 76) return 1;
    return ((index % 19) < 13);
  endfunction

  always @(posedge clk_ring) begin : ring_monitor
    status_read_t read;
    logic [RingBits-1:0] captured;
    config_t cfg;

    // check ring_out against R[0]
    if (ring_checks) begin
      if (ring_source[0] < 0) begin
        if (ring_out !== ring_model[0]) begin
          report_error($sformatf("ring_out %b, expected %b", ring_out, ring_model[0]));
        end
        ring_bits_checked++;
      end else begin
        read.capture = ring_source[0] / 32;
        read.slice = (ring_source[0] % 32) / NumLinks;
        read.link = (ring_source[0] % 32) % NumLinks;
        read.observed = ring_out;
        status_reads.push_back(read);
      end
    end

    // act on a command from the third edge after the ring reset
    if (rst_ring_n) begin
      ring_edges++;
      if (ring_edges >= 3) begin
        if (ring_capture) begin
          capture_times.push_back($realtime);
          captured = ring_from_registers(config_from_ring(ring_registers), '0);
          for (int index = 0; index < RingBits; index++) begin
            ring_model[index] = captured[index];
            ring_source[index] = -1;
          end
          for (int slice = 0; slice < NumSlices; slice++) begin
            for (int link = 0; link < NumLinks; link++) begin
              ring_source[status_ring_bit(slice, link)] =
                  (capture_times.size() - 1) * 32 + slice * NumLinks + link;
            end
          end
        end else if (ring_update) begin
          for (int index = 0; index < RingBits; index++) begin
            if (is_config_bit(index) && ring_source[index] >= 0) begin
              report_error("bench: update of a configuration bit from an unread capture");
            end
          end
          ring_registers = ring_model;
          cfg = config_from_ring(ring_model);
          add_change($realtime, $realtime, 1'b0, cfg);
        end else if (ring_shift) begin
          ring_model = {ring_in, ring_model[RingBits-1:1]};
          for (int index = 0; index < RingBits - 1; index++) begin
            ring_source[index] = ring_source[index + 1];
          end
          ring_source[RingBits-1] = -1;
        end
      end
    end
  end

  // ring_out comes from a latch that opens while clk_ring is low, so it holds while the
  // clock is high. Sample it in the middle of both phases, away from every edge.
  logic ring_out_low = 1'b0;
  int   ring_out_samples = 0;

  always @(negedge clk_ring) begin : ring_out_low_sample
    #(RingPeriod / 4.0);
    ring_out_low = ring_out;
    ring_out_samples++;
  end

  always @(posedge clk_ring) begin : ring_out_hold_check
    #(RingPeriod / 4.0);
    if (ring_checks && ring_out_samples >= 3 && ring_out !== ring_out_low) begin
      report_error("ring_out changed while clk_ring was high");
    end
  end

  always @(negedge rst_ring_n) begin : ring_reset_monitor
    ring_out_samples = 0;
    ring_model = '0;
    ring_registers = '0;
    ring_edges = 0;
    for (int index = 0; index < RingBits; index++) ring_source[index] = -1;
    ring_reset_active = 1'b1;
    ring_reset_assert_time = $realtime;

    // An update less than 5 periods old cannot apply before the copies of the reset
    for (int index = 0; index < changes.size(); index++) begin
      if (!changes[index].is_reset && changes[index].change_time > $realtime - 5.0 * period) begin
        changes[index].killed = 1'b1;
      end
    end
  end

  // rst_ring_n clears R at once, and ring_out shows R[0]
  always @(negedge rst_ring_n) begin : ring_out_reset_check
    #1.0;
    if (ring_checks && !rst_ring_n && ring_out !== 1'b0) begin
      report_error($sformatf("ring_out is %b 1 ns after rst_ring_n fell", ring_out));
    end
  end

  always @(posedge rst_ring_n) begin : ring_release_monitor
    ring_out_samples = 0;
    add_change($realtime, ring_reset_assert_time, 1'b1, '0);
    ring_reset_active = 1'b0;
  end

  // Traffic

  typedef struct {
    crossing_t data;
    int        cycle;
    int        position;
  } offer_t;

  offer_t     offers[$];
  crossing_t  code_queue[$];
  bit         traffic_enable = 1'b0;
  int         traffic_gaps[$];
  int         traffic_gap_index = 0;
  int         traffic_next = 0;
  int         traffic_starts[$];
  logic [3:0] tag_next = 4'd0;
  bit         noise_enable = 1'b0;
  bit         random_gaps = 1'b0;
  logic [NumSlices-1:0][NumLinks-1:0] slip_links = '0;
  logic [NumSlices-1:0][NumLinks-1:0] glitch_links = '0;
  int         code_mode = 0;
  crossing_t  previous_in_step = '0;
  crossing_t  current_crossing = '0;
  int         beat_index = 3;
  int         recent_starts[3] = '{-100, -100, -100};

  // code_first held high in beats 1 and 2
  logic [2:1] held_first = '0;
  bit         held_first_random = 1'b0;
  logic [2:1] crossing_first = '0;

  localparam int CodesRandom = 0;
  localparam int CodesSmall = 1;
  localparam int CodesZero = 2;
  localparam int CodesFold = 3;

  function automatic logic [6:0] random_code(int top);
    return 7'(random_range(0, top));
  endfunction

  function automatic crossing_t random_codes(int mode);
    crossing_t crossing;
    logic [31:0] word;
    int top;
    crossing = '0;
    for (int slice = 0; slice < NumSlices; slice++) begin
      for (int link = 0; link < NumLinks; link++) begin
        case (mode)
          CodesZero: top = 0;
          CodesSmall: top = 15;
          default: top = random_range(0, 3) == 0 ? 0 : random_range(0, 1) == 0 ? 63 : 127;
        endcase
        word = {4'd0, random_code(top), random_code(top), random_code(top), random_code(top)};
        crossing = with_link_word(crossing, slice, link, word);
      end
    end
    return crossing;
  endfunction

  function automatic crossing_t next_crossing();
    crossing_t crossing;
    crossing_t in_step;
    logic [31:0] word;
    if (code_queue.size() > 0) crossing = code_queue.pop_front();
    else if (code_mode == CodesFold) crossing = fold_crossing();
    else crossing = random_codes(code_mode);

    // put every link in step, then slip and glitch the chosen ones
    for (int slice = 0; slice < NumSlices; slice++) begin
      for (int link = 0; link < NumLinks; link++) begin
        word = link_word(crossing, slice, link);
        crossing = with_link_word(crossing, slice, link, {tag_next, word[27:0]});
      end
    end
    in_step = crossing;
    for (int slice = 0; slice < NumSlices; slice++) begin
      for (int link = 0; link < NumLinks; link++) begin
        if (slip_links[slice][link]) begin
          word = link_word(previous_in_step, slice, link);
          crossing = with_link_word(crossing, slice, link, word);
        end
        if (glitch_links[slice][link]) begin
          word = link_word(crossing, slice, link);
          crossing = with_link_word(crossing, slice, link, {word[31:28] ^ 4'h9, word[27:0]});
        end
      end
    end
    glitch_links = '0;
    previous_in_step = in_step;
    tag_next += 4'd1;
    return crossing;
  endfunction

  function automatic bit start_legal(int now);
    return now >= recent_starts[2] + 3 && now >= recent_starts[0] + 10;
  endfunction

  int traffic_position = 0;

  function automatic bit start_due(int now);
    if (traffic_starts.size() > 0) begin
      if (traffic_starts[0] > now) return 0;
      if (traffic_starts[0] < now) begin
        report_error($sformatf("bench: start in cycle %0d missed", traffic_starts[0]));
      end
      void'(traffic_starts.pop_front());
      traffic_position = -1;
      if (!start_legal(now)) report_error($sformatf("bench: illegal start in cycle %0d", now));
      return 1;
    end
    if (!traffic_enable || now < traffic_next || !start_legal(now)) return 0;
    if (random_gaps) begin
      traffic_position = -1;
      traffic_next = now + random_range(3, 9);
      return 1;
    end
    traffic_position = traffic_gap_index;
    traffic_next = now + traffic_gaps[traffic_gap_index];
    traffic_gap_index = (traffic_gap_index + 1) % traffic_gaps.size();
    return 1;
  endfunction

  always @(negedge clk) begin : traffic
    int now;
    bit noise_valid;
    now = cycle + 1;
    if (beat_index < 3) begin
      code_data <= current_crossing[256 * beat_index +: 256];
      code_valid <= 1'b1;
      code_first <= (noise_enable && random_range(0, 3) == 0) || crossing_first[beat_index];
      beat_index++;
    end else if (start_due(now)) begin
      current_crossing = next_crossing();
      crossing_first = held_first_random ? 2'(random_word()) : held_first;
      offers.push_back('{current_crossing, now, traffic_position});
      recent_starts[0] = recent_starts[1];
      recent_starts[1] = recent_starts[2];
      recent_starts[2] = now;
      code_data <= current_crossing[255:0];
      code_valid <= 1'b1;
      code_first <= 1'b1;
      beat_index = 1;
    end else if (noise_enable && random_range(0, 2) == 0) begin
      // stray beats are ignored: code_valid alone, or code_first alone
      noise_valid = random_range(0, 1) == 1;
      code_data <= {random_word(), random_word(), random_word(), random_word(),
                    random_word(), random_word(), random_word(), random_word()};
      code_valid <= noise_valid;
      code_first <= !noise_valid;
    end else begin
      code_data <= '0;
      code_valid <= 1'b0;
      code_first <= 1'b0;
    end
  end

  // Crossings, frames and the model, one reset period at a time

  // A crossing sets its flags a few cycles after its beat 2, whereas rst_n clears them at the
  // exact time it falls
  typedef struct {
    realtime                           at;
    bit                                exact;
    logic [NumSlices-1:0][NumLinks-1:0] flags;
  } flag_snapshot_t;

  flag_snapshot_t flag_history[$];
  realtime        main_reset_time = 0.0;

  function automatic void add_snapshot(realtime at, logic [NumSlices-1:0][NumLinks-1:0] flags,
                                       bit exact);
    flag_snapshot_t snapshot;
    snapshot.at = at;
    snapshot.exact = exact;
    snapshot.flags = flags;
    flag_history.push_back(snapshot);
  endfunction

  always @(negedge rst_n) main_reset_time = $realtime;

  bit           epoch_active = 1'b0;
  bit           epoch_bypass = 1'b0;
  int           epoch_release = 0;
  int           epoch_offers[$];
  int           epoch_skip = -1;
  frame_t       epoch_frames[$];
  int           epoch_frame_cycles[$];
  frame_t       epoch_expected[$];
  int           epoch_change[$];
  model_state_t epoch_state;
  int           epoch_stepped = 0;
  int           epoch_checked = 0;
  int           offer_scan = 0;

  int      run_latency = -1;
  int      latency_max = 0;
  int      frames_checked = 0;
  int      frames_total = 0;
  int      measure_start = 0;
  int      measure_end = 0;
  int      measure_frames = 0;
  int      apply_delay_count = 0;
  realtime apply_delay_min = 1.0e9;
  realtime apply_delay_max = 0.0;

  function automatic int accepted_offer(int index);
    return epoch_offers[epoch_skip + index];
  endfunction

  function automatic bit ring_busy_near(int release_cycle);
    realtime release_time;
    realtime window_start;
    realtime window_end;
    release_time = edge_time[release_cycle];
    window_start = release_time - 30.0 * period;
    window_end = release_time + 12.0 * period;
    foreach (changes[index]) begin
      if (changes[index].change_time >= window_start &&
          changes[index].assert_time <= window_end) begin
        return 1;
      end
    end
    if (ring_reset_active && ring_reset_assert_time <= window_end) return 1;
    return 0;
  endfunction

  // The first accepted crossing is the one in cycle 12 when the ring is idle. Otherwise
  // it is found from the tag of the first frame.
  function automatic void resolve_skip();
    logic [3:0] tag;
    bit strict;
    strict = !ring_busy_near(epoch_release) && !epoch_bypass;
    if (epoch_frames.size() == 0) begin
      if (strict) epoch_skip = 0;
      return;
    end
    tag = epoch_frames[0][183:180];
    epoch_skip = -1;
    for (int index = 0; index < epoch_offers.size() && index < 16; index++) begin
      if (link_tag(offers[epoch_offers[index]].data, 0, 0) == tag) begin
        epoch_skip = index;
        break;
      end
    end
    if (epoch_skip < 0) begin
      report_error($sformatf("first frame after rst_n has tag %h of no offered crossing", tag));
      epoch_skip = 0;
    end else if (strict && epoch_skip != 0) begin
      report_error($sformatf("first crossing accepted after rst_n in cycle %0d, expected %0d",
                             offers[accepted_offer(0)].cycle - epoch_release + 1,
                             offers[epoch_offers[0]].cycle - epoch_release + 1));
    end else if (epoch_bypass) begin
      $display("note: synchronizers bypassed, first crossing accepted in cycle %0d",
               offers[accepted_offer(0)].cycle - epoch_release + 1);
    end else if (!strict && epoch_skip > 0) begin
      $display("note: ring busy at rst_n release, first crossing accepted in cycle %0d, not %0d",
               offers[accepted_offer(0)].cycle - epoch_release + 1,
               offers[epoch_offers[0]].cycle - epoch_release + 1);
    end
  endfunction

  // The frame's module ID tells which legal configuration a crossing took. Until the end of
  // a reset period a crossing waits for its own frame.
  function automatic int resolve_change(int index, bit final_pass);
    int legal[$];
    int chosen;
    realtime at;
    logic [7:0] id;
    at = edge_time[offers[accepted_offer(index)].cycle];
    legal_changes(at, index > 0, legal);
    if (index < epoch_frames.size()) begin
      id = epoch_frames[index][191:184];
      chosen = -1;
      foreach (legal[position]) begin
        if (changes[legal[position]].cfg.module_id == id) chosen = legal[position];
      end
      if (chosen < 0) begin
        report_error($sformatf("crossing in cycle %0d shows module ID %02h, not in force for it",
                               offers[accepted_offer(index)].cycle, id));
        for (int change = changes.size() - 1; change >= 0 && chosen < 0; change--) begin
          if (changes[change].cfg.module_id == id) chosen = change;
        end
        if (chosen < 0) chosen = changes.size() - 1;
      end
      return chosen;
    end
    if (!final_pass) return -1;
    if (legal.size() == 1) return legal[0];
    if (legal.size() == 0) begin
      report_error("bench: no configuration can be in force");
      return changes.size() - 1;
    end
    return -2;
  endfunction

  function automatic void step_crossing(int index, int change);
    frame_t frame;
    bit valid;
    bit applied;
    int offer;
    realtime delay;
    offer = accepted_offer(index);
    applied = index == 0 || change != epoch_change[index - 1];
    if (index > 0 && change < epoch_change[index - 1]) begin
      report_error($sformatf("crossing in cycle %0d went back to an older configuration",
                             offers[offer].cycle));
    end
    if (applied && index > 0) begin
      delay = edge_time[offers[offer].cycle] - changes[change].change_time;
      apply_delay_count++;
      if (delay / period < apply_delay_min) apply_delay_min = delay / period;
      if (delay / period > apply_delay_max) apply_delay_max = delay / period;
    end
    valid = model_accept(epoch_state, offers[offer].data, changes[change].cfg, applied, frame);
    if (valid) epoch_expected.push_back(frame);
    epoch_change.push_back(change);
    add_snapshot(edge_time[offers[offer].cycle + 2], epoch_state.flags, 1'b0);
    epoch_stepped++;
  endfunction

  function automatic void compare_frame(int index);
    string where;
    int offer;
    int next_offer;
    int latency;
    offer = accepted_offer(index);
    next_offer = accepted_offer(index + 1);
    if (epoch_expected[index] !== epoch_frames[index]) begin
      where = $sformatf("frame %0d after rst_n (crossing in cycle %0d, out in cycle %0d)", index,
                        offers[offer].cycle, epoch_frame_cycles[index]);
      report_error({where, $sformatf(" differs in%s\n    expected %s\n    actual   %s",
                                     frame_difference(epoch_expected[index], epoch_frames[index]),
                                     describe_frame(epoch_expected[index]),
                                     describe_frame(epoch_frames[index]))});
    end
    latency = epoch_frame_cycles[index] - (offers[next_offer].cycle + 2);
    if (latency < 1 || latency > MaxLatency) begin
      report_error($sformatf("frame %0d after rst_n has latency %0d", index, latency));
    end
    if (run_latency < 0) begin
      run_latency = latency;
      $display("frames: latency %0d cycles", latency);
    end else if (latency != run_latency) begin
      report_error($sformatf("frame %0d after rst_n has latency %0d, earlier frames %0d",
                             index, latency, run_latency));
    end
    if (latency > latency_max) latency_max = latency;
    frames_checked++;
    if (frames_checked % 200 == 0) $display("frames: %0d checked", frames_checked);
  endfunction

  // Try each legal configuration for a crossing that no frame will show
  function automatic int guess_change(int index, int frame_index);
    int legal[$];
    model_state_t trial;
    frame_t frame;
    bit valid;
    bit applied;
    legal_changes(edge_time[offers[accepted_offer(index)].cycle], index > 0, legal);
    foreach (legal[position]) begin
      if (index > 0 && legal[position] < epoch_change[index - 1]) continue;
      trial = epoch_state;
      applied = index == 0 || legal[position] != epoch_change[index - 1];
      valid = model_accept(trial, offers[accepted_offer(index)].data, changes[legal[position]].cfg,
                           applied, frame);
      if (frame_index >= 0 && valid && frame === epoch_frames[frame_index]) return legal[position];
    end
    return legal[legal.size() - 1];
  endfunction

  function automatic void check_progress(bit final_pass);
    int index;
    int change;
    if (!epoch_active) return;
    if (epoch_skip < 0) resolve_skip();
    if (epoch_skip < 0) return;
    while (epoch_checked < epoch_frames.size()) begin
      index = epoch_checked;
      if (epoch_skip + index + 1 >= epoch_offers.size()) begin
        report_error($sformatf("frame %0d after rst_n came before its next crossing", index));
        void'(epoch_frames.pop_back());
        void'(epoch_frame_cycles.pop_back());
        continue;
      end
      while (epoch_stepped <= index + 1) begin
        change = resolve_change(epoch_stepped, final_pass);
        if (change == -1) return;
        if (change == -2) change = guess_change(epoch_stepped, index);
        step_crossing(epoch_stepped, change);
      end
      compare_frame(index);
      epoch_checked++;
    end

    // step the crossings that no frame will show
    if (final_pass) begin
      while (epoch_stepped < epoch_offers.size() - epoch_skip) begin
        change = resolve_change(epoch_stepped, 1);
        if (change == -2) change = guess_change(epoch_stepped, -1);
        step_crossing(epoch_stepped, change);
      end
    end
  endfunction

  // Every crossing followed by another must give its frame within the latency
  function automatic void check_missing(int until_cycle);
    int accepted;
    if (epoch_skip < 0) begin
      if (epoch_offers.size() > 1 &&
          offers[epoch_offers[1]].cycle + 2 + MaxLatency < until_cycle) begin
        $display("note: no frame after the rst_n in cycle %0d and the ring was busy",
                 epoch_release);
      end
      return;
    end
    accepted = epoch_offers.size() - epoch_skip;
    for (int index = epoch_frames.size(); index + 1 < accepted; index++) begin
      if (offers[accepted_offer(index + 1)].cycle + 2 + MaxLatency < until_cycle) begin
        report_error($sformatf("no frame for the crossing in cycle %0d",
                               offers[accepted_offer(index)].cycle));
      end
    end
  endfunction

  function automatic void close_epoch(int until_cycle);
    check_progress(1);
    check_missing(until_cycle);
    epoch_active = 1'b0;
  endfunction

  function automatic void open_epoch(int release_cycle);
    epoch_active = 1'b1;
    epoch_release = release_cycle;
    epoch_bypass = test_mode;
    epoch_offers = {};
    epoch_skip = -1;
    epoch_frames = {};
    epoch_frame_cycles = {};
    epoch_expected = {};
    epoch_change = {};
    epoch_state = model_reset();
    epoch_stepped = 0;
    epoch_checked = 0;
  endfunction

  // Sample every output at the clk edge

  frame_t frame_buffer = '0;
  int     frame_beat = 0;

  always @(posedge clk) begin : monitor
    cycle++;
    edge_time.push_back($realtime);

    // follow rst_n
    if (!rst_n) begin
      if (epoch_active) begin
        close_epoch(cycle);
        add_snapshot(main_reset_time, '0, 1'b1);
      end
      frame_beat = 0;
      if (cycle > 2 && (frame_valid || frame_first)) begin
        report_error("frame_valid or frame_first high during rst_n");
      end
    end else if (!epoch_active) begin
      open_epoch(cycle);
    end

    // collect the complete crossings of this reset period
    while (offer_scan < offers.size() && offers[offer_scan].cycle + 2 <= cycle) begin
      // test_mode bypasses the reset synchronizers, so the first crossing can come earlier
      if (epoch_active && (epoch_bypass || offers[offer_scan].cycle >= epoch_release + 11)) begin
        epoch_offers.push_back(offer_scan);
      end
      offer_scan++;
    end

    // assemble frames
    if (rst_n) begin
      if (frame_first) begin
        if (!frame_valid) report_error("frame_first without frame_valid");
        if (frame_beat != 0) report_error($sformatf("frame_first in frame beat %0d", frame_beat));
        frame_buffer[191:128] = frame_data;
        frame_beat = 1;
      end else if (frame_valid) begin
        if (frame_beat == 0) begin
          report_error("frame_valid outside a frame");
        end else begin
          frame_buffer[191 - 64 * frame_beat -: 64] = frame_data;
          frame_beat++;
          if (frame_beat == 3) begin
            frame_beat = 0;
            frames_total++;
            if (cycle >= measure_start && cycle < measure_end) measure_frames++;
            epoch_frames.push_back(frame_buffer);
            epoch_frame_cycles.push_back(cycle);
            check_progress(0);
          end
        end
      end else if (frame_beat != 0) begin
        report_error($sformatf("frame cut after beat %0d", frame_beat - 1));
        frame_beat = 0;
      end
    end
  end

  // Status reads over the ring

  function automatic int cycle_at(realtime at);
    for (int index = 1; index < edge_time.size(); index++) begin
      if (edge_time[index] >= at) return index;
    end
    return cycle;
  endfunction

  // A capture must show a flag set or cleared at least two clk_ring cycles before it. A change
  // made by a crossing gets ten more clk periods for its pipeline. Flags that change closer to
  // the capture are left unchecked.
  int status_read_next = 0;
  int status_checked = 0;
  int status_skipped = 0;

  function automatic bit snapshot_settled(int entry, realtime at);
    realtime margin;
    margin = 2.0 * RingPeriod + (flag_history[entry].exact ? 0.1 : 10.0 * period);
    return at - flag_history[entry].at >= margin;
  endfunction

  // Evaluate the reads whose capture the model has passed, one message per wrong capture
  function automatic void check_status_reads(bit final_pass);
    realtime at;
    realtime settled_at;
    bit expected;
    bit uncertain;
    string wrong;
    int capture;
    int slice;
    int link;
    while (status_read_next < status_reads.size()) begin
      capture = status_reads[status_read_next].capture;
      at = capture_times[capture];
      if (!final_pass &&
          (flag_history.size() == 0 || flag_history[flag_history.size() - 1].at < at)) begin
        return;
      end
      wrong = "";
      while (status_read_next < status_reads.size() &&
             status_reads[status_read_next].capture == capture) begin
        slice = status_reads[status_read_next].slice;
        link = status_reads[status_read_next].link;

        // take the newest settled snapshot, then look for a different value after it
        expected = 1'b0;
        settled_at = -1.0;
        foreach (flag_history[entry]) begin
          if (snapshot_settled(entry, at) && flag_history[entry].at >= settled_at) begin
            expected = flag_history[entry].flags[slice][link];
            settled_at = flag_history[entry].at;
          end
        end
        uncertain = 1'b0;
        foreach (flag_history[entry]) begin
          if (flag_history[entry].at > settled_at && flag_history[entry].at <= at &&
              flag_history[entry].flags[slice][link] != expected) begin
            uncertain = 1'b1;
          end
        end
        if (uncertain) begin
          status_skipped++;
        end else begin
          status_checked++;
          if (status_reads[status_read_next].observed != expected) begin
            wrong = {wrong, $sformatf(" slice %0d link %0d", slice, link)};
          end
        end
        status_read_next++;
      end
      if (wrong != "") begin
        report_error($sformatf("capture in cycle %0d (%0.1f ns%s) shows the wrong flag for%s",
                               cycle_at(at), at,
                               after_ring_reset(at) ? ", just after rst_ring_n" : "", wrong));
      end
    end
  endfunction

  function automatic bit after_ring_reset(realtime at);
    foreach (changes[index]) begin
      if (changes[index].is_reset && at > changes[index].change_time &&
          at - changes[index].change_time < 3.0 * RingPeriod) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Stimulus steps

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Returns at the falling edge inside the given cycle
  task automatic wait_until_cycle(int target);
    while (cycle + 1 < target) @(negedge clk);
  endtask

  task automatic wait_offer(int index);
    while (offers.size() <= index || offers[index].cycle + 2 > cycle) @(negedge clk);
  endtask

  task automatic wait_traffic_idle();
    while (beat_index < 3) @(negedge clk);
  endtask

  task automatic ring_command(bit shift, bit data, bit update, bit capture);
    @(negedge clk_ring);
    ring_shift = shift;
    ring_in = data;
    ring_update = update;
    ring_capture = capture;
  endtask

  task automatic ring_ready();
    @(negedge clk_ring);
    while (!rst_ring_n || ring_edges < 2) @(negedge clk_ring);
  endtask

  task automatic ring_idle(int count);
    repeat (count) ring_command(0, 0, 0, 0);
  endtask

  task automatic ring_shift_in(logic [RingBits-1:0] value, int count);
    ring_ready();
    ring_shift = 1'b1;
    ring_in = value[0];
    for (int index = 1; index < count; index++) ring_command(1, value[index], 0, 0);
    ring_idle(1);
  endtask

  task automatic ring_update_now();
    ring_ready();
    ring_update = 1'b1;
    ring_idle(1);
  endtask

  task automatic ring_write(logic [RingBits-1:0] value);
    ring_shift_in(value, RingBits);
    ring_update_now();
  endtask

  task automatic ring_capture_read(int count, logic [RingBits-1:0] next);
    ring_ready();
    ring_capture = 1'b1;
    for (int index = 0; index < count; index++) ring_command(1, next[index], 0, 0);
    ring_idle(1);
    check_status_reads(0);
  endtask

  // Last edge of clk_ring at which ring_update acted
  function automatic realtime last_update_time();
    for (int index = changes.size() - 1; index >= 0; index--) begin
      if (!changes[index].is_reset) return changes[index].change_time;
    end
    return 0.0;
  endfunction

  task automatic main_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(realtime length);
    rst_ring_n = 1'b0;
    #(length);
    rst_ring_n = 1'b1;
  endtask

  task automatic start_traffic(int gap_pattern[$]);
    traffic_gaps = gap_pattern;
    traffic_gap_index = 0;
    traffic_next = cycle + 1;
    traffic_enable = 1'b1;
  endtask

  task automatic stop_traffic();
    traffic_enable = 1'b0;
    wait_traffic_idle();
  endtask

  function automatic logic [7:0] fresh_module_id();
    logic [7:0] id;
    do id = random_word() & 8'hFF; while (id == 8'h00 || module_id_in_use(id));
    return id;
  endfunction

  function automatic config_t random_config();
    config_t cfg;
    cfg.module_id = fresh_module_id();
    for (int slice = 0; slice < NumSlices; slice++) begin
      cfg.frac[slice] = random_word() & 6'h3F;
      cfg.mask[slice] = random_word() & random_word() & 6'h3F;
      cfg.clear[slice] = random_range(0, 1) == 1;
    end
    return cfg;
  endfunction

  function automatic logic [RingBits-1:0] random_ring();
    return ring_from_registers(random_config(), {random_word(), random_word()});
  endfunction

  task automatic start_up();
    #1.0;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_checks = 1'b1;
    #250.0;
    rst_ring_n = 1'b1;
    #300.0;
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset: released at cycle %0d", cycle + 1);
  endtask

  task automatic finish_run();
    string text;
    stop_traffic();
    traffic_starts = {};
    wait_cycles(2 * MaxLatency);
    @(posedge clk);
    #0.1;
    close_epoch(cycle);
    check_status_reads(1);
    $display("ring: %0d bits checked, %0d status bits checked, %0d too close to a change",
             ring_bits_checked, status_checked, status_skipped);
    if (apply_delay_count > 0) begin
      $display("config: %0d changes took effect %0.1f to %0.1f clk periods after their edge",
               apply_delay_count, apply_delay_min, apply_delay_max);
    end
    $display("frames: %0d received, %0d checked, latency %0d", frames_total, frames_checked,
             run_latency);
    $display("FIGURE cycles %0d", cycle);
    if (error_count > 0) begin
      finish_fail($sformatf("%0d errors, the first: %s", error_count, first_error));
    end
    if (frames_checked == 0) finish_fail("no frame was checked");
    $display("BENCH PASS");
    $finish;
  endtask

  `include "tpg_top_tests.svh"

  // Test selection

  initial begin : main
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state ^= 32'(seed) * 32'h9E37_79B9;
    if (random_state == 0) random_state = 32'h2545_F491;
    $display("test: %s", test);
    case (test)
      "workload": test_workload();
      "frame_fields": test_frame_fields();
      "ring_reset": test_ring_reset();
      "config_phase": test_config_phase();
      "alignment": test_alignment();
      "bank_wait": test_bank_wait();
      "ties_zero": test_ties_zero();
      "resets": test_resets();
      "ring_access": test_ring_access();
      "frac_wrap": test_frac_wrap();
      "fold_range": test_fold_range();
      "detail_carry": test_detail_carry();
      default: finish_fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
