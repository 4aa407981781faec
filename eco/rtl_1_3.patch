diff -ruN a/rtl/elastic_buffer.sv b/rtl/elastic_buffer.sv
--- a/rtl/elastic_buffer.sv	2026-12-27 06:08:29.443086142 +0000
+++ b/rtl/elastic_buffer.sv	2026-12-27 06:13:14.594174526 +0000
@@ -2,8 +2,11 @@
 // link clock writes in turn, each tagged with a 2-bit count of crossing markers.
 // The core side samples the Gray write pointer through a synchronizer, picks
 // word 0 among the two entries written last when a crossing allows alignment,
-// and from then on reads one entry per cycle, checking marker, tag and pointer
-// advance on every word. A failed check zeroes the link until it aligns again.
+// and from then on reads one entry per cycle. Each entry is loaded only when
+// the synchronized pointer shows it written, and word 0 only from one of the
+// two entries written last, as at alignment, so a load that breaks either
+// rule takes zeros. Every word is then checked for marker, tag and pointer
+// advance, and a failed check zeroes the link until it aligns again.
 module elastic_buffer (
   input  logic        write_clock,
   input  logic        write_reset_n,
@@ -68,7 +71,8 @@
 
   // read side, core clock
 
-  // A link reset clears the read side with the write side.
+  // A link reset clears the read side through its core copy, which falls at
+  // a core_clk edge.
   logic side_reset_n;
 
   assign side_reset_n = reset_n & link_reset_n;
@@ -93,9 +97,13 @@
   // Crossing phase, k mod 4 in the cycle after edge S+k. It runs on the core
   // reset alone so that it stays in step through a link reset.
   logic [1:0] phase;
+  logic       word_zero_next;
   logic       word_zero;
   logic       grace_check;
 
+  // word 0 loads at the next edge
+  assign word_zero_next = running && phase == 2'd1;
+
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       phase <= '0;
@@ -104,7 +112,7 @@
     end else begin
       phase <= crossing_pulse ? 2'd1 : phase + 2'd1;
       // word 0 in the read register
-      word_zero <= running && phase == 2'd1;
+      word_zero <= word_zero_next;
       if (crossing_pulse) begin
         // The pulse of crossing 17 comes two cycles before word 0 of
         // crossing 16 reaches the read register, and the flag it loads
@@ -126,8 +134,9 @@
   end
 
   // Candidate capture. This register and the read register are the only
-  // loads of the entry array, each a plain mux selected from the
-  // synchronized pointer, so an entry is read only after its write.
+  // loads of the entry array. Each is a plain mux selected from the
+  // synchronized pointer, and the read register's load is gated by it, so an
+  // entry is read only after its write.
   logic [2:0] newest_entry;
   logic [2:0] older_entry;
   logic [2:0] advance;
@@ -179,17 +188,42 @@
   assign decision_point = running && phase == 2'd0;
   assign align_now = decision_point && !locked && !pending && wait_count == WAIT_DONE && (newest_marked || older_marked) && advance_ok;
 
+  // Word 0's position. Its entry must be one of the two written last before
+  // S+2, the rule that alignment applies, so a link whose phase moves out of
+  // the window fails on the next word 0 and not only once its advance breaks.
+  logic [2:0] read_pointer;
+  logic [2:0] pointer_distance;
+  logic       position_ok;
+  logic       crossing_position_ok;
+
+  assign pointer_distance = candidate_position - read_pointer;
+  assign position_ok = pointer_distance == 3'd2 || pointer_distance == 3'd3;
+
+  // An entry is loaded only while the synchronized pointer, sampled two
+  // edges before the load, shows it written and at most four entries back.
+  // It was then written at least two cycles before and is not being written
+  // again. Any other load, and word 0 from the wrong position, takes zeros.
+  logic [2:0] pointer_lead;
+  logic       entry_shown;
+  logic       load_ok;
+
+  assign pointer_lead = write_position - read_pointer;
+  assign entry_shown = pointer_lead != 3'd0 && pointer_lead <= 3'd4;
+  assign load_ok = entry_shown && (!word_zero_next || crossing_position_ok);
+
   // read register
-  logic [2:0]  read_pointer;
   logic [73:0] read_word;
+  logic        read_loaded;
 
   always_ff @(posedge clock or negedge side_reset_n) begin
     if (!side_reset_n) begin
       read_pointer <= '0;
       read_word <= '0;
+      read_loaded <= 1'b0;
     end else begin
       read_pointer <= align_now ? candidate_entry : read_pointer + 3'd1;
-      read_word <= entries[read_pointer];
+      read_word <= entries[read_pointer] & {74{load_ok}};
+      read_loaded <= load_ok;
     end
   end
 
@@ -207,7 +241,9 @@
   assign later_word_ok = !read_word[MARKER] && read_tag == tag_reference;
   assign check_ok = word_zero ? word_zero_ok : later_word_ok;
   assign word_good = locked && check_ok;
-  assign check_failed = locked && !check_ok;
+
+  // A word that was not loaded is zeros and needs no mask, only the failure.
+  assign check_failed = locked && !(check_ok && read_loaded);
 
   // alignment state
   always_ff @(posedge clock or negedge side_reset_n) begin
@@ -216,6 +252,7 @@
       locked <= 1'b0;
       tag_reference <= '0;
       crossing_advance_ok <= 1'b0;
+      crossing_position_ok <= 1'b0;
       wait_count <= 4'd1;
     end else begin
       pending <= align_now;
@@ -234,6 +271,7 @@
 
       if (decision_point) begin
         crossing_advance_ok <= advance_ok;
+        crossing_position_ok <= align_now || position_ok;
       end
 
       // The wait counts edges since the failing word's load, or since the
@@ -249,9 +287,9 @@
   end
 
   // error bit
-  // Any loss of alignment after a first lock is an error. The link reset
-  // clears the lock asynchronously, so the error sets in the next cycle
-  // whatever that reset's timing, and it is kept through link resets. A
+  // Any loss of alignment after a first lock is an error. A link reset
+  // clears the lock at the edge that its core copy falls on, so the error
+  // sets at the next edge, and it is kept through link resets. A
   // Status clear takes it back only while the link is aligned, so a link
   // that never locked stays flagged, and a set on the same edge wins.
   logic ever_aligned;
diff -ruN a/rtl/link_reset_sync.sv b/rtl/link_reset_sync.sv
--- a/rtl/link_reset_sync.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/link_reset_sync.sv	2026-12-27 06:18:09.135988721 +0000
@@ -0,0 +1,33 @@
+// Core-side copy of a link reset. Unlike reset_sync, both edges of the pin
+// pass through the two stages, so the core side of the link's buffer is
+// cleared just after a core_clk edge. Core logic that the link reset does not
+// clear, such as the configuration decoder and the calibration stage, then
+// sees the clear of the buffer's read register and lock only at an edge.
+module link_reset_sync (
+  input  logic clock,
+  input  logic reset_n,
+  input  logic reset_in_n,
+  input  logic test_mode,
+  output logic reset_out_n
+);
+
+  // The stages hold the link reset as asserted. The core reset clears them,
+  // so that a core reset alone leaves the link's core side to follow the
+  // core reset as reset_sync did.
+  logic stage1;
+  logic stage2;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      stage1 <= 1'b0;
+      stage2 <= 1'b0;
+    end else begin
+      stage1 <= !reset_in_n;
+      stage2 <= stage1;
+    end
+  end
+
+  // bypass for scan
+  assign reset_out_n = test_mode ? reset_in_n : !stage2;
+
+endmodule
diff -ruN a/rtl/tpg_top.sv b/rtl/tpg_top.sv
--- a/rtl/tpg_top.sv	2026-12-27 06:08:29.442799807 +0000
+++ b/rtl/tpg_top.sv	2026-12-27 06:13:02.602181940 +0000
@@ -47,7 +47,9 @@
     .reset_out_n (core_reset_n)
   );
 
-  // Link resets, in the link domain and as seen from the core
+  // Link resets, in the link domain and as seen from the core. The core's
+  // copy is asserted at a core_clk edge, two or three edges after the pin
+  // falls.
   logic [3:0] link_reset_n;
   logic [3:0] link_core_reset_n;
 
@@ -58,8 +60,9 @@
     .reset_out_n (link_reset_n[0])
   );
 
-  reset_sync u_link_core_reset_0 (
+  link_reset_sync u_link_core_reset_0 (
     .clock       (core_clk),
+    .reset_n     (core_reset_n),
     .reset_in_n  (link0_rst_n),
     .test_mode   (test_mode),
     .reset_out_n (link_core_reset_n[0])
@@ -72,8 +75,9 @@
     .reset_out_n (link_reset_n[1])
   );
 
-  reset_sync u_link_core_reset_1 (
+  link_reset_sync u_link_core_reset_1 (
     .clock       (core_clk),
+    .reset_n     (core_reset_n),
     .reset_in_n  (link1_rst_n),
     .test_mode   (test_mode),
     .reset_out_n (link_core_reset_n[1])
@@ -86,8 +90,9 @@
     .reset_out_n (link_reset_n[2])
   );
 
-  reset_sync u_link_core_reset_2 (
+  link_reset_sync u_link_core_reset_2 (
     .clock       (core_clk),
+    .reset_n     (core_reset_n),
     .reset_in_n  (link2_rst_n),
     .test_mode   (test_mode),
     .reset_out_n (link_core_reset_n[2])
@@ -100,8 +105,9 @@
     .reset_out_n (link_reset_n[3])
   );
 
-  reset_sync u_link_core_reset_3 (
+  link_reset_sync u_link_core_reset_3 (
     .clock       (core_clk),
+    .reset_n     (core_reset_n),
     .reset_in_n  (link3_rst_n),
     .test_mode   (test_mode),
     .reset_out_n (link_core_reset_n[3])
