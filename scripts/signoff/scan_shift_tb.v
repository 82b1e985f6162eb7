// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam CHAINS = 5;
  localparam EXTRA = 40;

  reg        clk = 1'b0;
  reg        clk_ring = 1'b0;
  reg        rst_n = 1'b0;
  reg        rst_ring_n = 1'b0;
  reg        test_mode = 1'b1;
  reg        scan_en = 1'b1;
  reg  [4:0] scan_in = 5'b0;
  wire [4:0] scan_out;

  integer length [0:CHAINS-1];
  integer first_one [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer value;
  integer cycles;
  integer cycle;
  integer chain;
  integer failed;
  reg     expected;
  reg     seen;

`ifdef SCAN_TOP
  tpg_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .code_data(256'd0),
    .code_valid(1'b0),
    .code_first(1'b0),
    .frame_data(),
    .frame_valid(),
    .frame_first(),
    .ring_in(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_capture(1'b0),
    .ring_out(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  tpg_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .test_mode(test_mode),
    .code_data(64'd0),
    .code_valid(1'b0),
    .code_first(1'b0),
    .cfg_copy(1'b0),
    .cfg_apply(1'b0),
    .grp_valid(),
    .grp_tag(),
    .grp_energy(),
    .grp_misaligned(),
    .det_req_valid(1'b0),
    .det_req_tag(4'd0),
    .det_req_group(3'd0),
    .det_req_slot(1'b0),
    .det_ret_valid(),
    .det_ret_slot(),
    .det_ret_codes(),
    .ring_in(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_capture(1'b0),
    .ring_out(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Run both clocks at the shift rate, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) clk_ring = ~clk_ring;

  // Bit of chain k's pattern: a walking one, 32 alternating bits, then runs
  // of 64 to the chain's length. Long runs keep the logic quiet, so the top
  // shifts in about a minute.
  function pattern(input integer k, input integer index);
    begin
      if (index < 0 || index >= length[k] + EXTRA)
        pattern = 1'b0;
      else if (index < 8)
        pattern = (index == 0);
      else if (index < EXTRA)
        pattern = (index + k) % 2;
      else
        pattern = ((index + 16 * k) / 64) % 2;
    end
  endfunction

  initial begin
    // Read the chain lengths
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_shift: FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (2 * length[chain] + EXTRA > cycles)
        cycles = 2 * length[chain] + EXTRA;
      first_one[chain] = -1;
      errors[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("scan_shift: chain %0d, %0d flops, compared over %0d shift cycles",
               chain, length[chain], 2 * length[chain] + EXTRA);
    $display("scan_shift: %0d shift cycles at %.0f ns", cycles, PERIOD);

    // Clear every flop through the reset ports, which test_mode routes straight
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;

    // Shift and compare each chain with its own pattern, delayed by its length.
    // Flops without a reset hold X until the pattern reaches them, so the
    // output may be unknown before the walking one but never 1.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern(chain, cycle);
      #(PERIOD / 2 - 2.0);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < 2 * length[chain] + EXTRA) begin
          expected = pattern(chain, cycle - length[chain]);
          seen = scan_out[chain];
          if (seen === 1'b1 && first_one[chain] < 0)
            first_one[chain] = cycle;
          if (seen !== 1'b0 && seen !== 1'b1 && cycle >= length[chain])
            unknown[chain] = unknown[chain] + 1;
          if (cycle < length[chain] ? seen === 1'b1 : seen !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end
        end
      end
      if (cycle > 0 && cycle % 1000 == 0)
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
    end

    // Report each chain
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] == 0) begin
        $display("scan_shift: pass chain %0d, %0d flops, %0d shift cycles, walking one after %0d cycles",
                 chain, length[chain], 2 * length[chain] + EXTRA, first_one[chain]);
      end else begin
        failed = failed + 1;
        $display("scan_shift: FAIL chain %0d, %0d flops: %0d wrong bits (%0d unknown) from cycle %0d",
                 chain, length[chain], errors[chain], unknown[chain], first_error[chain]);
        if (first_one[chain] < 0)
          $display("scan_shift: chain %0d never showed the walking one", chain);
        else
          $display("scan_shift: chain %0d showed the walking one after %0d cycles", chain, first_one[chain]);
      end
    end
    if (failed == 0)
      $display("scan_shift: PASS %0d chains", CHAINS);
    else
      $display("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
