diff -ruN a/rtl/elastic_buffer.sv b/rtl/elastic_buffer.sv
--- a/rtl/elastic_buffer.sv	2026-12-27 12:24:16.787126350 +0000
+++ b/rtl/elastic_buffer.sv	2026-12-27 13:24:17.004385039 +0000
@@ -15,6 +15,7 @@
   input  logic        clock,
   input  logic        reset_n,
   input  logic        link_reset_n,
+  input  logic        load_stop,
   input  logic        crossing_pulse,
   input  logic [4:0]  crossing_index,
   input  logic        running,
@@ -38,6 +39,8 @@
   logic [2:0]        write_address;
   logic [2:0]        write_gray;
   logic [1:0]        write_tag;
+  logic [7:0]        write_select;
+  logic              write_armed;
   logic [7:0][73:0]  entries;
 
   logic [2:0] next_address;
@@ -46,24 +49,35 @@
   assign next_address = write_address + 3'd1;
   assign next_tag = word_in[MARKER] ? write_tag + 2'd1 : write_tag;
 
+  // The entry that the next edge writes is held one-hot in a register, which
+  // a link reset clears. As the reset falls, a write enable can then only
+  // drop, never rise, whatever the address does on its way to zero. The
+  // first edge after the release arms the select, and the second writes.
   always_ff @(posedge write_clock or negedge write_reset_n) begin
     if (!write_reset_n) begin
       write_address <= '0;
       write_gray <= '0;
       write_tag <= '0;
+      write_select <= '0;
+      write_armed <= 1'b0;
+    end else if (!write_armed) begin
+      write_select <= 8'd1;
+      write_armed <= 1'b1;
     end else begin
       write_address <= next_address;
       write_gray <= next_address ^ (next_address >> 1);
       write_tag <= next_tag;
+      write_select <= {write_select[6:0], write_select[7]};
     end
   end
 
-  // entry array
+  // Entry array. The entries have no reset, so a link reset stops the
+  // writes and leaves every word in place. A load by the core side while the
+  // reset falls then takes a word written before the fall, never one that
+  // the reset is changing.
   for (genvar entry = 0; entry < 8; entry++) begin : entry_row
-    always_ff @(posedge write_clock or negedge write_reset_n) begin
-      if (!write_reset_n) begin
-        entries[entry] <= '0;
-      end else if (write_address == 3'(entry)) begin
+    always_ff @(posedge write_clock) begin
+      if (write_select[entry]) begin
         entries[entry] <= {next_tag, word_in};
       end
     end
@@ -72,7 +86,8 @@
   // read side, core clock
 
   // A link reset clears the read side through its core copy, which falls at
-  // a core_clk edge.
+  // a core_clk edge. Its load_stop comes one edge earlier, so the read
+  // register holds zeros when the clear lands.
   logic side_reset_n;
 
   assign side_reset_n = reset_n & link_reset_n;
@@ -202,14 +217,15 @@
   // An entry is loaded only while the synchronized pointer, sampled two
   // edges before the load, shows it written and at most four entries back.
   // It was then written at least two cycles before and is not being written
-  // again. Any other load, and word 0 from the wrong position, takes zeros.
+  // again. Any other load, word 0 from the wrong position and a load after
+  // a link reset's stop take zeros.
   logic [2:0] pointer_lead;
   logic       entry_shown;
   logic       load_ok;
 
   assign pointer_lead = write_position - read_pointer;
   assign entry_shown = pointer_lead != 3'd0 && pointer_lead <= 3'd4;
-  assign load_ok = entry_shown && (!word_zero_next || crossing_position_ok);
+  assign load_ok = entry_shown && (!word_zero_next || crossing_position_ok) && !load_stop;
 
   // read register
   logic [73:0] read_word;
@@ -257,7 +273,9 @@
     end else begin
       pending <= align_now;
 
-      if (pending) begin
+      // A lock due at the edge of a link reset's clear would stand until the
+      // clear lands, which can be late in the cycle, so the stop holds it back
+      if (pending && !load_stop) begin
         locked <= 1'b1;
       end else if (check_failed) begin
         locked <= 1'b0;
diff -ruN a/rtl/link_reset_sync.sv b/rtl/link_reset_sync.sv
--- a/rtl/link_reset_sync.sv	2026-12-27 12:24:16.787422840 +0000
+++ b/rtl/link_reset_sync.sv	2026-12-27 13:24:17.004747157 +0000
@@ -1,13 +1,17 @@
 // Core-side copy of a link reset. Unlike reset_sync, both edges of the pin
-// pass through the two stages, so the core side of the link's buffer is
-// cleared just after a core_clk edge. Core logic that the link reset does not
-// clear, such as the configuration decoder and the calibration stage, then
-// sees the clear of the buffer's read register and lock only at an edge.
+// pass through the stages, so the core side of the link's buffer is cleared
+// just after a core_clk edge. One edge before that, load_stop makes the
+// buffer's read register load zeros and holds back a lock, so the clear
+// finds the register empty. Core logic that the link reset does not clear,
+// such as the configuration decoder and the calibration stage, then sees the
+// clear only as a change of the aligned bit and of the flags that follow it,
+// however late in the cycle it lands.
 module link_reset_sync (
   input  logic clock,
   input  logic reset_n,
   input  logic reset_in_n,
   input  logic test_mode,
+  output logic load_stop,
   output logic reset_out_n
 );
 
@@ -16,18 +20,24 @@
   // core reset as reset_sync did.
   logic stage1;
   logic stage2;
+  logic stage3;
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       stage1 <= 1'b0;
       stage2 <= 1'b0;
+      stage3 <= 1'b0;
     end else begin
       stage1 <= !reset_in_n;
       stage2 <= stage1;
+      stage3 <= stage2;
     end
   end
 
-  // bypass for scan
-  assign reset_out_n = test_mode ? reset_in_n : !stage2;
+  assign load_stop = stage2;
+
+  // The clear comes one edge after the stop, and the release with the
+  // stop's end, two edges after the pin rises
+  assign reset_out_n = test_mode ? reset_in_n : !(stage2 && stage3);
 
 endmodule
diff -ruN a/rtl/tpg_top.sv b/rtl/tpg_top.sv
--- a/rtl/tpg_top.sv	2026-12-27 12:24:16.787585672 +0000
+++ b/rtl/tpg_top.sv	2026-12-27 12:41:21.230912936 +0000
@@ -48,10 +48,11 @@
   );
 
   // Link resets, in the link domain and as seen from the core. The core's
-  // copy is asserted at a core_clk edge, two or three edges after the pin
-  // falls.
+  // copy stops the buffer's loads two or three edges after the pin falls and
+  // clears its core side at the next edge.
   logic [3:0] link_reset_n;
   logic [3:0] link_core_reset_n;
+  logic [3:0] link_load_stop;
 
   reset_sync u_link_reset_0 (
     .clock       (link0_clk),
@@ -65,6 +66,7 @@
     .reset_n     (core_reset_n),
     .reset_in_n  (link0_rst_n),
     .test_mode   (test_mode),
+    .load_stop   (link_load_stop[0]),
     .reset_out_n (link_core_reset_n[0])
   );
 
@@ -80,6 +82,7 @@
     .reset_n     (core_reset_n),
     .reset_in_n  (link1_rst_n),
     .test_mode   (test_mode),
+    .load_stop   (link_load_stop[1]),
     .reset_out_n (link_core_reset_n[1])
   );
 
@@ -95,6 +98,7 @@
     .reset_n     (core_reset_n),
     .reset_in_n  (link2_rst_n),
     .test_mode   (test_mode),
+    .load_stop   (link_load_stop[2]),
     .reset_out_n (link_core_reset_n[2])
   );
 
@@ -110,6 +114,7 @@
     .reset_n     (core_reset_n),
     .reset_in_n  (link3_rst_n),
     .test_mode   (test_mode),
+    .load_stop   (link_load_stop[3]),
     .reset_out_n (link_core_reset_n[3])
   );
 
@@ -196,6 +201,7 @@
     .clock          (core_clk),
     .reset_n        (core_reset_n),
     .link_reset_n   (link_core_reset_n[0]),
+    .load_stop      (link_load_stop[0]),
     .crossing_pulse (crossing_pulse),
     .crossing_index (crossing_index),
     .running        (running),
@@ -216,6 +222,7 @@
     .clock          (core_clk),
     .reset_n        (core_reset_n),
     .link_reset_n   (link_core_reset_n[1]),
+    .load_stop      (link_load_stop[1]),
     .crossing_pulse (crossing_pulse),
     .crossing_index (crossing_index),
     .running        (running),
@@ -236,6 +243,7 @@
     .clock          (core_clk),
     .reset_n        (core_reset_n),
     .link_reset_n   (link_core_reset_n[2]),
+    .load_stop      (link_load_stop[2]),
     .crossing_pulse (crossing_pulse),
     .crossing_index (crossing_index),
     .running        (running),
@@ -256,6 +264,7 @@
     .clock          (core_clk),
     .reset_n        (core_reset_n),
     .link_reset_n   (link_core_reset_n[3]),
+    .load_stop      (link_load_stop[3]),
     .crossing_pulse (crossing_pulse),
     .crossing_index (crossing_index),
     .running        (running),
