diff -ruN a/tb/tpg_tb.sv b/tb/tpg_tb.sv
--- a/tb/tpg_tb.sv	2026-12-27 12:32:52.653020246 +0000
+++ b/tb/tpg_tb.sv	2026-12-27 14:11:01.667920915 +0000
@@ -129,6 +129,7 @@
   int counts_unsure_high = -1;
   int loss_count_word = -1;
   int late_cut_word = -1;
+  int reset_cut_word = -1;
   int frames_checked = 0;
   int last_frame_checked = -1;
   logic [7:0] readback_expected [RING];
@@ -516,6 +517,12 @@
     wait_from = event_cycle;
     if (core_rise > wait_from) wait_from = core_rise;
     if (link_rise[link] > wait_from) wait_from = link_rise[link];
+
+    // In functional mode a link released before the fourth core edge after
+    // the core's release waits from the core's release, because the core
+    // copy of its reset then never asserts
+    if (!test_mode && wait_from > core_rise && wait_from == link_rise[link] && link_rise[link] < real'(floor_int(core_rise) + 4))
+      wait_from = core_rise;
     crossing = ceil_int((wait_from + ALIGN_WAIT - real'(s0)) / 4.0);
     if (crossing < 0) crossing = 0;
     timeline[link].cancel_after(floor_int(now_cycles()) - s0 - TABLE_EDGE);
@@ -541,6 +548,7 @@
     counts_unsure_high = -1;
     loss_count_word = -1;
     late_cut_word = -1;
+    reset_cut_word = -1;
     stamp_expected.delete();
     errors_expected.delete();
     errors_mask.delete();
@@ -573,6 +581,24 @@
     release_core_reset();
   endtask
 
+  // The entries keep their words, so the word in the read register at the
+  // fall and the words that leave at the next core edges E and E + 1 are
+  // taken whole. The buffer stops loading at E + 2, so the word that leaves
+  // there reads as zero, and the aligned bit clears at that edge and the
+  // error bit sets at the next. A fall in the setup window of E can move
+  // all of it one edge later, which leaves the word at E + 2 to either
+  // outcome.
+  function automatic void aligned_link_reset(int link);
+    int first;
+    int late;
+    late = (edge_time(real'(cycle + 1)) - $realtime < RESET_SETUP_NS) ? 1 : 0;
+    first = cycle - s0 - TABLE_EDGE + 3;
+    timeline[link].add(0, first, first + late, cycle + 3, cycle + 3 + late);
+    link_error[link].add(cycle + 4, cycle + 4 + late);
+    if (link == 0) reset_cut_word = first;
+    if (link == 0 && late == 1) late_cut_word = first;
+  endfunction
+
   task automatic assert_link_reset(int link);
     real at_cycle;
     int condition;
@@ -593,18 +619,7 @@
       timeline[link].add(0, first, last, floor_int(at_cycle), floor_int(at_cycle) + 8);
       link_error[link].add(floor_int(at_cycle), floor_int(at_cycle) + 8);
     end
-
-    // The word in the read register at the fall is still taken, the next
-    // one reads as zero. The aligned bit clears at the second core edge
-    // after the fall, a cycle later for a fall in the setup window of the
-    // first, and the error bit sets by the edge after that.
-    if (condition == 1 && !test_mode) begin
-      last = cycle + ((edge_time(real'(cycle + 1)) - $realtime < RESET_SETUP_NS) ? 1 : 0);
-      first = cycle - s0 - TABLE_EDGE + 1;
-      timeline[link].add(0, first, first, cycle + 2, last + 2);
-      link_error[link].add(cycle + 2, last + 3);
-      if (link == 0 && last > cycle) late_cut_word = first;
-    end
+    if (condition == 1 && !test_mode) aligned_link_reset(link);
   endtask
 
   task automatic release_link_reset(int link);
@@ -860,7 +875,7 @@
   // Word checks from the link's own writes
   //
   // Each link edge writes the word that the port register took at the edge
-  // before, from the third edge after the link reset rises (the first with
+  // before, from the fourth edge after the link reset rises (the second with
   // test_mode at 1). A link under write_checks keeps its edges clear of the
   // core edges, so that no synchronizer sample is left to chance.
   function automatic void record_link_edge(int link, int presented);
@@ -868,7 +883,7 @@
     if (link_rst_n[link] !== 1'b1) edges_since_rise[link] = 0;
     else begin
       edges_since_rise[link]++;
-      if (captured[link] >= 0 && (test_mode || edges_since_rise[link] >= 3)) begin
+      if (captured[link] >= 0 && edges_since_rise[link] >= (test_mode ? 2 : 4)) begin
         written_at[link][captured[link]] = $realtime;
         if (written_at[link].exists(captured[link] - 64)) written_at[link].delete(captured[link] - 64);
         write_times[link].push_back($realtime);
@@ -1296,17 +1311,19 @@
       if (side[1] && state == STATE_EITHER) bench_bug($sformatf("nibble on word %0d of link 0 near a disturbance", word));
       // A packet cut by the loss of link 0 is counted at the second edge
       // after the aligned bit falls, which a reset in the setup window can
-      // put one edge later
+      // put one edge later. A failed word clears the bit at its own check
+      // edge, one after it leaves the buffer, but a link reset clears it at
+      // the edge at which its first zero word leaves.
       if (decoder.open) begin
         void'(decoder.lose_link());
-        loss_count_word = word + 2;
+        loss_count_word = word + ((word == reset_cut_word) ? 1 : 2);
         if (state == STATE_EITHER) begin
           counts_unsure_low = word - 8;
           counts_unsure_high = word + 32;
         end
         if (word == late_cut_word) begin
-          counts_unsure_low = word + 2;
-          counts_unsure_high = word + 2;
+          counts_unsure_low = word + 1;
+          counts_unsure_high = word + 1;
         end
       end
     end
@@ -2174,7 +2191,7 @@
   // With test_mode at 1 the reset synchronizers pass their pins straight
   // through, so a domain leaves reset at the rise of its pin and not two
   // edges of its clock later. For core timing the model takes such a rise as
-  // one two cycles earlier. A link's write side then writes from the first
+  // one two cycles earlier. A link's write side then writes from the second
   // link edge after the rise, and only a link clock that stands still across
   // the release shows this, through the alignment rule.
   localparam real BYPASS_CYCLES = 2.0;
@@ -2233,8 +2250,10 @@
 
   // Link reset with the link clock stopped before the release. Take N, the
   // first crossing that the alignment wait allows with two cycles to spare.
-  // The clock starts again at its last edge before S_N - 2, or shift edges
-  // later, and the rule decides between crossing N and the next.
+  // The clock starts again one edge before its last edge before S_N - 2, or
+  // shift edges later, and the rule decides between crossing N and the next.
+  // It starts one edge earlier than in release 1.3, because the edge after
+  // the synchronizer now only arms the write select.
   task automatic restart_case(int link, int shift);
     real wait_from;
     int crossing;
@@ -2251,12 +2270,15 @@
 
     wait_from = (core_rise > link_rise[link]) ? core_rise : link_rise[link];
     crossing = ceil_int((wait_from + real'(ALIGN_WAIT) + 2.0 - real'(s0)) / 4.0);
-    restart_edge = floor_int(real'(strobe_edge(crossing) - 2) - link_phase[link] / period_ns) + shift;
+    restart_edge = floor_int(real'(strobe_edge(crossing) - 2) - link_phase[link] / period_ns) + shift - 1;
+    if (edge_time(real'(restart_edge)) + link_phase[link] - period_ns / 4.0 < $realtime + 0.1)
+      bench_bug($sformatf("link %0d restart at edge %0d comes before its release", link, restart_edge));
     wait_action(edge_time(real'(restart_edge)) + link_phase[link] - period_ns / 4.0);
     link_running[link] = 1'b1;
 
-    // The synchronizer takes the first two edges unless test_mode bypasses it
-    first_write = test_mode ? restart_edge : restart_edge + 2;
+    // The synchronizer takes the first two edges unless test_mode bypasses
+    // it, and the next arms the write select
+    first_write = test_mode ? restart_edge + 1 : restart_edge + 3;
     if (!link_healthy(link)) bench_bug($sformatf("link %0d restarted outside its window", link));
     if (aligns_after_restart(link, crossing, restart_edge, first_write)) begin
       restarts_first[test_mode]++;
@@ -3041,13 +3063,14 @@
     wait_frames_checked((cycle - s0) / 4 + 1);
   endtask
 
-  // Link reset edges of release 1.3 with test_mode at 0, on an aligned link
+  // Link reset edges of release 1.4 with test_mode at 0, on an aligned link
   // whose error bit is clear. The fall comes after edge S_N + k, early in
   // the cycle, for every link and k. The word in the read register at the
-  // fall still reaches the frame and the next word is zero. The aligned bit
-  // clears at the second edge after the fall and the error bit sets at that
-  // edge or the next, which k = 0 and 1 pin against the readback edge
-  // S + 2 and k = 0 and 2 against the header edge S + 1.
+  // fall and the words that leave at the next two edges still reach the
+  // frame, and the word after them is zero. The aligned bit clears at the
+  // third edge after the fall and the error bit sets at the fourth, which
+  // k = 3 and 2 pin against the readback edge S + 2 and k = 1 against the
+  // header edge S + 1.
   task automatic test_reset_edges();
     int order [$];
     int link;
@@ -3071,15 +3094,16 @@
       wait_at(real'(fall_edge) + random_fraction(0.1, 0.6));
       assert_link_reset(link);
       last = timeline[link].size() - 1;
-      zero_word = fall_edge - s0 - TABLE_EDGE + 1;
+      zero_word = fall_edge - s0 - TABLE_EDGE + 3;
       if (timeline[link].event_valid[last] || timeline[link].event_low[last] != zero_word ||
-          timeline[link].event_high[last] != zero_word || timeline[link].status_high[last] != fall_edge + 2)
+          timeline[link].event_high[last] != zero_word || timeline[link].status_high[last] != fall_edge + 3)
         bench_bug($sformatf("link %0d reset after S0 + %0d is not modelled as zero from word %0d", link, fall_edge - s0, zero_word));
-      expect_status(first_readback_frame(fall_edge + 2) - 1, 8'h11 << link, 8'h01 << link);
-      expect_status(first_readback_frame(fall_edge + 3), 8'h11 << link, 8'h10 << link);
-      expect_status(first_readback_frame(fall_edge + 2), 8'h01 << link, 8'h00);
-      expect_error(first_header_frame(fall_edge + 2) - 1, link, 1'b0);
-      expect_error(first_header_frame(fall_edge + 3), link, 1'b1);
+      expect_status(first_readback_frame(fall_edge + 3) - 1, 8'h11 << link, 8'h01 << link);
+      expect_status(first_readback_frame(fall_edge + 3), 8'h01 << link, 8'h00);
+      expect_status(first_readback_frame(fall_edge + 4) - 1, 8'h10 << link, 8'h00);
+      expect_status(first_readback_frame(fall_edge + 4), 8'h11 << link, 8'h10 << link);
+      expect_error(first_header_frame(fall_edge + 4) - 1, link, 1'b0);
+      expect_error(first_header_frame(fall_edge + 4), link, 1'b1);
       release_link_at_minimum(link, random_fraction(0.2, 1.0));
       wait_edge(cycle + 24);
     end
@@ -3089,9 +3113,10 @@
 
   // Packets on link 0 whose words are in flight when its reset falls. A
   // packet whose check nibble sits in the read register at the fall is
-  // committed whole, to the gain shifts and to a pedestal row, and the
-  // accepted count steps. One whose check nibble leaves the buffer at the
-  // first edge after the fall is rejected and counted, two edges after the
+  // committed whole to the gain shifts, and one whose check nibble leaves
+  // the buffer at the second edge after the fall, E + 1, is committed whole
+  // to a pedestal row. The accepted count steps for each. One whose check
+  // nibble would leave at E + 2 is rejected and counted, two edges after the
   // aligned bit clears. Readbacks of the counts and of both targets show it.
   task automatic test_reset_packets();
     logic [11:0] shifts;
@@ -3100,6 +3125,7 @@
     int row;
     int word [3];
     int j [3];
+    int lead [3];
     int effect;
     random_phases();
     power_up(random_range(1, 4));
@@ -3110,6 +3136,7 @@
     row = random_range(0, 255);
     foreach (j[c]) j[c] = random_range(0, 3);
     word = '{4 * 72 + j[0], 4 * 92 + j[1], 4 * 112 + j[2]};
+    lead = '{0, 2, 3};
 
     // Gain shifts committed
     write_in_epoch(30, 0, ADDR_READBACK, 16'(ADDR_COUNTS));
@@ -3124,10 +3151,10 @@
     expect_status(first_readback_frame(effect) - 1, 8'hff, 8'd2);
     expect_status(first_readback_frame(effect), 8'hff, 8'd3);
 
-    // Gain shifts cut one word earlier
+    // Gain shifts cut
     write_in_epoch(104, 0, ADDR_READBACK, 16'h0400 | 16'(ADDR_COUNTS));
     write_in_epoch(112, j[2], ADDR_GAIN_SHIFTS, {4'h0, lost});
-    effect = s0 + word[2] + WRITE_EDGE + 2;
+    effect = s0 + word[2] + WRITE_EDGE + 1;
     expect_status(first_readback_frame(effect) - 1, 8'hff, 8'd0);
     expect_status(first_readback_frame(effect), 8'hff, 8'd1);
 
@@ -3143,17 +3170,275 @@
     write_in_epoch(140, 0, ADDR_READBACK, 16'(ADDR_COUNTS));
     expect_status(first_readback_frame(strobe_edge(140) + WRITE_EDGE), 8'hff, 8'd9);
 
-    // Link 0 resets
+    // Link 0 resets, each in the cycle after the edge at which the check
+    // nibble leaves, or two or three edges before it
     for (int c = 0; c < 3; c++) begin
-      wait_at(real'(s0 + word[c] + TABLE_EDGE - ((c == 2) ? 1 : 0)) + random_fraction(0.1, 0.6));
+      wait_at(real'(s0 + word[c] + TABLE_EDGE - lead[c]) + random_fraction(0.1, 0.6));
       assert_link_reset(0);
-      if (timeline[0].event_low[timeline[0].size() - 1] != word[c] + ((c == 2) ? 0 : 1))
+      if (timeline[0].event_low[timeline[0].size() - 1] != word[c] + 3 - lead[c])
         bench_bug($sformatf("link 0 reset is not modelled as zero from the right word in case %0d", c));
       release_link_at_minimum(0, random_fraction(0.2, 1.0));
     end
     wait_frames_checked(first_readback_frame(strobe_edge(140) + WRITE_EDGE) + 2);
   endtask
 
+  // Release 1.4 link reset
+  //
+  // A link reset stops the link's writes and leaves the buffer's entries as
+  // they are. The words that leave the buffer at E, the first core edge
+  // after the fall, and at E + 1 are then taken whole with their samples and
+  // nibbles, and the word at E + 2 reads as zero. In the cases below the
+  // reset falls 1 to 2 ns before E in some turns and anywhere in the cycle
+  // before E in the others. Every sample is a hit, so a zeroed word shows in
+  // its tower.
+
+  // Link reset falling between early_ns and late_ns before edge E. The
+  // bench takes E at the ports, which is the interface's E at the first flop
+  // of the reset's core copy only while the core clock has no insertion
+  // delay, as in RTL simulation.
+  task automatic reset_before_edge(int link, int at_edge, real early_ns, real late_ns);
+    real fall_ns;
+    int last;
+    int zero_word;
+    fall_ns = time_between(edge_time(real'(at_edge)) - early_ns, edge_time(real'(at_edge)) - late_ns);
+    wait_ns(fall_ns);
+    if (cycle != at_edge - 1) bench_bug($sformatf("link %0d reset at %0.3f ns is not in the cycle before edge %0d", link, fall_ns, at_edge));
+    assert_link_reset(link);
+    last = timeline[link].size() - 1;
+    zero_word = at_edge + 2 - s0 - TABLE_EDGE;
+    if (timeline[link].event_valid[last] || timeline[link].event_low[last] != zero_word)
+      bench_bug($sformatf("link %0d reset before S0 + %0d is not modelled as zero from word %0d", link, at_edge - s0, zero_word));
+    $display("tpg_tb: link %0d reset falls %0.2f ns before S0 + %0d, words %0d and %0d taken whole", link,
+             edge_time(real'(at_edge)) - fall_ns, at_edge - s0, zero_word - 2, zero_word - 1);
+  endtask
+
+  // Edge E for a turn, far enough ahead for its packets, at offset k of a
+  // crossing
+  function automatic int turn_edge(int k);
+    int at_edge;
+    at_edge = cycle + 32;
+    while ((at_edge - s0) % 4 != k) at_edge++;
+    return at_edge;
+  endfunction
+
+  // Interface example first: packet A open after its eighth nibble, and the
+  // first nibble of packet B, with its start bit, on the word at E or E + 1.
+  // B's start rejects A and the loss of link 0's alignment cuts B, so the
+  // rejected count steps twice, and neither A's target (the gain shifts) nor
+  // B's (the tower shift) changes. Then A's check nibble on the word at E or
+  // E + 1, which commits A. Then a Status clear whose check nibble rides the
+  // word at E, so that it acts at E + 2, the edge at which the aligned bit
+  // clears. It takes link 0's error bit, and the reset sets the bit again at
+  // E + 3. The readback edge S + 2 and the header edge S + 1 each meet E + 2
+  // in two of the turns. Then links 1 to 3.
+  task automatic test_reset_words();
+    logic [11:0] kept;
+    logic [11:0] value;
+    logic [35:0] cut;
+    logic [35:0] opened;
+    int at_edge;
+    int word_edge;
+    int accepted;
+    int rejected;
+    int crossing;
+    int frame;
+    random_phases();
+    occupancy_weight = '{0, 0, 0, 3, 1, 0, 0};
+    power_up(random_range(1, 4));
+    wait_edge(s0 + 8);
+    kept = 12'(random_range(1, 4095));
+    write_in_epoch(10, 0, ADDR_GAIN_SHIFTS, {4'h0, kept});
+    write_in_epoch(14, 0, ADDR_READBACK, 16'h0400 | 16'(ADDR_COUNTS));
+    accepted = 2;
+    rejected = 0;
+
+    // Frames read back from crossing 68 on
+    wait_edge(strobe_edge(64));
+    for (int turn = 0; turn < 8; turn++) begin
+      wait_config_done();
+      at_edge = turn_edge(random_range(0, 3));
+      word_edge = at_edge + turn / 4;
+      cut = make_packet(4'd1, 12'(ADDR_GAIN_SHIFTS), {4'h0, kept ^ 12'(random_range(1, 4095))});
+      opened = make_packet(4'd1, 12'(ADDR_TOWER_SHIFT), 16'(random_range(1, 7)));
+      queue_to_word(word_edge - TABLE_EDGE - 8);
+      for (int n = 0; n < 8; n++) queue_nibble(n == 0, packet_nibble(cut, n));
+      queue_nibble(1'b1, packet_nibble(opened, 0));
+      queue_gap(2);
+      for (int n = 1; n < 9; n++) queue_nibble(1'b0, packet_nibble(opened, n));
+      if (turn % 2 == 0) reset_before_edge(0, at_edge, 2.0, 1.0);
+      else reset_before_edge(0, at_edge, period_ns, 0.0);
+      expect_status(first_readback_frame(at_edge + 1) - 1, 8'hff, 8'(rejected));
+      rejected += 2;
+      expect_status(first_readback_frame(at_edge + 5), 8'hff, 8'(rejected));
+      release_link_at_minimum(0, random_fraction(0.2, 1.0));
+    end
+
+    // No register changed
+    wait_config_done();
+    wait_edge(cycle + 24);
+    crossing = (cycle - s0) / 4 + 8;
+    write_in_epoch(crossing, 0, ADDR_READBACK, 16'(ADDR_GAIN_SHIFTS));
+    expect_status(first_readback_frame(strobe_edge(crossing) + WRITE_EDGE), 8'hff, kept[7:0]);
+    write_in_epoch(crossing + 4, 0, ADDR_READBACK, 16'h0400 | 16'(ADDR_GAIN_SHIFTS));
+    expect_status(first_readback_frame(strobe_edge(crossing + 4) + WRITE_EDGE), 8'hff, {4'h0, kept[11:8]});
+    write_in_epoch(crossing + 8, 0, ADDR_READBACK, 16'(ADDR_TOWER_SHIFT));
+    expect_status(first_readback_frame(strobe_edge(crossing + 8) + WRITE_EDGE), 8'hff, 8'h00);
+    write_in_epoch(crossing + 12, 0, ADDR_READBACK, 16'(ADDR_COUNTS));
+    accepted += 4;
+    expect_status(first_readback_frame(strobe_edge(crossing + 12) + WRITE_EDGE), 8'hff, 8'(accepted));
+
+    // A's check nibble on the word at E or E + 1
+    for (int turn = 0; turn < 4; turn++) begin
+      wait_config_done();
+      at_edge = turn_edge(random_range(0, 3));
+      word_edge = at_edge + turn / 2;
+      value = 12'(random_range(1, 4095));
+      queue_to_word(word_edge - TABLE_EDGE - 8);
+      write_register(ADDR_GAIN_SHIFTS, {4'h0, value});
+      if (turn % 2 == 0) reset_before_edge(0, at_edge, 2.0, 1.0);
+      else reset_before_edge(0, at_edge, period_ns, 0.0);
+      expect_status(first_readback_frame(word_edge + 1) - 1, 8'hff, 8'(accepted));
+      accepted++;
+      expect_status(first_readback_frame(word_edge + 1), 8'hff, 8'(accepted));
+      release_link_at_minimum(0, random_fraction(0.2, 1.0));
+    end
+    wait_config_done();
+    wait_edge(cycle + 24);
+    crossing = (cycle - s0) / 4 + 8;
+    write_in_epoch(crossing, 0, ADDR_READBACK, 16'(ADDR_GAIN_SHIFTS));
+    expect_status(first_readback_frame(strobe_edge(crossing) + WRITE_EDGE), 8'hff, value[7:0]);
+    write_in_epoch(crossing + 4, 0, ADDR_READBACK, 16'(ADDR_STATUS));
+
+    // Status clear acting at E + 2, on link 0 whose error bit is set
+    for (int turn = 0; turn < 4; turn++) begin
+      wait_config_done();
+      at_edge = turn_edge((turn < 2) ? 0 : 3);
+      queue_to_word(at_edge - TABLE_EDGE - 8);
+      write_register(ADDR_STATUS, 16'h0010);
+
+      // A fall in the setup window could leave the aligned bit at E + 2 to
+      // either value, which the readback would then not pin
+      if (turn % 2 == 0) reset_before_edge(0, at_edge, 2.0, 1.0);
+      else reset_before_edge(0, at_edge, period_ns, RESET_SETUP_NS);
+      if (turn < 2) begin
+        frame = first_readback_frame(at_edge + 2);
+        expect_status(frame - 1, 8'h11, 8'h11);
+        expect_status(frame, 8'h11, 8'h00);
+        expect_status(frame + 1, 8'h11, 8'h10);
+      end else begin
+        frame = first_header_frame(at_edge + 2);
+        expect_error(frame - 1, 0, 1'b1);
+        expect_error(frame, 0, 1'b0);
+        expect_error(frame + 1, 0, 1'b1);
+      end
+      release_link_at_minimum(0, random_fraction(0.2, 1.0));
+    end
+
+    // Links 1 to 3, whose words at E and E + 1 reach their frames
+    for (int turn = 0; turn < 6; turn++) begin
+      wait_edge(cycle + 8);
+      at_edge = cycle + 8 + random_range(0, 3);
+      if (turn < 3) reset_before_edge(1 + turn % 3, at_edge, 2.0, 1.0);
+      else reset_before_edge(1 + turn % 3, at_edge, period_ns, 0.0);
+      release_link_at_minimum(1 + turn % 3, random_fraction(0.2, 1.0));
+      wait_edge(cycle + 24);
+    end
+    wait_config_done();
+    wait_edge(cycle + 8);
+    wait_frames_checked((cycle - s0) / 4 + 1);
+  endtask
+
+  // Link resets at the crossing N at which every link first aligns after a
+  // core reset. A fall after edge S_N + 4 comes too late to stop the
+  // alignment, so the link is reset as an aligned link. Its words from word
+  // 0 of N that leave at E and E + 1 are taken, and its error bit sets at
+  // E + 3, though it had not aligned before. A fall between S_N and S_N + 4
+  // stops the alignment, and the link keeps its error bit clear. The links
+  // take the four falls in turn over four epochs.
+  task automatic test_reset_aligning();
+    int crossing;
+    int link;
+    int at_edge;
+    real low_ns;
+    real high_ns;
+    random_phases();
+    occupancy_weight = '{0, 0, 0, 3, 1, 0, 0};
+    power_up(random_range(1, 4));
+    for (int turn = 0; turn < 4; turn++) begin
+      crossing = timeline[0].event_low[timeline[0].size() - 1] / 4;
+      for (int l = 0; l < 4; l++)
+        if (timeline[l].size() != 1 || timeline[l].event_low[0] != 4 * crossing || timeline[l].event_high[0] != 4 * crossing)
+          bench_bug($sformatf("link %0d has no firm first alignment at crossing %0d", l, crossing));
+
+      // Early falls at S_N to S_N + 2 and S_N + 2 to S_N + 4, late ones at
+      // S_N + 4 to S_N + 5 and S_N + 5 to S_N + 6
+      for (int k = 0; k < 4; k++) begin
+        link = (k + turn) % 4;
+        at_edge = strobe_edge(crossing) + ((k < 2) ? 2 * k : k + 2);
+        low_ns = edge_time(real'(at_edge));
+        high_ns = edge_time(real'(at_edge + ((k < 2) ? 2 : 1))) - ((k == 1) ? RESET_SETUP_NS : 0.0);
+        wait_ns(time_between(low_ns, high_ns));
+        link_rst_n[link] = 1'b0;
+        link_in_reset[link] = 1'b1;
+        link_fall[link] = now_cycles();
+        link_fall_edges[link] = link_edges[link];
+        link_fall_cycle[link] = cycle;
+        if (k < 2) timeline[link].cancel_after(4 * crossing - 1);
+        else aligned_link_reset(link);
+        expect_error(0, link, k >= 2);
+      end
+      for (int k = 0; k < 4; k++) release_link_at_minimum((k + turn) % 4, random_fraction(0.2, 1.0));
+      wait_frames_checked(2);
+      if (turn == 3) break;
+
+      // Next epoch, every reset at its minimum again
+      wait_edge(cycle + random_range(0, 3));
+      wait_action($realtime + random_fraction(0.1, 7.0));
+      assert_core_reset();
+      for (int l = 0; l < 4; l++) assert_link_reset(l);
+      release_all_exactly();
+    end
+  endtask
+
+  // In functional mode a link released before the fourth core edge after
+  // the core's release waits from the core's release, and one released later
+  // from its own. The core leaves reset just after edge B, and the first
+  // strobe is at B + 3, so the core's wait allows crossing 2. Two links rise
+  // between the third and fourth edges after the core and align at crossing
+  // 2, and the other two rise between the fourth and fifth and align at
+  // crossing 3.
+  task automatic test_link_release();
+    int link;
+    int expected;
+    real low_ns;
+    random_phases();
+    occupancy_weight = '{0, 0, 0, 3, 1, 0, 0};
+    power_up(random_range(1, 4));
+    for (int turn = 0; turn < 4; turn++) begin
+      wait_frames_checked(2);
+      wait_edge(cycle + random_range(0, 3));
+      wait_action($realtime + random_fraction(0.1, 7.0));
+      assert_core_reset();
+      for (int l = 0; l < 4; l++) assert_link_reset(l);
+      wait_edge(core_fall_cycle + 2);
+      release_core_with_strobe_at(3);
+      if (s0 != floor_int(core_rise) + 3) bench_bug($sformatf("first strobe %0d edges after the core's release", s0 - floor_int(core_rise)));
+
+      // Each rise RESET_SETUP_NS clear of the core edges around it
+      for (int k = 0; k < 4; k++) begin
+        link = (k + turn) % 4;
+        low_ns = edge_time(real'(s0 + k / 2) + 0.5 * real'(k % 2));
+        wait_ns(time_between(low_ns + ((k % 2 == 0) ? RESET_SETUP_NS : 0.0), low_ns + period_ns / 2.0 - ((k % 2 == 1) ? RESET_SETUP_NS : 0.0)));
+        release_link_reset(link);
+        expected = (k < 2) ? 2 : 3;
+        if (timeline[link].event_low[timeline[link].size() - 1] != 4 * expected)
+          bench_bug($sformatf("link %0d released at S0 + %0.2f is not modelled as aligned at crossing %0d", link,
+                              now_cycles() - real'(s0), expected));
+      end
+    end
+    wait_frames_checked(4);
+  endtask
+
   // Run
 
   // Link defaults, which every test starts from
@@ -3270,6 +3555,9 @@
       "window_drift": test_window_drift();
       "reset_edges": test_reset_edges();
       "reset_packets": test_reset_packets();
+      "reset_words": test_reset_words();
+      "reset_aligning": test_reset_aligning();
+      "link_release": test_link_release();
       default: fail($sformatf("unknown test %s", tests[t]));
       endcase
       if (tests.size() > 1) $display("tpg_tb: %s done, %0d errors so far", tests[t], errors);
