diff -ruN a/tb/tpg_tb.sv b/tb/tpg_tb.sv
--- a/tb/tpg_tb.sv	2026-12-27 06:22:01.807726494 +0000
+++ b/tb/tpg_tb.sv	2026-12-27 07:06:57.455226397 +0000
@@ -12,6 +12,11 @@
   // enough that every disturbance of that word is already known
   localparam int PROCESS_LAG = 16;
 
+  // The word checks of a link under write_checks need its writes up to the
+  // edge two before the word's load, and run well ahead of the model, so
+  // that a failure is known before any frame that shows it is checked
+  localparam int CHECK_LAG = 5;
+
   // Ports
   wire link0_clk;
   wire link1_clk;
@@ -122,6 +127,8 @@
   bit counter_reset_seen [RING];
   int counts_unsure_low = 0;
   int counts_unsure_high = -1;
+  int loss_count_word = -1;
+  int late_cut_word = -1;
   int frames_checked = 0;
   int last_frame_checked = -1;
   logic [7:0] readback_expected [RING];
@@ -147,6 +154,22 @@
   // the aligned bit, bit 1 inverts the crossing marker
   logic [1:0] word_fault [int];
 
+  // A link reset that falls this close before a core edge may be taken one
+  // edge late. The interface gives no figure for the setup window, so the
+  // bench takes a wide one.
+  localparam real RESET_SETUP_NS = 0.5;
+
+  // Buffer writes of each link, kept for the word checks of links that a
+  // case has handed to write_checks: the write time of each word by its
+  // global stream index, and the times of the last writes in order
+  real written_at [4][int];
+  real write_times [4][$];
+  int captured [4];
+  int edges_since_rise [4];
+  bit write_checks [4];
+  int check_failures [4];
+  int failed_word [4];
+
   // Kept in a variable so that the candidate loop is not unrolled
   int combinations = 625;
 
@@ -516,6 +539,8 @@
     foreach (counter_reset_seen[n]) counter_reset_seen[n] = 1'b0;
     foreach (beats_seen[n]) beats_seen[n] = '0;
     counts_unsure_high = -1;
+    loss_count_word = -1;
+    late_cut_word = -1;
     stamp_expected.delete();
     errors_expected.delete();
     errors_mask.delete();
@@ -562,12 +587,24 @@
     link_fall_cycle[link] = cycle;
     if (condition == 3) bench_bug($sformatf("link %0d reset too close to its alignment", link));
     if (condition == 2) timeline[link].cancel_after(floor_int(at_cycle) - s0 - TABLE_EDGE);
-    if (condition == 1) begin
+    if (condition == 1 && test_mode) begin
       first = floor_int(at_cycle - 4.0) - s0 - TABLE_EDGE + 1;
       last = ceil_int(at_cycle + 2.0) - s0 - TABLE_EDGE;
       timeline[link].add(0, first, last, floor_int(at_cycle), floor_int(at_cycle) + 8);
       link_error[link].add(floor_int(at_cycle), floor_int(at_cycle) + 8);
     end
+
+    // The word in the read register at the fall is still taken, the next
+    // one reads as zero. The aligned bit clears at the second core edge
+    // after the fall, a cycle later for a fall in the setup window of the
+    // first, and the error bit sets by the edge after that.
+    if (condition == 1 && !test_mode) begin
+      last = cycle + ((edge_time(real'(cycle + 1)) - $realtime < RESET_SETUP_NS) ? 1 : 0);
+      first = cycle - s0 - TABLE_EDGE + 1;
+      timeline[link].add(0, first, first, cycle + 2, last + 2);
+      link_error[link].add(cycle + 2, last + 3);
+      if (link == 0 && last > cycle) late_cut_word = first;
+    end
   endtask
 
   task automatic release_link_reset(int link);
@@ -799,7 +836,8 @@
     errors_mask[frame][link] = 1'b1;
   endfunction
 
-  // Bits of the readback byte, which the case has pointed at Status
+  // Bits of the readback byte, which the case has pointed at Status or
+  // another register
   function automatic void expect_status(int frame, logic [7:0] mask, logic [7:0] value);
     if (!status_expected.exists(frame)) begin
       status_expected[frame] = '0;
@@ -819,6 +857,208 @@
     return link_edge - link_offset[link] - s0;
   endfunction
 
+  // Word checks from the link's own writes
+  //
+  // Each link edge writes the word that the port register took at the edge
+  // before, from the third edge after the link reset rises (the first with
+  // test_mode at 1). A link under write_checks keeps its edges clear of the
+  // core edges, so that no synchronizer sample is left to chance.
+  function automatic void record_link_edge(int link, int presented);
+    real position;
+    if (link_rst_n[link] !== 1'b1) edges_since_rise[link] = 0;
+    else begin
+      edges_since_rise[link]++;
+      if (captured[link] >= 0 && (test_mode || edges_since_rise[link] >= 3)) begin
+        written_at[link][captured[link]] = $realtime;
+        if (written_at[link].exists(captured[link] - 64)) written_at[link].delete(captured[link] - 64);
+        write_times[link].push_back($realtime);
+        if (write_times[link].size() > 64) void'(write_times[link].pop_front());
+      end
+    end
+    captured[link] = presented;
+    if (write_checks[link]) begin
+      position = now_cycles() - $floor(now_cycles());
+      if (position < 0.01 || position > 0.99)
+        bench_bug($sformatf("link %0d edge at %0.3f ns is too close to a core edge", link, $realtime));
+    end
+  endfunction
+
+  // Writes seen by a first-stage sample
+  function automatic int writes_before(int link, real from_ns, int at_edge);
+    int count;
+    count = 0;
+    foreach (write_times[link][i])
+      if (write_times[link][i] >= from_ns && write_times[link][i] < edge_time(real'(at_edge))) count++;
+    return count;
+  endfunction
+
+  // Epoch word w of an aligned link leaves the buffer at S0 + w + 6. Its
+  // entry must be written, and at most four entries back, as the pointer
+  // stood at the edge two before that load. Word 0 must also sit in one of
+  // the two entries written last before S + 2, and the pointer must advance
+  // by 3 to 5 words between the samples at S - 2 and S + 2. The marker and
+  // tag checks hold for every case that uses this, since their words go on
+  // in order. A failure zeroes the link from that word and sets its error
+  // bit at S0 + w + 7. Every case here then leaves the link stopped or
+  // outside its window, and brings it back itself.
+  function automatic void check_link_word(int link, int word);
+    int g;
+    int at_edge;
+    int advance;
+    real written;
+    string reason;
+    if (timeline[link].word_state(word) != STATE_VALID) return;
+    g = s0 + word;
+    reason = "";
+    if (!written_at[link].exists(g) || written_at[link][g] >= edge_time(real'(g + 4))) reason = "its entry is not written";
+    else begin
+      written = written_at[link][g];
+      if (writes_before(link, written, g + 4) > 4) reason = "its entry is more than four back";
+      else if (word % 4 == 0 && (written >= edge_time(real'(g + 2)) || writes_before(link, written, g + 2) > 2))
+        reason = "word 0 is not in the last two entries";
+    end
+    if (word % 4 == 0 && reason == "") begin
+      advance = writes_before(link, edge_time(real'(g - 2)), g + 2);
+      if (advance < 3 || advance > 5) reason = $sformatf("the pointer advanced by %0d", advance);
+    end
+    if (reason == "") return;
+
+    at_edge = s0 + word + CHECK_EDGE;
+    timeline[link].add(0, word, word, at_edge, at_edge);
+    link_error[link].add(at_edge, at_edge);
+    check_failures[link]++;
+    failed_word[link] = word;
+    $display("tpg_tb: link %0d fails word %0d of crossing %0d at edge S0 + %0d, %s", link, word % 4, word / 4,
+             at_edge - s0, reason);
+  endfunction
+
+  // Just after the edge that takes word q
+  task automatic after_capture(int link, int q);
+    real at_ns;
+    at_ns = edge_time(real'(q + link_offset[link])) + link_phase[link] + 0.1;
+    if (at_ns < $realtime + 0.1) bench_bug($sformatf("link %0d word %0d is already taken", link, q));
+    wait_action(at_ns);
+  endtask
+
+  // The clock holds count edges after word q and runs on, and the
+  // deserializer sends its next word at the next edge
+  task automatic hold_after(int link, int q, int count);
+    after_capture(link, q);
+    link_hold[link] = count;
+  endtask
+
+  // Clock stopped after word q
+  task automatic stop_after(int link, int q);
+    after_capture(link, q);
+    link_running[link] = 1'b0;
+  endtask
+
+  // The clock jumps by delta ns after word q and the words go on in order.
+  // A late jump stretches one low half. An early one sends the next one or
+  // two words on extra edges early in the next low half and moves the later
+  // edges by the rest, so that no word is lost. Early jumps of 10.8 to 11.3
+  // ns are left out, since their extra edge would meet the next regular one.
+  task automatic jump_after(int link, int q, real delta);
+    int extra;
+    if (delta < -10.8 && delta > -11.3) bench_bug($sformatf("early jump of %0.2f ns", delta));
+    after_capture(link, q);
+    if (delta > 0.0) link_phase[link] += delta;
+    else begin
+      extra = (delta > -11.0) ? 1 : 2;
+      link_phase[link] += real'(extra) * period_ns + delta;
+      link_catch_up[link] = extra;
+    end
+  endtask
+
+  // A jump whose new edges, and the extra edges of an early one, keep 0.2 ns
+  // from every core edge
+  function automatic bit clear_of_core(real phase);
+    real position;
+    position = phase - period_ns * $floor(phase / period_ns);
+    return position > 0.2 && position < period_ns - 0.2;
+  endfunction
+
+  function automatic bit jump_clear(int link, real delta);
+    if (delta > 0.0) return clear_of_core(link_phase[link] + delta);
+    return clear_of_core(link_phase[link] + real'((delta > -11.0) ? 1 : 2) * period_ns + delta) &&
+           clear_of_core(link_phase[link] + 3.85) && clear_of_core(link_phase[link] + 4.1);
+  endfunction
+
+  // Every error bit cleared
+  task automatic clear_errors();
+    write_register(ADDR_STATUS, 16'h01f0);
+    wait_config_done();
+  endtask
+
+  // Next word taken, and the next word 0
+  function automatic int next_stream_word(int link);
+    return ceil_int(now_cycles() - link_phase[link] / period_ns) - link_offset[link];
+  endfunction
+
+  function automatic int next_word0(int q);
+    return 4 * ((q + 3) / 4);
+  endfunction
+
+  // Waits until the bench has worked out the link's failure, and stops the
+  // run when it is not exactly one on an epoch word from first to last
+  task automatic await_failure(int link, int failures_seen, int first, int last);
+    wait_edge(s0 + last + PROCESS_LAG + 1);
+    if (check_failures[link] != failures_seen + 1 || failed_word[link] < first || failed_word[link] > last)
+      bench_bug($sformatf("link %0d: %0d failures, the last on word %0d, where the case expects one on words %0d to %0d",
+                          link, check_failures[link] - failures_seen, failed_word[link], first, last));
+  endtask
+
+  // A failed check that a case states itself: the error bit sets and the
+  // aligned bit clears at S0 + w + 7, seen in the headers and in the
+  // readback byte, which shows Status bits 7:0
+  function automatic void expect_failure_bits(int link, int word);
+    int at_edge;
+    at_edge = s0 + word + CHECK_EDGE;
+    expect_error(first_header_frame(at_edge) - 1, link, 1'b0);
+    expect_error(first_header_frame(at_edge), link, 1'b1);
+    expect_status(first_readback_frame(at_edge) - 1, 8'h11 << link, 8'h01 << link);
+    expect_status(first_readback_frame(at_edge), 8'h11 << link, 8'h10 << link);
+  endfunction
+
+  // New phase in reset, edges moved later only
+  function automatic void move_phase(int link, real d);
+    real phase;
+    int offset;
+    phase = d;
+    offset = 0;
+    while (phase < link_phase[link]) begin
+      phase += period_ns;
+      offset--;
+    end
+    link_phase[link] = phase;
+    link_offset[link] = offset;
+  endfunction
+
+  // Link reset back to d
+  task automatic relock_at(int link, real d);
+    wait_action($realtime + random_fraction(0.1, 7.0));
+    assert_link_reset(link);
+    move_phase(link, d);
+    wait_edge(cycle + 5);
+    release_link_at_minimum(link, 0.3);
+  endtask
+
+  // A link whose words now arrive three or four periods late must not try
+  // to align again, since it could then be taken for the next crossing. Its
+  // reset falls two edges after the failed check, before the wait runs out,
+  // and is held until the bench has worked out the failure.
+  task automatic reset_after_failure(int link, int word, real d);
+    wait_at(real'(s0 + word + CHECK_EDGE + 2) + 0.4);
+    link_rst_n[link] = 1'b0;
+    link_in_reset[link] = 1'b1;
+    link_fall[link] = now_cycles();
+    link_fall_edges[link] = link_edges[link];
+    link_fall_cycle[link] = cycle;
+    move_phase(link, d);
+    wait_edge(s0 + word + PROCESS_LAG + 2);
+    release_link_at_minimum(link, 0.3);
+  endtask
+
   // Clock generators
 
   initial begin : core_clock
@@ -834,20 +1074,25 @@
   // Extra link edges early in the low half of a link period, 0.25 ns apart.
   // A repeat sends the last words again, a catch-up the words held back.
   task automatic extra_link_edges(int link, int next_edge);
+    int presented;
     for (int i = 0; i < link_repeat[link]; i++) begin
       link_data[link] = link_word(link, next_edge - link_repeat[link] + i);
+      presented = next_edge - link_repeat[link] + i - link_offset[link];
       #(0.1);
       link_clk[link] = 1'b1;
       link_edges[link]++;
+      record_link_edge(link, presented);
       #(0.15);
       link_clk[link] = 1'b0;
     end
     for (int i = 0; i < link_catch_up[link]; i++) begin
       link_data[link] = link_word(link, next_edge);
+      presented = next_edge - link_offset[link];
       link_offset[link]--;
       #(0.1);
       link_clk[link] = 1'b1;
       link_edges[link]++;
+      record_link_edge(link, presented);
       #(0.15);
       link_clk[link] = 1'b0;
     end
@@ -858,6 +1103,7 @@
 
   task automatic run_link_clock(int link);
     int link_edge;
+    int presented;
     link_edge = 0;
     forever begin
       wait_ns(edge_time(real'(link_edge)) + link_phase[link] - period_ns / 2.0);
@@ -872,10 +1118,12 @@
       end
       if (link_repeat[link] > 0 || link_catch_up[link] > 0) extra_link_edges(link, link_edge);
       link_data[link] = link_word(link, link_edge);
+      presented = link_edge - link_offset[link];
       wait_ns(edge_time(real'(link_edge)) + link_phase[link]);
       if (link_running[link]) begin
         link_clk[link] = 1'b1;
         link_edges[link]++;
+        record_link_edge(link, presented);
       end
       link_edge++;
     end
@@ -897,6 +1145,9 @@
   // Generation and the model, stepped on the core edge
   always @(posedge core_clk) begin
     if (cycle % 4 == 0 && cycle / 4 + 2 > generated_upto) generate_crossing(cycle / 4 + 2);
+    if (epoch_active && cycle >= s0 + CHECK_LAG)
+      for (int link = 0; link < 4; link++)
+        if (write_checks[link]) check_link_word(link, cycle - s0 - CHECK_LAG);
     if (epoch_active && cycle >= s0 + PROCESS_LAG) process_word(cycle - s0 - PROCESS_LAG);
   end
 
@@ -1043,14 +1294,23 @@
       if (side[1] && regs.status_clear != '0) take_clear(word, regs.status_clear);
     end else begin
       if (side[1] && state == STATE_EITHER) bench_bug($sformatf("nibble on word %0d of link 0 near a disturbance", word));
+      // A packet cut by the loss of link 0 is counted at the second edge
+      // after the aligned bit falls, which a reset in the setup window can
+      // put one edge later
       if (decoder.open) begin
-        regs.count(decoder.lose_link());
+        void'(decoder.lose_link());
+        loss_count_word = word + 2;
         if (state == STATE_EITHER) begin
           counts_unsure_low = word - 8;
           counts_unsure_high = word + 32;
         end
+        if (word == late_cut_word) begin
+          counts_unsure_low = word + 2;
+          counts_unsure_high = word + 2;
+        end
       end
     end
+    if (word == loss_count_word) regs.count(PACKET_REJECTED);
 
     // Grace rule: a link not aligned at crossing 16 gets its error bit
     if (word == 4 * GRACE_CROSSING) begin
@@ -2605,6 +2865,295 @@
     wait_frames_checked(crossing - 60);
   endtask
 
+  // Release 1.3 window check
+  //
+  // The cases below give every link to write_checks, run full crossings
+  // only, so that every zeroed word shows in its tower, and show Status bits
+  // 7:0 in the readback byte. Each clears the error bits before a fault.
+  task automatic start_checked_links();
+    occupancy_weight = '{0, 0, 0, 3, 1, 0, 0};
+    foreach (write_checks[l]) write_checks[l] = 1'b1;
+    power_up(random_range(1, 4));
+    wait_edge(s0 + 8);
+    write_in_epoch(30, 0, ADDR_READBACK, 16'(ADDR_STATUS));
+    write_in_epoch(60, 0, ADDR_STATUS, 16'h01f0);
+    wait_config_done();
+  endtask
+
+  // Link 1, aligned at d = +3.1 ns, skips the one edge after S_N + 3 and
+  // then runs on, so that d becomes +10.6 ns. Word 0 of crossing N + 1 then
+  // comes from an entry written after S + 2, and the link fails there, with
+  // its error bit set and its aligned bit clear at S_N+1 + 7. The other
+  // links and the frames run on.
+  task automatic test_window_example();
+    int crossing;
+    int failures_seen;
+    link_phase = '{0.9, 3.1, -1.7, -0.9};
+    start_checked_links();
+    crossing = 72;
+    failures_seen = check_failures[1];
+    hold_after(1, strobe_edge(crossing) + 2, 1);
+    expect_failure_bits(1, 4 * (crossing + 1));
+    await_failure(1, failures_seen, 4 * (crossing + 1), 4 * (crossing + 1));
+    wait_edge(cycle + 4);
+    relock_at(1, 3.1);
+    wait_edge(cycle + 40);
+    wait_frames_checked((cycle - s0) / 4 + 1);
+  endtask
+
+  // A hold of two edges at d = -1.7 ns, which the pointer advance alone
+  // lets pass, then phase jumps of 10 to 12 ns, late and early, on every
+  // link. The words go on in order each time. A late jump is caught on the
+  // next word 0. An early one moves the write pointer a word ahead, so a
+  // word already written, up to four before the jump, is then loaded five
+  // entries back and fails. A link left outside its window comes back
+  // through a link reset.
+  task automatic test_window_jumps();
+    int crossing;
+    int q;
+    int failures_seen;
+    int link;
+    real home [4];
+    real delta;
+    home = '{0.9, 0.4, -1.7, -0.9};
+    link_phase = home;
+    start_checked_links();
+
+    // The held edges come just before S_N + 2 and S_N + 3, so the windows
+    // of N and N + 1 see three words each, but word 0 of N + 1 is written
+    // at 20.8 ns
+    crossing = 72;
+    failures_seen = check_failures[2];
+    hold_after(2, strobe_edge(crossing) + 1, 2);
+    expect_failure_bits(2, 4 * (crossing + 1));
+    await_failure(2, failures_seen, 4 * (crossing + 1), 4 * (crossing + 1));
+    wait_edge(cycle + 4);
+    home[2] = -0.5;
+    relock_at(2, home[2]);
+
+    // Late jumps, then early ones, each to a d at least 9.2 ns from the strobe
+    for (int turn = 0; turn < 8; turn++) begin
+      link = (turn + 1) % 4;
+      clear_errors();
+      do begin
+        if (turn < 4) delta = random_fraction(10.0, 12.0);
+        else if ($urandom_range(1)) delta = -random_fraction(10.0, 10.7);
+        else delta = -random_fraction(11.4, 12.0);
+      end while (!jump_clear(link, delta) || home[link] + delta < 9.2 && home[link] + delta > -9.2);
+      q = next_stream_word(link) + 8 + random_range(0, 3);
+      failures_seen = check_failures[link];
+      $display("tpg_tb: link %0d jumps %0.2f ns after word %0d of crossing %0d", link, delta, q % 4, (q - s0) / 4);
+      jump_after(link, q, delta);
+      await_failure(link, failures_seen, q - s0 - ((delta < 0.0) ? 4 : 0), next_word0(q + 1) - s0);
+      wait_edge(cycle + 4);
+      relock_at(link, home[link]);
+    end
+    wait_edge(cycle + 40);
+    wait_frames_checked((cycle - s0) / 4 + 1);
+  endtask
+
+  // A link clock that stops in the middle of a crossing fails on the first
+  // word whose entry is not written by the sample two edges before its
+  // load. The clock stops for good after a word, which is never written, or
+  // holds three or four edges and runs on, which writes the word before the
+  // hold after S + 4 + j but before its load.
+  task automatic test_clock_stops();
+    int crossing;
+    int q;
+    int failures_seen;
+    int link;
+    real home [4];
+    real stopped;
+    home = '{1.3, -2.4, 2.6, -0.7};
+    link_phase = home;
+    start_checked_links();
+
+    // Stopped for good, restarted later
+    for (int turn = 0; turn < 2; turn++) begin
+      link = 1 + 2 * turn;
+      clear_errors();
+      crossing = (cycle - s0) / 4 + 3;
+      q = strobe_edge(crossing) + 1 + turn;
+      failures_seen = check_failures[link];
+      stop_after(link, q);
+      stopped = now_cycles();
+      expect_failure_bits(link, q - s0);
+      await_failure(link, failures_seen, q - s0, q - s0);
+      wait_edge(cycle + 24);
+      restart_link_clock(link, stopped);
+      wait_edge(cycle + 40);
+    end
+
+    // Held three or four edges
+    for (int turn = 0; turn < 4; turn++) begin
+      link = turn;
+      clear_errors();
+      crossing = (cycle - s0) / 4 + 3;
+      q = strobe_edge(crossing) + 1 + turn % 2;
+      failures_seen = check_failures[link];
+      hold_after(link, q, (home[link] > 0.0) ? 3 : 4);
+      expect_failure_bits(link, q - s0);
+      await_failure(link, failures_seen, q - s0, q - s0);
+      reset_after_failure(link, q - s0, home[link]);
+      wait_edge(cycle + 24);
+    end
+    wait_edge(cycle + 40);
+    wait_frames_checked((cycle - s0) / 4 + 1);
+  endtask
+
+  // Every link stays inside its window while its phase wanders between -3
+  // and +3 ns in steps of 0.1 to 0.6 ns, over about 160 crossings. No check
+  // may fail. Phases within 0.15 ns of a core edge are stepped over.
+  task automatic test_window_drift();
+    real step [4];
+    real phase;
+    int link;
+    int moves;
+    foreach (link_phase[l]) begin
+      link_phase[l] = random_fraction(0.3, 2.9);
+      if ($urandom_range(1)) link_phase[l] = -link_phase[l];
+      step[l] = ($urandom_range(1)) ? 1.0 : -1.0;
+    end
+    occupancy_weight = '{0, 0, 0, 3, 1, 0, 0};
+    foreach (write_checks[l]) write_checks[l] = 1'b1;
+    power_up(random_range(1, 4));
+    wait_edge(s0 + 8);
+    write_in_epoch(30, 0, ADDR_READBACK, 16'(ADDR_STATUS));
+    wait_edge(strobe_edge(20));
+    moves = 0;
+    for (int n = 0; n < 160; n++) begin
+      link = n % 4;
+      phase = link_phase[link] + step[link] * random_fraction(0.1, 0.6);
+      if (phase > 3.0 || phase < -3.0) begin
+        step[link] = -step[link];
+        phase = link_phase[link] + step[link] * random_fraction(0.1, 0.6);
+      end
+      if (phase > -0.15 && phase < 0.15) phase = step[link] * random_fraction(0.15, 0.4);
+      after_capture(link, next_stream_word(link));
+      link_phase[link] = phase;
+      moves++;
+      wait_edge(cycle + random_range(2, 5));
+    end
+    foreach (check_failures[l])
+      if (check_failures[l] != 0) bench_bug($sformatf("link %0d failed a check while inside its window", l));
+    $display("tpg_tb: %0d phase moves inside the window", moves);
+    wait_edge(cycle + 20);
+    wait_frames_checked((cycle - s0) / 4 + 1);
+  endtask
+
+  // Link reset edges of release 1.3 with test_mode at 0, on an aligned link
+  // whose error bit is clear. The fall comes after edge S_N + k, early in
+  // the cycle, for every link and k. The word in the read register at the
+  // fall still reaches the frame and the next word is zero. The aligned bit
+  // clears at the second edge after the fall and the error bit sets at that
+  // edge or the next, which k = 0 and 1 pin against the readback edge
+  // S + 2 and k = 0 and 2 against the header edge S + 1.
+  task automatic test_reset_edges();
+    int order [$];
+    int link;
+    int fall_edge;
+    int zero_word;
+    int last;
+    random_phases();
+    occupancy_weight = '{0, 0, 0, 3, 1, 0, 0};
+    power_up(random_range(1, 4));
+    wait_edge(s0 + 8);
+    write_in_epoch(30, 0, ADDR_READBACK, 16'(ADDR_STATUS));
+    wait_config_done();
+    wait_edge(strobe_edge(66));
+    for (int i = 0; i < 16; i++) order.push_back(i);
+    order.shuffle();
+    foreach (order[i]) begin
+      link = order[i] % 4;
+      write_register(ADDR_STATUS, 16'h00f0);
+      wait_config_done();
+      fall_edge = strobe_edge((cycle - s0) / 4 + 2) + order[i] / 4;
+      wait_at(real'(fall_edge) + random_fraction(0.1, 0.6));
+      assert_link_reset(link);
+      last = timeline[link].size() - 1;
+      zero_word = fall_edge - s0 - TABLE_EDGE + 1;
+      if (timeline[link].event_valid[last] || timeline[link].event_low[last] != zero_word ||
+          timeline[link].event_high[last] != zero_word || timeline[link].status_high[last] != fall_edge + 2)
+        bench_bug($sformatf("link %0d reset after S0 + %0d is not modelled as zero from word %0d", link, fall_edge - s0, zero_word));
+      expect_status(first_readback_frame(fall_edge + 2) - 1, 8'h11 << link, 8'h01 << link);
+      expect_status(first_readback_frame(fall_edge + 3), 8'h11 << link, 8'h10 << link);
+      expect_status(first_readback_frame(fall_edge + 2), 8'h01 << link, 8'h00);
+      expect_error(first_header_frame(fall_edge + 2) - 1, link, 1'b0);
+      expect_error(first_header_frame(fall_edge + 3), link, 1'b1);
+      release_link_at_minimum(link, random_fraction(0.2, 1.0));
+      wait_edge(cycle + 24);
+    end
+    wait_edge(cycle + 8);
+    wait_frames_checked((cycle - s0) / 4 + 1);
+  endtask
+
+  // Packets on link 0 whose words are in flight when its reset falls. A
+  // packet whose check nibble sits in the read register at the fall is
+  // committed whole, to the gain shifts and to a pedestal row, and the
+  // accepted count steps. One whose check nibble leaves the buffer at the
+  // first edge after the fall is rejected and counted, two edges after the
+  // aligned bit clears. Readbacks of the counts and of both targets show it.
+  task automatic test_reset_packets();
+    logic [11:0] shifts;
+    logic [11:0] pedestal;
+    logic [11:0] lost;
+    int row;
+    int word [3];
+    int j [3];
+    int effect;
+    random_phases();
+    power_up(random_range(1, 4));
+    wait_edge(s0 + 8);
+    shifts = 12'(random_range(1, 4095));
+    pedestal = 12'(random_range(1, 700));
+    lost = shifts ^ 12'(random_range(1, 4095));
+    row = random_range(0, 255);
+    foreach (j[c]) j[c] = random_range(0, 3);
+    word = '{4 * 72 + j[0], 4 * 92 + j[1], 4 * 112 + j[2]};
+
+    // Gain shifts committed
+    write_in_epoch(30, 0, ADDR_READBACK, 16'(ADDR_COUNTS));
+    write_in_epoch(72, j[0], ADDR_GAIN_SHIFTS, {4'h0, shifts});
+    effect = s0 + word[0] + WRITE_EDGE;
+    expect_status(first_readback_frame(effect) - 1, 8'hff, 8'd1);
+    expect_status(first_readback_frame(effect), 8'hff, 8'd2);
+
+    // Pedestal row committed
+    write_in_epoch(92, j[1], row, {4'h0, pedestal});
+    effect = s0 + word[1] + WRITE_EDGE;
+    expect_status(first_readback_frame(effect) - 1, 8'hff, 8'd2);
+    expect_status(first_readback_frame(effect), 8'hff, 8'd3);
+
+    // Gain shifts cut one word earlier
+    write_in_epoch(104, 0, ADDR_READBACK, 16'h0400 | 16'(ADDR_COUNTS));
+    write_in_epoch(112, j[2], ADDR_GAIN_SHIFTS, {4'h0, lost});
+    effect = s0 + word[2] + WRITE_EDGE + 2;
+    expect_status(first_readback_frame(effect) - 1, 8'hff, 8'd0);
+    expect_status(first_readback_frame(effect), 8'hff, 8'd1);
+
+    // Readbacks of both targets
+    write_in_epoch(124, 0, ADDR_READBACK, 16'(ADDR_GAIN_SHIFTS));
+    expect_status(first_readback_frame(strobe_edge(124) + WRITE_EDGE), 8'hff, shifts[7:0]);
+    write_in_epoch(128, 0, ADDR_READBACK, 16'h0400 | 16'(ADDR_GAIN_SHIFTS));
+    expect_status(first_readback_frame(strobe_edge(128) + WRITE_EDGE), 8'hff, {4'h0, shifts[11:8]});
+    write_in_epoch(132, 0, ADDR_READBACK, 16'(row));
+    expect_status(first_readback_frame(strobe_edge(132) + WRITE_EDGE), 8'hff, pedestal[7:0]);
+    write_in_epoch(136, 0, ADDR_READBACK, 16'h0400 | 16'(row));
+    expect_status(first_readback_frame(strobe_edge(136) + WRITE_EDGE), 8'hff, {4'h0, pedestal[11:8]});
+    write_in_epoch(140, 0, ADDR_READBACK, 16'(ADDR_COUNTS));
+    expect_status(first_readback_frame(strobe_edge(140) + WRITE_EDGE), 8'hff, 8'd9);
+
+    // Link 0 resets
+    for (int c = 0; c < 3; c++) begin
+      wait_at(real'(s0 + word[c] + TABLE_EDGE - ((c == 2) ? 1 : 0)) + random_fraction(0.1, 0.6));
+      assert_link_reset(0);
+      if (timeline[0].event_low[timeline[0].size() - 1] != word[c] + ((c == 2) ? 0 : 1))
+        bench_bug($sformatf("link 0 reset is not modelled as zero from the right word in case %0d", c));
+      release_link_at_minimum(0, random_fraction(0.2, 1.0));
+    end
+    wait_frames_checked(first_readback_frame(strobe_edge(140) + WRITE_EDGE) + 2);
+  endtask
+
   // Run
 
   // Link defaults, which every test starts from
@@ -2617,6 +3166,9 @@
       link_hold[link] = 0;
       link_catch_up[link] = 0;
       link_repeat[link] = 0;
+      write_checks[link] = 1'b0;
+      check_failures[link] = 0;
+      failed_word[link] = -1;
     end
     occupancy_weight = '{2, 2, 2, 1, 1, 6, 4};
   endfunction
@@ -2656,6 +3208,8 @@
       link_fall_edges[link] = 0;
       link_fall_cycle[link] = 0;
       link_data[link] = '0;
+      captured[link] = -1;
+      edges_since_rise[link] = 0;
     end
     foreach (counter_reset_seen[n]) counter_reset_seen[n] = 1'b0;
     link_defaults();
@@ -2710,6 +3264,12 @@
       "clear_alignment": test_clear_alignment();
       "clear_slip": test_clear_slip();
       "shift_edges": test_shift_edges();
+      "window_example": test_window_example();
+      "window_jumps": test_window_jumps();
+      "clock_stops": test_clock_stops();
+      "window_drift": test_window_drift();
+      "reset_edges": test_reset_edges();
+      "reset_packets": test_reset_packets();
       default: fail($sformatf("unknown test %s", tests[t]));
       endcase
       if (tests.size() > 1) $display("tpg_tb: %s done, %0d errors so far", tests[t], errors);
