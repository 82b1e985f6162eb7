diff -ruN a/rtl/slice/tpg_slice.v b/rtl/slice/tpg_slice.v
--- a/rtl/slice/tpg_slice.v	2026-12-26 09:55:08.000000000 +0000
+++ b/rtl/slice/tpg_slice.v	2026-12-26 10:37:30.173073895 +0000
@@ -54,6 +54,17 @@
     .rst_n_out(ring_rst_n)
   );
 
+  // Hold the failure count void for two clk_ring edges after rst_n, which is
+  // the time that the count's synchronizer takes to pass the cleared value
+  wire count_settled;
+
+  tpg_reset_sync u_void_sync (
+    .clk(clk_ring),
+    .rst_n_in(rst_n),
+    .test_mode(test_mode),
+    .rst_n_out(count_settled)
+  );
+
   // input register and alignment
   wire [55:0] beat_codes;
   wire [4:0]  phase;
@@ -83,6 +94,7 @@
 
   // ring segment
   wire [12:0] ring_config;
+  wire [7:0]  fail_gray;
 
   tpg_slice_ring u_ring (
     .clk_ring(clk_ring),
@@ -92,6 +104,8 @@
     .ring_update(ring_update),
     .ring_capture(ring_capture),
     .flags(flags),
+    .fail_gray(fail_gray),
+    .fail_void(~count_settled),
     .ring_config(ring_config),
     .ring_out(ring_out)
   );
@@ -140,6 +154,7 @@
   wire        fold_slot;
   wire [27:0] fold_this;
   wire [27:0] fold_next;
+  wire        fold_fail;
 
   tpg_slice_buffer u_buffer (
     .clk(clk),
@@ -156,7 +171,8 @@
     .frac_tag(frac_tag),
     .fold_slot(fold_slot),
     .fold_this(fold_this),
-    .fold_next(fold_next)
+    .fold_next(fold_next),
+    .fold_fail(fold_fail)
   );
 
   tpg_slice_detail u_detail (
@@ -168,9 +184,11 @@
     .head_frac(detail_frac),
     .fold_this(fold_this),
     .fold_next(fold_next),
+    .fold_fail(fold_fail),
     .det_ret_valid(det_ret_valid),
     .det_ret_slot(det_ret_slot),
-    .det_ret_codes(det_ret_codes)
+    .det_ret_codes(det_ret_codes),
+    .fail_gray(fail_gray)
   );
 
   // chains are stitched by the flow
diff -ruN a/rtl/slice/tpg_slice_buffer.v b/rtl/slice/tpg_slice_buffer.v
--- a/rtl/slice/tpg_slice_buffer.v	2026-12-26 09:55:08.000000000 +0000
+++ b/rtl/slice/tpg_slice_buffer.v	2026-12-26 10:36:29.940068490 +0000
@@ -15,7 +15,8 @@
   output wire [3:0]  frac_tag,
   output wire        fold_slot,
   output wire [27:0] fold_this,
-  output wire [27:0] fold_next
+  output wire [27:0] fold_next,
+  output wire        fold_fail
 );
 
   // a request lives for at most six cycles, in which at most five arrive
@@ -62,9 +63,12 @@
   wire [ENTRIES-1:0]    entry_slot;
   wire [28*ENTRIES-1:0] hold_this;
   wire [28*ENTRIES-1:0] hold_next;
+  wire [ENTRIES-1:0]    hold_this_fail;
+  wire [ENTRIES-1:0]    hold_next_fail;
   reg  [ENTRIES-1:0]    issue_this;
   reg  [ENTRIES-1:0]    issue_next;
   wire [111:0]          bank_word;
+  wire [3:0]            bank_fail;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -128,6 +132,8 @@
       wire       next_hold_clk;
       reg [27:0] this_word;
       reg [27:0] next_word;
+      reg        this_fail;
+      reg        next_fail;
 
       tpg_clock_gate u_this_gate (
         .clk(clk),
@@ -146,17 +152,23 @@
       );
 
       always @(posedge this_hold_clk or negedge rst_n) begin
-        if (!rst_n)
+        if (!rst_n) begin
           this_word <= 28'd0;
-        else
+          this_fail <= 1'b0;
+        end else begin
           this_word <= bank_word[28*this_bank +: 28];
+          this_fail <= bank_fail[this_bank];
+        end
       end
 
       always @(posedge next_hold_clk or negedge rst_n) begin
-        if (!rst_n)
+        if (!rst_n) begin
           next_word <= 28'd0;
-        else
+          next_fail <= 1'b0;
+        end else begin
           next_word <= bank_word[28*next_bank +: 28];
+          next_fail <= bank_fail[next_bank];
+        end
       end
 
       assign entry_valid[entry] = valid;
@@ -171,6 +183,8 @@
       assign entry_slot[entry] = slot;
       assign hold_this[28*entry +: 28] = this_word;
       assign hold_next[28*entry +: 28] = next_word;
+      assign hold_this_fail[entry] = this_fail;
+      assign hold_next_fail[entry] = next_fail;
     end
   endgenerate
 
@@ -256,11 +270,10 @@
       wire [3:0]  grant_tag = entry_tag[4*entry_index +: 4];
       wire [1:0]  word_row = grant_tag[3:2] + {1'b0, ~bank_this[bank] & (&grant_tag[1:0])};
       wire [5:0]  read_addr = {2'b00, word_row, entry_group[3*entry_index+1 +: 2]};
-      /* verilator lint_off UNUSEDSIGNAL */
       wire [63:0] rdata;
-      /* verilator lint_on UNUSEDSIGNAL */
       wire        word_clk;
       reg  [27:0] word;
+      reg  [7:0]  word_odd;
 
       tpg_sram_64x64 u_sram (
         .clk(clk),
@@ -272,7 +285,6 @@
       );
 
       // register the lane right at the macro output, because the read access takes most of the cycle
-      // (the stored parity is not checked)
       tpg_clock_gate u_word_gate (
         .clk(clk),
         .rst_n(rst_n),
@@ -290,7 +302,19 @@
           word <= {rdata[30:24], rdata[22:16], rdata[14:8], rdata[6:0]};
       end
 
+      // Register the parity of each of the eight bytes, not only the lane's, and
+      // combine them after the register. The whole check ahead of it would not
+      // fit behind the read access at the slow corner.
+      always @(posedge word_clk or negedge rst_n) begin
+        if (!rst_n)
+          word_odd <= 8'd0;
+        else
+          word_odd <= {^rdata[63:56], ^rdata[55:48], ^rdata[47:40], ^rdata[39:32],
+                       ^rdata[31:24], ^rdata[23:16], ^rdata[15:8], ^rdata[7:0]};
+      end
+
       assign bank_word[28*bank +: 28] = word;
+      assign bank_fail[bank] = |word_odd;
     end
   endgenerate
 
@@ -308,4 +332,10 @@
   assign fold_this = fresh_this[read_ptr] ? bank_word[28*head_this_bank +: 28] : hold_this[28*read_ptr +: 28];
   assign fold_next = fresh_next[read_ptr] ? bank_word[28*head_next_bank +: 28] : hold_next[28*read_ptr +: 28];
 
+  // fail the read if either word failed
+  wire this_failed = fresh_this[read_ptr] ? bank_fail[head_this_bank] : hold_this_fail[read_ptr];
+  wire next_failed = fresh_next[read_ptr] ? bank_fail[head_next_bank] : hold_next_fail[read_ptr];
+
+  assign fold_fail = this_failed | next_failed;
+
 endmodule
diff -ruN a/rtl/slice/tpg_slice_detail.v b/rtl/slice/tpg_slice_detail.v
--- a/rtl/slice/tpg_slice_detail.v	2026-12-26 09:55:08.000000000 +0000
+++ b/rtl/slice/tpg_slice_detail.v	2026-12-26 10:37:19.626995642 +0000
@@ -9,9 +9,11 @@
   input  wire [5:0]  head_frac,
   input  wire [27:0] fold_this,
   input  wire [27:0] fold_next,
+  input  wire        fold_fail,
   output reg         det_ret_valid,
   output reg         det_ret_slot,
-  output wire [27:0] det_ret_codes
+  output wire [27:0] det_ret_codes,
+  output reg  [7:0]  fail_gray
 );
 
   genvar k;
@@ -20,6 +22,7 @@
   wire encode_clk;
   reg  encode_valid;
   reg  encode_slot;
+  reg  read_fail;
 
   tpg_clock_gate u_fold_gate (
     .clk(clk),
@@ -58,10 +61,13 @@
   end
 
   always @(posedge fold_clk or negedge rst_n) begin
-    if (!rst_n)
+    if (!rst_n) begin
       encode_slot <= 1'b0;
-    else
+      read_fail <= 1'b0;
+    end else begin
       encode_slot <= fold_slot;
+      read_fail <= fold_fail;
+    end
   end
 
   always @(posedge encode_clk or negedge rst_n) begin
@@ -104,15 +110,35 @@
 
       tpg_cell_encode u_encode (.value(total), .code(code));
 
+      // return zero cells from a failed read, in the same cycle as a good one
       always @(posedge encode_clk or negedge rst_n) begin
         if (!rst_n)
           code_out <= 7'd0;
         else
-          code_out <= code;
+          code_out <= read_fail ? 7'd0 : code;
       end
 
       assign det_ret_codes[7*k +: 7] = code_out;
     end
   endgenerate
 
+  // count failed reads, saturating at 255
+  reg [7:0] fail_count;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      fail_count <= 8'd0;
+    else if (encode_valid && read_fail && fail_count != 8'hFF)
+      fail_count <= fail_count + 8'd1;
+  end
+
+  // Register a Gray copy for the ring domain, in which each step of the count
+  // changes a single bit
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      fail_gray <= 8'd0;
+    else
+      fail_gray <= fail_count ^ (fail_count >> 1);
+  end
+
 endmodule
diff -ruN a/rtl/slice/tpg_slice_ring.v b/rtl/slice/tpg_slice_ring.v
--- a/rtl/slice/tpg_slice_ring.v	2026-12-26 09:55:08.000000000 +0000
+++ b/rtl/slice/tpg_slice_ring.v	2026-12-26 10:37:19.626445711 +0000
@@ -8,6 +8,8 @@
   input  wire        ring_update,
   input  wire        ring_capture,
   input  wire [5:0]  flags,
+  input  wire [7:0]  fail_gray,
+  input  wire        fail_void,
   output reg  [12:0] ring_config,
   output wire        ring_out
 );
@@ -23,19 +25,39 @@
     .q(flags_ring)
   );
 
+  // Keep the count synchronizer out of the ring reset too. The count arrives
+  // Gray-coded, so that a sample taken while it steps reads the old or the new value.
+  wire [7:0] gray_ring;
+
+  tpg_sync2 #(.WIDTH(8)) u_count_sync (
+    .clk(clk_ring),
+    .rst_n(1'b1),
+    .d(fail_gray),
+    .q(gray_ring)
+  );
+
+  // convert the count back to binary
+  function automatic [7:0] to_binary(input [7:0] gray);
+    integer index;
+    begin
+      for (index = 0; index < 8; index = index + 1)
+        to_binary[index] = ^(gray >> index);
+    end
+  endfunction
+
   // capture over update over shift
-  reg [18:0] stages;
+  reg [27:0] stages;
 
   always @(posedge clk_ring or negedge rst_n) begin
     if (!rst_n) begin
-      stages <= 19'd0;
+      stages <= 28'd0;
       ring_config <= 13'd0;
     end else if (ring_capture) begin
-      stages <= {flags_ring, ring_config};
+      stages <= {fail_void, to_binary(gray_ring), flags_ring, ring_config};
     end else if (ring_update) begin
       ring_config <= stages[12:0];
     end else if (ring_shift) begin
-      stages <= {ring_in, stages[18:1]};
+      stages <= {ring_in, stages[27:1]};
     end
   end
 
