// Reset from an unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 7.485;
  localparam real RING_PERIOD = 100.0;
  localparam real RING_OFFSET = 37.3;
  localparam CYCLES = 600;
  localparam SIGNALS = 35;

  reg          clk = 1'b0;
  reg          clk_ring = 1'b0;
  reg          rst_n;
  reg          rst_ring_n;
  reg  [255:0] code_data = 256'd0;
  reg          code_valid = 1'b0;
  reg          code_first = 1'b0;
  wire [63:0]  frame_data;
  wire         frame_valid;
  wire         frame_first;
  reg          ring_in = 1'b0;
  reg          ring_shift = 1'b0;
  reg          ring_update = 1'b0;
  reg          ring_capture = 1'b0;
  wire         ring_out;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [4:0]   scan_in = 5'd0;
  wire [4:0]   scan_out;

  reg          clk_live = 1'b0;
  reg          ring_live = 1'b0;
  integer      unknown [0:SIGNALS-1];
  real         first_unknown [0:SIGNALS-1];
  integer      frames = 0;
  integer      cycle;
  integer      index;
  integer      failed;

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

  // Clock the ring at an odd offset so that its edges walk across clk
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // Controls between the partitions, a bit per slice
  wire [3:0] code_valid_in = {dut.u_slice3.code_valid, dut.u_slice2.code_valid, dut.u_slice1.code_valid, dut.u_slice0.code_valid};
  wire [3:0] code_first_in = {dut.u_slice3.code_first, dut.u_slice2.code_first, dut.u_slice1.code_first, dut.u_slice0.code_first};
  wire [3:0] cfg_copy_in = {dut.u_slice3.cfg_copy, dut.u_slice2.cfg_copy, dut.u_slice1.cfg_copy, dut.u_slice0.cfg_copy};
  wire [3:0] cfg_apply_in = {dut.u_slice3.cfg_apply, dut.u_slice2.cfg_apply, dut.u_slice1.cfg_apply, dut.u_slice0.cfg_apply};
  wire [3:0] grp_valid_out = {dut.u_slice3.grp_valid, dut.u_slice2.grp_valid, dut.u_slice1.grp_valid, dut.u_slice0.grp_valid};
  wire [3:0] det_req_valid_in = {dut.u_slice3.det_req_valid, dut.u_slice2.det_req_valid, dut.u_slice1.det_req_valid, dut.u_slice0.det_req_valid};
  wire [3:0] det_ret_valid_out = {dut.u_slice3.det_ret_valid, dut.u_slice2.det_ret_valid, dut.u_slice1.det_ret_valid, dut.u_slice0.det_ret_valid};
  wire [3:0] ring_out_slice = {dut.u_slice3.ring_out, dut.u_slice2.ring_out, dut.u_slice1.ring_out, dut.u_slice0.ring_out};

  // Name of control id: eight kinds for each slice, then the top's outputs
  function [8*32-1:0] label(input integer id);
    reg [8*16-1:0] kind;
    reg [8*32-1:0] text;
    begin
      case (id)
        32: kind = "frame_valid";
        33: kind = "frame_first";
        34: kind = "ring_out";
        default:
          case (id / 4)
            0: kind = "code_valid";
            1: kind = "code_first";
            2: kind = "cfg_copy";
            3: kind = "cfg_apply";
            4: kind = "grp_valid";
            5: kind = "det_req_valid";
            6: kind = "det_ret_valid";
            default: kind = "ring_out";
          endcase
      endcase
      if (id < 32)
        $sformat(text, "u_slice%0d.%0s", id % 4, kind);
      else
        text = kind;
      label = text;
    end
  endfunction

  // Count the unknown samples of one control
  task check(input integer id, input value, input live);
    begin
      if (live && value !== 1'b0 && value !== 1'b1) begin
        if (unknown[id] == 0)
          first_unknown[id] = $realtime;
        unknown[id] = unknown[id] + 1;
      end
    end
  endtask

  // Sample every control once its own reset has ended
  task sample;
    integer slice;
    begin
      for (slice = 0; slice < 4; slice = slice + 1) begin
        check(slice, code_valid_in[slice], clk_live);
        check(4 + slice, code_first_in[slice], clk_live);
        check(8 + slice, cfg_copy_in[slice], clk_live);
        check(12 + slice, cfg_apply_in[slice], clk_live);
        check(16 + slice, grp_valid_out[slice], clk_live);
        check(20 + slice, det_req_valid_in[slice], clk_live);
        check(24 + slice, det_ret_valid_out[slice], clk_live);
        check(28 + slice, ring_out_slice[slice], ring_live);
      end
      check(32, frame_valid, clk_live);
      check(33, frame_first, clk_live);
      check(34, ring_out, ring_live);
    end
  endtask

  always @(negedge clk) sample;
  always @(posedge clk_ring) sample;
  always @(negedge clk_ring) sample;

  always @(posedge clk)
    if (frame_first === 1'b1)
      frames = frames + 1;

  // Assert both resets from the unknown state, release each after its minimum length
  initial begin
    for (index = 0; index < SIGNALS; index = index + 1)
      unknown[index] = 0;
    #1.0;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    $display("reset_x: both resets asserted at %.3f ns", $realtime);
    #(3 * CLK_PERIOD);
    rst_n = 1'b1;
    $display("reset_x: rst_n released at %.3f ns, after 3 clk periods", $realtime);
    @(negedge clk);
    clk_live = 1'b1;
  end

  initial begin
    #1.0;
    #(2 * RING_PERIOD);
    rst_ring_n = 1'b1;
    $display("reset_x: rst_ring_n released at %.3f ns, after 2 clk_ring periods", $realtime);
    @(posedge clk_ring);
    ring_live = 1'b1;
  end

  // Send a crossing every four cycles from the first cycle after rst_n
  initial begin
    @(posedge clk_live);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      code_valid <= (cycle % 4) < 3;
      code_first <= (cycle % 4) == 0;
      code_data <= {$random, $random, $random, $random, $random, $random, $random, $random};
      @(negedge clk);
      if (cycle % 200 == 199)
        $display("reset_x: cycle %0d of %0d, %0d frames", cycle + 1, CYCLES, frames);
    end

    // Report each control that was ever unknown
    failed = 0;
    for (index = 0; index < SIGNALS; index = index + 1) begin
      if (unknown[index] > 0) begin
        failed = failed + 1;
        $display("reset_x: FAIL %0s unknown in %0d samples, first at %.3f ns",
                 label(index), unknown[index], first_unknown[index]);
      end
    end
    if (failed == 0)
      $display("reset_x: PASS %0d controls known after the resets, %0d cycles, %0d frames",
               SIGNALS, CYCLES, frames);
    else
      $display("reset_x: FAIL %0d of %0d controls unknown after the resets", failed, SIGNALS);
    $finish;
  end

  // Shift, update and capture over the ring once it takes commands
  initial begin
    @(posedge ring_live);
    repeat (2) @(posedge clk_ring);
    repeat (16) begin
      @(negedge clk_ring);
      ring_shift = 1'b1;
      ring_in = $random;
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
    repeat (2) @(negedge clk_ring);
    ring_capture = 1'b1;
    @(negedge clk_ring);
    ring_capture = 1'b0;
    repeat (8) begin
      @(negedge clk_ring);
      ring_shift = 1'b1;
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
  end

endmodule
