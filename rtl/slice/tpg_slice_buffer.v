// Ring buffer and detail read queues

module tpg_slice_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [55:0] beat_codes,
  input  wire [2:0]  beat,
  input  wire [3:0]  beat_tag,
  input  wire        det_req_valid,
  input  wire [3:0]  det_req_tag,
  input  wire [2:0]  det_req_group,
  input  wire        det_req_slot,
  output wire        fold_valid,
  output wire [3:0]  frac_tag,
  output wire        fold_slot,
  output wire [27:0] fold_this,
  output wire [27:0] fold_next
);

  // a request lives for at most six cycles, in which at most five arrive
  localparam ENTRIES = 5;

  genvar  bank;
  genvar  entry;
  integer byte_index;
  integer want_bank;
  integer want_entry;
  integer serve_bank;
  integer serve_entry;
  integer issue_index;

  // store each beat with even parity per byte
  reg  [63:0] write_word;

  always @* begin
    for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
      write_word[8*byte_index +: 8] = {^beat_codes[7*byte_index +: 7], beat_codes[7*byte_index +: 7]};
  end

  wire       writing = |beat;
  wire [5:0] write_addr = {2'b00, beat_tag[3:2], beat[2], beat[1]};
  wire [3:0] bank_written = {4{writing}} & (4'b0001 << beat_tag[1:0]);

  // request entries in arrival order
  localparam [2:0] LAST_ENTRY = ENTRIES - 1;

  reg  [2:0] write_ptr;
  reg  [2:0] read_ptr;
  wire [2:0] next_head = (read_ptr == LAST_ENTRY) ? 3'd0 : read_ptr + 3'd1;
  wire       fire;

  wire [ENTRIES-1:0]    entry_valid;
  wire [ENTRIES-1:0]    pend_this;
  wire [ENTRIES-1:0]    pend_next;
  wire [ENTRIES-1:0]    sram_this;
  wire [ENTRIES-1:0]    sram_next;
  wire [ENTRIES-1:0]    fresh_this;
  wire [ENTRIES-1:0]    fresh_next;
  wire [4*ENTRIES-1:0]  entry_tag;
  wire [3*ENTRIES-1:0]  entry_group;
  wire [ENTRIES-1:0]    entry_slot;
  wire [28*ENTRIES-1:0] hold_this;
  wire [28*ENTRIES-1:0] hold_next;
  reg  [ENTRIES-1:0]    issue_this;
  reg  [ENTRIES-1:0]    issue_next;
  wire [111:0]          bank_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
    end else begin
      if (det_req_valid)
        write_ptr <= (write_ptr == LAST_ENTRY) ? 3'd0 : write_ptr + 3'd1;
      if (fire)
        read_ptr <= next_head;
    end
  end

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : request
      wire       allocate = det_req_valid && write_ptr == entry;
      wire       retire = fire && read_ptr == entry;
      reg        valid;
      reg  [3:0] tag;
      reg  [2:0] group;
      reg        slot;
      reg        this_pending;
      reg        next_pending;
      reg        this_reading;
      reg        next_reading;
      reg        this_fresh;
      reg        next_fresh;
      wire [1:0] this_bank = tag[1:0];
      wire [1:0] next_bank = tag[1:0] + 2'd1;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
          tag <= 4'd0;
          group <= 3'd0;
          slot <= 1'b0;
          this_pending <= 1'b0;
          next_pending <= 1'b0;
          this_reading <= 1'b0;
          next_reading <= 1'b0;
          this_fresh <= 1'b0;
          next_fresh <= 1'b0;
        end else begin
          if (allocate) begin
            tag <= det_req_tag;
            group <= det_req_group;
            slot <= det_req_slot;
          end
          valid <= allocate | (valid & ~retire);
          this_pending <= allocate | (this_pending & ~issue_this[entry]);
          next_pending <= allocate | (next_pending & ~issue_next[entry]);
          this_reading <= issue_this[entry];
          next_reading <= issue_next[entry];
          this_fresh <= this_reading;
          next_fresh <= next_reading;
        end
      end

      // hold a word that leaves its bank register before the fold takes it
      wire       this_hold_clk;
      wire       next_hold_clk;
      reg [27:0] this_word;
      reg [27:0] next_word;

      tpg_clock_gate u_this_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(this_fresh),
        .scan_en(scan_en),
        .gated_clk(this_hold_clk)
      );

      tpg_clock_gate u_next_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(next_fresh),
        .scan_en(scan_en),
        .gated_clk(next_hold_clk)
      );

      always @(posedge this_hold_clk or negedge rst_n) begin
        if (!rst_n)
          this_word <= 28'd0;
        else
          this_word <= bank_word[28*this_bank +: 28];
      end

      always @(posedge next_hold_clk or negedge rst_n) begin
        if (!rst_n)
          next_word <= 28'd0;
        else
          next_word <= bank_word[28*next_bank +: 28];
      end

      assign entry_valid[entry] = valid;
      assign pend_this[entry] = this_pending;
      assign pend_next[entry] = next_pending;
      assign sram_this[entry] = this_reading;
      assign sram_next[entry] = next_reading;
      assign fresh_this[entry] = this_fresh;
      assign fresh_next[entry] = next_fresh;
      assign entry_tag[4*entry +: 4] = tag;
      assign entry_group[3*entry +: 3] = group;
      assign entry_slot[entry] = slot;
      assign hold_this[28*entry +: 28] = this_word;
      assign hold_next[28*entry +: 28] = next_word;
    end
  endgenerate

  // find the words each bank is asked for
  reg [4*ENTRIES-1:0] want_this;
  reg [4*ENTRIES-1:0] want_next;
  reg [1:0]           bank_id;

  always @* begin
    bank_id = 2'd0;
    for (want_bank = 0; want_bank < 4; want_bank = want_bank + 1) begin
      bank_id = want_bank[1:0];
      for (want_entry = 0; want_entry < ENTRIES; want_entry = want_entry + 1) begin
        want_this[ENTRIES*want_bank + want_entry] = pend_this[want_entry] && entry_tag[4*want_entry +: 2] == bank_id;
        want_next[ENTRIES*want_bank + want_entry] = pend_next[want_entry] && entry_tag[4*want_entry +: 2] + 2'd1 == bank_id;
      end
    end
  end

  // serve the oldest waiting word of each bank that is not written
  reg [3:0]         bank_read;
  reg [11:0]        bank_entry;
  reg [3:0]         bank_this;
  reg [ENTRIES-1:0] bank_want;
  reg [ENTRIES-1:0] bank_want_this;
  reg [2:0]         entry_id;
  integer           pass;

  always @* begin
    bank_read = 4'd0;
    bank_entry = 12'd0;
    bank_this = 4'd0;
    bank_want = {ENTRIES{1'b0}};
    bank_want_this = {ENTRIES{1'b0}};
    entry_id = 3'd0;
    for (serve_bank = 0; serve_bank < 4; serve_bank = serve_bank + 1) begin
      bank_want = want_this[ENTRIES*serve_bank +: ENTRIES] | want_next[ENTRIES*serve_bank +: ENTRIES];
      bank_want_this = want_this[ENTRIES*serve_bank +: ENTRIES];
      // wrapped entries first, so the oldest entry from the head is taken last
      for (pass = 0; pass < 2; pass = pass + 1) begin
        for (serve_entry = ENTRIES - 1; serve_entry >= 0; serve_entry = serve_entry - 1) begin
          entry_id = serve_entry[2:0];
          if (bank_want[serve_entry] && (entry_id >= read_ptr) == (pass == 1)) begin
            bank_read[serve_bank] = ~bank_written[serve_bank];
            bank_entry[3*serve_bank +: 3] = entry_id;
            bank_this[serve_bank] = bank_want_this[serve_entry];
          end
        end
      end
    end
  end

  always @* begin
    for (issue_index = 0; issue_index < ENTRIES; issue_index = issue_index + 1) begin
      issue_this[issue_index] = 1'b0;
      issue_next[issue_index] = 1'b0;
    end
    for (issue_index = 0; issue_index < 4; issue_index = issue_index + 1) begin
      if (bank_read[issue_index] && bank_this[issue_index])
        issue_this[bank_entry[3*issue_index +: 3]] = 1'b1;
      if (bank_read[issue_index] && !bank_this[issue_index])
        issue_next[bank_entry[3*issue_index +: 3]] = 1'b1;
    end
  end

  // read and write the banks
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : ram
      wire [2:0]  entry_index = bank_entry[3*bank +: 3];
      reg         reading;
      reg         lane;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          reading <= 1'b0;
          lane <= 1'b0;
        end else begin
          reading <= bank_read[bank];
          lane <= entry_group[3*entry_index];
        end
      end

      wire [3:0]  grant_tag = entry_tag[4*entry_index +: 4];
      wire [1:0]  word_row = grant_tag[3:2] + {1'b0, ~bank_this[bank] & (&grant_tag[1:0])};
      wire [5:0]  read_addr = {2'b00, word_row, entry_group[3*entry_index+1 +: 2]};
      /* verilator lint_off UNUSEDSIGNAL */
      wire [63:0] rdata;
      /* verilator lint_on UNUSEDSIGNAL */
      wire        word_clk;
      reg  [27:0] word;

      tpg_sram_64x64 u_sram (
        .clk(clk),
        .enable(bank_written[bank] | bank_read[bank]),
        .write(bank_written[bank]),
        .addr(bank_written[bank] ? write_addr : read_addr),
        .wdata(write_word),
        .rdata(rdata)
      );

      // register the lane right at the macro output, because the read access takes most of the cycle
      // (the stored parity is not checked)
      tpg_clock_gate u_word_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(reading),
        .scan_en(scan_en),
        .gated_clk(word_clk)
      );

      always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n)
          word <= 28'd0;
        else if (lane)
          word <= {rdata[62:56], rdata[54:48], rdata[46:40], rdata[38:32]};
        else
          word <= {rdata[30:24], rdata[22:16], rdata[14:8], rdata[6:0]};
      end

      assign bank_word[28*bank +: 28] = word;
    end
  endgenerate

  // fold the oldest request once both words are read
  wire [1:0] head_this_bank = entry_tag[4*read_ptr +: 2];
  wire [1:0] head_next_bank = head_this_bank + 2'd1;

  assign fire = entry_valid[read_ptr] &
                ~(pend_this[read_ptr] | sram_this[read_ptr] | pend_next[read_ptr] | sram_next[read_ptr]);
  assign fold_valid = fire;

  // look up the fraction of the next head one cycle ahead
  assign frac_tag = entry_tag[4*(fire ? next_head : read_ptr) +: 4];
  assign fold_slot = entry_slot[read_ptr];
  assign fold_this = fresh_this[read_ptr] ? bank_word[28*head_this_bank +: 28] : hold_this[28*read_ptr +: 28];
  assign fold_next = fresh_next[read_ptr] ? bank_word[28*head_next_bank +: 28] : hold_next[28*read_ptr +: 28];

endmodule
