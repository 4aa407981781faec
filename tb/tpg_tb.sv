`timescale 1ns/1ps

module tpg_tb;
  import tpg_model_pkg::*;

  // Must match the default HIT_SLOTS of tpg_top
  localparam int SLOTS = 8;
  localparam int HEADER = 512 - 192 - 24 * SLOTS;
  localparam int RING = 256;

  // The model steps word w of the epoch at edge S0 + w + this lag, late
  // enough that every disturbance of that word is already known
  localparam int PROCESS_LAG = 16;

  // Ports
  wire link0_clk;
  wire link1_clk;
  wire link2_clk;
  wire link3_clk;
  logic [3:0] link_rst_n = 4'hf;
  logic [71:0] link_data [4];
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic crossing_strobe = 1'b0;
  logic counter_reset = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;
  wire [127:0] frame_data;
  wire frame_valid;
  wire frame_start;

  tpg_top dut (
    .link0_clk(link0_clk),
    .link1_clk(link1_clk),
    .link2_clk(link2_clk),
    .link3_clk(link3_clk),
    .link0_rst_n(link_rst_n[0]),
    .link1_rst_n(link_rst_n[1]),
    .link2_rst_n(link_rst_n[2]),
    .link3_rst_n(link_rst_n[3]),
    .link0_data(link_data[0]),
    .link1_data(link_data[1]),
    .link2_data(link_data[2]),
    .link3_data(link_data[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .crossing_strobe(crossing_strobe),
    .counter_reset(counter_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .frame_data(frame_data),
    .frame_valid(frame_valid),
    .frame_start(frame_start)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 7.5;
  real start_ns = 20.0;
  int errors = 0;
  int max_errors = 12;
  bit judging = 1'b0;
  int watchdog_cycles = 20000;

  // Clocks
  int cycle = -1;
  logic [3:0] link_clk = '0;
  real link_phase [4];
  int link_offset [4];
  bit link_running [4];
  bit link_aligned_bit [4];
  int link_edges [4];
  int link_hold [4];
  int link_catch_up [4];
  int link_repeat [4];

  assign link0_clk = link_clk[0];
  assign link1_clk = link_clk[1];
  assign link2_clk = link_clk[2];
  assign link3_clk = link_clk[3];

  // Strobe and counter_reset
  bit strobe_flip [int];
  bit counter_reset_at [int];
  int counter_reset_rate = 0;

  // Traffic, by global crossing G (nominal strobe at edge 4G)
  logic [63:0] raw_samples [RING][4][4];
  logic [5:0] raw_config [RING][4];
  int generated_upto = -1;
  logic [5:0] config_queue [$];
  int occupancy_weight [7];
  logic [63:0] forced_word [int];

  // Epoch, from one core reset release to the next assertion
  bit epoch_active = 1'b0;
  int s0 = 0;
  real core_rise = 0.0;
  int epochs = 0;
  bit link_in_reset [4];
  real link_fall [4];
  real link_rise [4];
  int link_fall_edges [4];
  int link_fall_cycle [4];
  int core_fall_cycle = 0;

  // Model
  tpg_registers regs;
  packet_decoder decoder;
  stamp_counter stamps;
  link_timeline timeline [4];
  sticky_timeline link_error [4];
  sticky_timeline strobe_error;
  logic [1023:0] calibrated [RING];
  logic [14:0] shift_snapshot [RING];
  bit counter_reset_seen [RING];
  int counts_unsure_low = 0;
  int counts_unsure_high = -1;
  int frames_checked = 0;
  int last_frame_checked = -1;

  // Kept in a variable so that the candidate loop is not unrolled
  int combinations = 625;

  // Observed frames
  logic [511:0] observed [RING];
  bit [3:0] beats_seen [RING];

  // Figures
  int starts_in_epoch = 0;
  int last_start_cycle = 0;
  longint frame_gap_sum = 0;
  int frame_gaps = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;

  // Helpers

  function automatic real edge_time(real at_cycle);
    return start_ns + at_cycle * period_ns;
  endfunction

  function automatic real now_cycles();
    return ($realtime - start_ns) / period_ns;
  endfunction

  function automatic int floor_int(real value);
    return int'($floor(value));
  endfunction

  function automatic int ceil_int(real value);
    return int'($ceil(value));
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic real random_fraction(real low, real high);
    return low + (high - low) * real'($urandom_range(1000)) / 1000.0;
  endfunction

  task automatic wait_ns(real at_ns);
    if (at_ns > $realtime) #(at_ns - $realtime);
  endtask

  // A test action never lands on a clock edge. Verilator can drop the bench's
  // own negedge wake-up when another process resumes in that same time slot.
  function automatic bit near_clock_edge(real at_ns);
    real half;
    real offset;
    half = period_ns / 2.0;
    for (int clock = 0; clock < 5; clock++) begin
      offset = at_ns - start_ns - ((clock < 4) ? link_phase[clock] : 0.0);
      offset = offset - half * $floor(offset / half);
      if (offset < 0.05 || offset > half - 0.05) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_action(real at_ns);
    real target;
    target = at_ns;
    while (near_clock_edge(target)) target += 0.07;
    wait_ns(target);
  endtask

  task automatic wait_at(real at_cycle);
    wait_action(edge_time(at_cycle));
  endtask

  task automatic wait_edge(int at_edge);
    while (cycle < at_edge) @(posedge core_clk);
  endtask

  function automatic int strobe_edge(int crossing);
    return s0 + 4 * crossing;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // Mistakes of a test's own schedule, not of the design
  function automatic void bench_bug(string message);
    fail({"bench schedule: ", message});
  endfunction

  // Link d in ns, link edge minus strobe edge for word 0
  function automatic real link_d(int link);
    return real'(link_offset[link]) * period_ns + link_phase[link];
  endfunction

  // 1 accepted, 0 rejected, and the bench avoids the band between
  function automatic int link_window(int link);
    real d;
    d = link_d(link);
    if (d < 0.0) d = -d;
    if (d <= 3.75 + 0.001) return 1;
    if (d >= 8.0) return 0;
    return 2;
  endfunction

  function automatic bit link_healthy(int link);
    int window;
    window = link_window(link);
    if (window == 2) bench_bug($sformatf("link %0d d=%0.2f ns is in the band of either outcome", link, link_d(link)));
    return link_running[link] && link_aligned_bit[link] && window == 1;
  endfunction

  // Traffic generation

  function automatic logic [15:0] sure_hit();
    return {2'($urandom_range(3)), 14'(random_range(8191, 16383))};
  endfunction

  function automatic logic [15:0] random_sample(int style);
    logic [1:0] gain;
    gain = 2'($urandom_range(3));
    case (style)
      0: return {gain, 14'h0};
      1: return {gain, 14'($urandom_range(1023))};
      2: return {gain, 14'($urandom_range(4095))};
      default: return {gain, 14'($urandom_range(16383))};
    endcase
  endfunction

  function automatic int pick_occupancy();
    int total;
    int pick;
    total = 0;
    foreach (occupancy_weight[c]) total += occupancy_weight[c];
    pick = int'($urandom_range(total - 1));
    foreach (occupancy_weight[c]) begin
      if (pick < occupancy_weight[c]) return c;
      pick -= occupancy_weight[c];
    end
    return 0;
  endfunction

  // Classes: empty, exactly S hits, S+1 hits, 64 hits, saturated, sparse, noise
  function automatic void generate_crossing(int crossing);
    int slot;
    int kind;
    int hit_target;
    bit [63:0] hit_at;
    int placed;
    int position;
    logic [63:0] word;
    slot = crossing % RING;
    kind = pick_occupancy();
    hit_at = '0;
    hit_target = (kind == 1) ? SLOTS : (kind == 2) ? SLOTS + 1 : 0;
    placed = 0;
    while (placed < hit_target) begin
      position = int'($urandom_range(63));
      if (!hit_at[position]) begin
        hit_at[position] = 1'b1;
        placed++;
      end
    end
    for (int link = 0; link < 4; link++) begin
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 4; k++) begin
          position = stream_index(link, j, k);
          case (kind)
            0: word[16 * k +: 16] = random_sample(0);
            1, 2: word[16 * k +: 16] = hit_at[position] ? sure_hit() : random_sample(0);
            3: word[16 * k +: 16] = sure_hit();
            4: word[16 * k +: 16] = {2'($urandom_range(3)), 14'h3fff};
            5: word[16 * k +: 16] = ($urandom_range(3) == 0) ? random_sample(random_range(1, 3)) : random_sample(0);
            default: word[16 * k +: 16] = random_sample(random_range(1, 2));
          endcase
        end
        if (forced_word.exists(16 * crossing + 4 * link + j)) word = forced_word[16 * crossing + 4 * link + j];
        raw_samples[slot][link][j] = word;
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (config_queue.size() > 0) raw_config[slot][j] = config_queue.pop_front();
      else raw_config[slot][j] = 6'b000000;
    end
    generated_upto = crossing;
  endfunction

  function automatic logic [71:0] link_word(int link, int link_edge);
    int stream;
    int crossing;
    int j;
    logic [5:0] side;
    stream = link_edge - link_offset[link];
    if (stream < 0) return '0;
    crossing = stream / 4;
    j = stream % 4;
    if (crossing > generated_upto || crossing <= generated_upto - RING) begin
      bench_bug($sformatf("link %0d needs crossing %0d, generated up to %0d", link, crossing, generated_upto));
      return '0;
    end

    // Links 1 to 3 carry junk in their configuration bits, which are not read
    side = (link == 0) ? raw_config[crossing % RING][j] : 6'($urandom_range(63));
    return {side, link_aligned_bit[link], j == 0, raw_samples[crossing % RING][link][j]};
  endfunction

  // Configuration traffic

  function automatic void queue_nibble(bit start, logic [3:0] nibble);
    config_queue.push_back({nibble, 1'b1, start});
  endfunction

  function automatic void queue_gap(int words);
    repeat (words) config_queue.push_back(6'b000000);
  endfunction

  function automatic void queue_packet(logic [35:0] packet, int spread);
    for (int n = 0; n < 9; n++) begin
      if (spread > 0 && $urandom_range(99) < spread) queue_gap(random_range(1, 3));
      queue_nibble(n == 0, packet_nibble(packet, n));
    end
  endfunction

  function automatic void write_register(int address, logic [15:0] data, int spread = 0);
    queue_packet(make_packet(4'd1, 12'(address), data), spread);
  endfunction

  // Pads the queue so that the next entry rides the given global word
  function automatic void queue_to_word(int global_word);
    int next_word;
    next_word = 4 * (generated_upto + 1) + config_queue.size();
    if (global_word < next_word) begin
      bench_bug($sformatf("word %0d is already generated or queued (next %0d)", global_word, next_word));
      return;
    end
    queue_gap(global_word - next_word);
  endfunction

  // A write whose check nibble rides word j of global crossing G
  function automatic void write_register_at(int crossing, int j, int address, logic [15:0] data);
    queue_to_word(4 * crossing + j - 8);
    write_register(address, data);
  endfunction

  task automatic wait_config_sent();
    while (config_queue.size() > 0) @(posedge core_clk);
  endtask

  // Waits until the config queue has drained and the model has taken its last nibble
  task automatic wait_config_done();
    wait_config_sent();
    wait_edge(4 * (generated_upto + 1) + WRITE_EDGE + PROCESS_LAG + 4);
  endtask

  function automatic logic [15:0] random_register_value(int address);
    if (address < ADDR_THRESHOLD) return 16'(random_range(0, 700)) | ($urandom_range(9) == 0 ? 16'(random_range(0, 65535)) : 16'h0);
    if (address < ADDR_GAIN_SHIFTS) return 16'(random_range(0, 400)) | ($urandom_range(9) == 0 ? 16'(random_range(0, 65535)) : 16'h0);
    return 16'($urandom_range(65535));
  endfunction

  function automatic int random_readback_address();
    case ($urandom_range(5))
      0: return random_range(0, 255);
      1: return random_range(ADDR_THRESHOLD, ADDR_GAIN_SHIFTS - 1);
      2: return random_range(ADDR_GAIN_SHIFTS, ADDR_COUNTS);
      3: return ADDR_STATUS;
      4: return random_range(ADDR_COUNTS + 1, 1023);
      default: return ADDR_COUNTS;
    endcase
  endfunction

  function automatic void random_configuration(int writes, bit allow_mask);
    int address;
    for (int n = 0; n < writes; n++) begin
      case ($urandom_range(9))
        0, 1, 2, 3: address = random_range(0, 255);
        4, 5: address = random_range(ADDR_THRESHOLD, ADDR_GAIN_SHIFTS - 1);
        6: address = ADDR_GAIN_SHIFTS;
        7: address = ADDR_TOWER_SHIFT;
        8: address = allow_mask ? ADDR_CONTROL : ADDR_GAIN_SHIFTS;
        default: address = ADDR_READBACK;
      endcase
      if (address == ADDR_READBACK) write_register(address, {5'h0, 1'($urandom_range(1)), 10'(random_readback_address())}, 20);
      else if (address == ADDR_CONTROL) write_register(address, 16'($urandom_range(15)), 20);
      else write_register(address, random_register_value(address), 20);
    end
  endfunction

  // Link events

  // 0 unaligned, 1 aligned, 2 alignment pending, 3 too close to call
  function automatic int link_condition(int link, real at_cycle);
    int last;
    last = timeline[link].size() - 1;
    if (!epoch_active) return 0;
    if (last < 0) return 0;
    if (!timeline[link].event_valid[last]) begin
      if (at_cycle > real'(s0 + timeline[link].event_high[last] + TABLE_EDGE + 12)) return 0;
      return 3;
    end
    if (at_cycle > real'(s0 + timeline[link].event_high[last] + 12)) return 1;
    if (at_cycle < real'(s0 + timeline[link].event_low[last] - 4)) return 2;
    return 3;
  endfunction

  // Alignment at the first strobe at least 8 core cycles after the event
  function automatic void register_align(int link, real event_cycle);
    int crossing;
    real wait_from;
    if (!epoch_active || link_in_reset[link]) return;
    if (!link_healthy(link)) return;
    wait_from = event_cycle;
    if (core_rise > wait_from) wait_from = core_rise;
    if (link_rise[link] > wait_from) wait_from = link_rise[link];
    crossing = ceil_int((wait_from + ALIGN_WAIT - real'(s0)) / 4.0);
    if (crossing < 0) crossing = 0;
    timeline[link].cancel_after(floor_int(now_cycles()) - s0 - TABLE_EDGE);
    timeline[link].add(1, 4 * crossing, 4 * crossing, strobe_edge(crossing) - 1, strobe_edge(crossing) + 10);
  endfunction

  function automatic void start_epoch(real rise);
    s0 = floor_int(rise) + FIRST_STROBE_EDGE;
    while (s0 % 4 != 0 || strobe_flip.exists(s0)) s0++;
    core_rise = rise;
    epoch_active = 1'b1;
    epochs++;
    regs.clear();
    decoder.clear();
    stamps.restart();
    strobe_error = new();
    foreach (timeline[link]) begin
      timeline[link] = new();
      link_error[link] = new();
    end
    foreach (counter_reset_seen[n]) counter_reset_seen[n] = 1'b0;
    foreach (beats_seen[n]) beats_seen[n] = '0;
    counts_unsure_high = -1;
    starts_in_epoch = 0;
    last_frame_checked = -1;
    for (int link = 0; link < 4; link++) register_align(link, rise);
  endfunction

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    epoch_active = 1'b0;
    core_fall_cycle = cycle;
  endtask

  task automatic release_core_reset();
    if (cycle - core_fall_cycle < 3) bench_bug("core reset shorter than 3 core edges");
    core_rst_n = 1'b1;
    start_epoch(now_cycles());
  endtask

  // Releases the core reset half a cycle after an edge E, with the first
  // strobe after release on edge E + offset (1 to 4)
  task automatic release_core_with_strobe_at(int offset);
    int base;
    base = cycle + 1;
    while ((base + offset) % 4 != 0 || base - core_fall_cycle < 3) base++;
    wait_at(real'(base) + 0.3);
    release_core_reset();
  endtask

  task automatic assert_link_reset(int link);
    real at_cycle;
    int condition;
    int first;
    int last;
    at_cycle = now_cycles();
    condition = link_condition(link, at_cycle);
    link_rst_n[link] = 1'b0;
    link_in_reset[link] = 1'b1;
    link_fall[link] = at_cycle;
    link_fall_edges[link] = link_edges[link];
    link_fall_cycle[link] = cycle;
    if (condition == 3) bench_bug($sformatf("link %0d reset too close to its alignment", link));
    if (condition == 2) timeline[link].cancel_after(floor_int(at_cycle) - s0 - TABLE_EDGE);
    if (condition == 1) begin
      first = floor_int(at_cycle - 4.0) - s0 - TABLE_EDGE + 1;
      last = ceil_int(at_cycle + 2.0) - s0 - TABLE_EDGE;
      timeline[link].add(0, first, last, floor_int(at_cycle), floor_int(at_cycle) + 8);
      link_error[link].add(floor_int(at_cycle), floor_int(at_cycle) + 8);
    end
  endtask

  task automatic release_link_reset(int link);
    if (link_running[link] && link_edges[link] - link_fall_edges[link] < 3) bench_bug("link reset shorter than 3 link edges");
    if (cycle - link_fall_cycle[link] < 3) bench_bug("link reset shorter than 3 core edges");
    link_rst_n[link] = 1'b1;
    link_in_reset[link] = 1'b0;
    link_rise[link] = now_cycles();
    register_align(link, link_rise[link]);
  endtask

  // Earliest release at the specified minimum length: 3 edges of each clock
  task automatic release_link_at_minimum(int link, real margin_ns);
    while (link_edges[link] - link_fall_edges[link] < 3 || cycle - link_fall_cycle[link] < 3) #(0.05);
    wait_action($realtime + margin_ns);
    release_link_reset(link);
  endtask

  // Stopped link clock, caught within the crossing: words not written read as zero
  task automatic stop_link_clock(int link);
    real at_cycle;
    int first_missing;
    int word;
    at_cycle = now_cycles();
    if (link_condition(link, at_cycle) != 1) bench_bug($sformatf("link %0d stopped while not aligned", link));
    link_running[link] = 1'b0;
    first_missing = ceil_int(at_cycle - link_phase[link] / period_ns);
    word = first_missing - link_offset[link] - s0;
    timeline[link].add(0, word - 8, word, floor_int(at_cycle), s0 + word + TABLE_EDGE + 6);
    link_error[link].add(floor_int(at_cycle), s0 + word + TABLE_EDGE + 6);
  endtask

  // The restarted link realigns within a few crossings, once its failed check
  // has waited. Its pointer can show an advance of three words at a strobe one
  // cycle after the restart, so that strobe may already align it.
  task automatic restart_link_clock(int link, real stop_cycle);
    real at_cycle;
    int low;
    int high;
    real earliest;
    at_cycle = now_cycles();
    link_running[link] = 1'b1;
    earliest = at_cycle - 1.0;
    if (stop_cycle + ALIGN_WAIT > earliest) earliest = stop_cycle + ALIGN_WAIT;
    low = ceil_int((earliest - real'(s0)) / 4.0);
    high = ceil_int((at_cycle + 24.0 - real'(s0)) / 4.0) + 1;
    timeline[link].add(1, 4 * low, 4 * high, strobe_edge(low) - 1, strobe_edge(high) + 10);
  endtask

  // One-word slip at a crossing boundary, so that the marker check sees it
  task automatic slip_link(int link, int delta);
    int link_edge;
    int position;
    real at_cycle;
    link_edge = ceil_int(now_cycles() - link_phase[link] / period_ns) + 2;
    while (((link_edge - link_offset[link]) % 4) != ((delta < 0) ? 3 : 0)) link_edge++;

    // Change the offset right after link edge link_edge - 1, before the word for link_edge is driven
    wait_action(edge_time(real'(link_edge - 1)) + link_phase[link] + 0.1);
    at_cycle = now_cycles();
    if (link_condition(link, at_cycle) != 1) bench_bug($sformatf("link %0d slipped while not aligned", link));
    position = link_edge - link_offset[link] - s0;
    link_offset[link] += delta;
    timeline[link].add(0, position - 1, position, floor_int(at_cycle), s0 + position + TABLE_EDGE + 6);
    link_error[link].add(floor_int(at_cycle), s0 + position + TABLE_EDGE + 6);
  endtask

  // Eight extra edges between two core edges repeat the link's last eight
  // words. Data and write pointer look as before, but the write side has
  // counted two more markers, so only the crossing tag can show it.
  task automatic repeat_link_words(int link, int after_word);
    int next_edge;
    int word;
    int low;
    int high;
    next_edge = ceil_int(now_cycles() - link_phase[link] / period_ns) + 2;
    while (((next_edge - 1 - link_offset[link]) % 4) != after_word) next_edge++;
    wait_action(edge_time(real'(next_edge - 1)) + link_phase[link] + 0.1);
    if (link_condition(link, now_cycles()) != 1) bench_bug($sformatf("link %0d repeated words while not aligned", link));
    if (link_phase[link] > -0.3) bench_bug("a repeat needs a link edge early in the core cycle");
    link_repeat[link] = 8;

    // The first word to leave the buffer after the burst fails its check
    word = next_edge - s0 - TABLE_EDGE;
    timeline[link].add(0, word - 1, word + 1, next_edge - 1, next_edge + 4);
    link_error[link].add(next_edge - 1, next_edge + 4);
    low = ceil_int(real'(next_edge - 1 + ALIGN_WAIT - s0) / 4.0);
    high = ceil_int(real'(next_edge + 1 + ALIGN_WAIT - s0) / 4.0) + 1;
    timeline[link].add(1, 4 * low, 4 * high, strobe_edge(low) - 1, strobe_edge(high) + 10);
  endtask

  // The link clock misses three edges while the stream waits for it, and
  // three extra edges catch up later. Every word is still written before it
  // is read, so only the pointer advance check can see it. Three held edges
  // put two in one four-cycle window, and the catch-up comes late enough to
  // stay out of that window.
  task automatic hold_link_clock(int link);
    int first_held;
    int word;
    int low;
    int high;
    first_held = ceil_int(now_cycles() - link_phase[link] / period_ns) + 1;
    wait_action(edge_time(real'(first_held - 1)) + link_phase[link] + 0.1);
    if (link_condition(link, now_cycles()) != 1) bench_bug($sformatf("link %0d held while not aligned", link));
    word = first_held - link_offset[link] - s0;
    link_hold[link] = 3;
    timeline[link].add(0, word - 2, word + 12, first_held - 1, first_held + 16);
    link_error[link].add(first_held - 1, first_held + 16);

    wait_action(edge_time(real'(first_held + 5)) + link_phase[link] + 0.1);
    link_catch_up[link] = 3;
    low = ceil_int(real'(first_held + 7 + ALIGN_WAIT - s0) / 4.0);
    high = ceil_int(real'(first_held + 24 + ALIGN_WAIT - s0) / 4.0) + 1;
    timeline[link].add(1, 4 * low, 4 * high, strobe_edge(low) - 1, strobe_edge(high) + 10);
  endtask

  // The link edges just before core edges S_N + 2 and S_N + 3 are held and
  // sent with the one before S_N + 4. The pointer window of crossing N counts
  // the link edges after core edge S_N - 2 up to S_N + 2, so one held edge
  // falls in the window of N and one in that of N + 1, which see 3 and 5
  // words. Word 0 keeps its d and every word is written before it is read,
  // so the link stays aligned. A window one cycle later would hold both and
  // see 2 words.
  task automatic hold_across_windows(int link, int crossing);
    int first_held;
    first_held = strobe_edge(crossing) + 2;
    if (link_phase[link] > -0.3) bench_bug("a held pair needs a link edge early in the core cycle");
    if (now_cycles() > real'(first_held) - 1.5) bench_bug($sformatf("held pair at crossing %0d comes too late", crossing));
    wait_action(edge_time(real'(first_held - 1)) + link_phase[link] + 0.1);
    if (link_condition(link, now_cycles()) != 1) bench_bug($sformatf("link %0d held while not aligned", link));
    link_hold[link] = 2;
    link_catch_up[link] = 2;
  endtask

  function automatic void flip_strobe(int at_edge);
    strobe_flip[at_edge] = 1'b1;
    if (epoch_active && at_edge > s0) strobe_error.add(at_edge, at_edge + 6);
  endfunction

  function automatic void pulse_counter_reset(int at_edge);
    counter_reset_at[at_edge] = 1'b1;
  endfunction

  // Clock generators

  initial begin : core_clock
    forever begin
      wait_ns(edge_time(real'(cycle + 1)) - period_ns / 2.0);
      core_clk = 1'b0;
      wait_ns(edge_time(real'(cycle + 1)));
      cycle++;
      core_clk = 1'b1;
    end
  end

  // Extra link edges early in the low half of a link period, 0.25 ns apart.
  // A repeat sends the last words again, a catch-up the words held back.
  task automatic extra_link_edges(int link, int next_edge);
    for (int i = 0; i < link_repeat[link]; i++) begin
      link_data[link] = link_word(link, next_edge - link_repeat[link] + i);
      #(0.1);
      link_clk[link] = 1'b1;
      link_edges[link]++;
      #(0.15);
      link_clk[link] = 1'b0;
    end
    for (int i = 0; i < link_catch_up[link]; i++) begin
      link_data[link] = link_word(link, next_edge);
      link_offset[link]--;
      #(0.1);
      link_clk[link] = 1'b1;
      link_edges[link]++;
      #(0.15);
      link_clk[link] = 1'b0;
    end
    link_repeat[link] = 0;
    link_catch_up[link] = 0;
    #(0.1);
  endtask

  task automatic run_link_clock(int link);
    int link_edge;
    link_edge = 0;
    forever begin
      wait_ns(edge_time(real'(link_edge)) + link_phase[link] - period_ns / 2.0);
      link_clk[link] = 1'b0;

      // Held edge, the stream waits a period
      if (link_hold[link] > 0) begin
        link_hold[link]--;
        link_offset[link]++;
        link_edge++;
        continue;
      end
      if (link_repeat[link] > 0 || link_catch_up[link] > 0) extra_link_edges(link, link_edge);
      link_data[link] = link_word(link, link_edge);
      wait_ns(edge_time(real'(link_edge)) + link_phase[link]);
      if (link_running[link]) begin
        link_clk[link] = 1'b1;
        link_edges[link]++;
      end
      link_edge++;
    end
  endtask

  // Strobe and counter_reset for the next edge, and the output checks
  always @(negedge core_clk) begin
    int next_edge;
    bit pulse;
    check_outputs();
    next_edge = cycle + 1;
    crossing_strobe <= ((next_edge % 4) == 0) ^ strobe_flip.exists(next_edge);
    pulse = counter_reset_at.exists(next_edge);
    if (counter_reset_rate > 0 && $urandom_range(999) < counter_reset_rate) pulse = 1'b1;
    counter_reset <= pulse;
    if (pulse && epoch_active && next_edge > s0) counter_reset_seen[((next_edge - s0 + 3) / 4) % RING] = 1'b1;
  end

  // Generation and the model, stepped on the core edge
  always @(posedge core_clk) begin
    if (cycle % 4 == 0 && cycle / 4 + 2 > generated_upto) generate_crossing(cycle / 4 + 2);
    if (epoch_active && cycle >= s0 + PROCESS_LAG) process_word(cycle - s0 - PROCESS_LAG);
  end

  // Slice ownership at the SRAM pins.
  // W and R of each bank are built here from S_0 as "Hotelier-TPG
  // specification", section Slice ownership, defines them, and the monitor
  // in the SRAM model checks each macro's A_MEN, A_WEN and A_REN against
  // them. Both are false from a core reset's release up to the first W.beg.
  localparam int PIN_EDGE = 9;
  localparam int WINDOW = 256;

  bit ownership_armed = 1'b0;
  bit ownership_epoch = 1'b0;
  bit [1:0] write_begin = 2'b00;
  bit [1:0] write_finish = 2'b00;
  bit [1:0] read_begin = 2'b00;
  bit [1:0] read_finish = 2'b00;
  int ownership_cycles = 0;

  // Nothing is judged before the first reset has acted, nor while core_rst_n
  // is low. S_0 holds from the release that set it to the next reset, even
  // where a test has stopped modelling the epoch.
  always @(core_rst_n) begin
    if (core_rst_n === 1'b0) begin
      ownership_armed = 1'b1;
      ownership_epoch = 1'b0;
    end
    slice_ownership_pkg::checking = ownership_armed && core_rst_n === 1'b1;
  end

  always @(posedge epoch_active) ownership_epoch = 1'b1;

  always @(posedge core_clk) begin
    int offset;
    int window;
    bit owning;
    bit [1:0] write_ended;
    bit [1:0] read_ended;
    owning = ownership_epoch && core_rst_n === 1'b1;
    offset = cycle - s0 - PIN_EDGE;
    window = (offset >= 0) ? offset / WINDOW : -1;
    write_ended = write_finish;
    read_ended = read_finish;

    // Window w writes bank w mod 2 and reads the other one, which held window w-1
    for (int bank = 0; bank < 2; bank++) begin
      write_begin[bank] = owning && window >= 0 && window % 2 == bank && offset % WINDOW == 0;
      write_finish[bank] = owning && window >= 0 && window % 2 == bank && offset % WINDOW == WINDOW - 1;
      read_begin[bank] = owning && window >= 1 && window % 2 != bank && offset % WINDOW == 0;
      read_finish[bank] = owning && window >= 1 && window % 2 != bank && offset % WINDOW == WINDOW - 1;
    end

    // An interval holds from its begin pulse to its end pulse, both included
    if (owning) begin
      slice_ownership_pkg::write_interval = write_begin | (slice_ownership_pkg::write_interval & ~write_ended);
      slice_ownership_pkg::read_interval = read_begin | (slice_ownership_pkg::read_interval & ~read_ended);
    end else begin
      slice_ownership_pkg::write_interval = 2'b00;
      slice_ownership_pkg::read_interval = 2'b00;
    end
    slice_ownership_pkg::cycle = cycle;
  end

  always @(negedge core_clk) begin
    if (slice_ownership_pkg::checking) ownership_cycles++;
  end

  // Every macro has its one monitor, and each saw every checked cycle
  function automatic void check_ownership();
    for (int macro = 0; macro < 8; macro++) begin
      if (slice_ownership_pkg::instances[macro] != 1)
        fail($sformatf("slice ownership: %0d monitors at link %0d bank %0d", slice_ownership_pkg::instances[macro], macro / 2, macro % 2));
      else if (slice_ownership_pkg::cycles_checked[macro] != ownership_cycles)
        fail($sformatf("slice ownership: link %0d bank %0d checked in %0d of %0d cycles", macro / 2, macro % 2,
                       slice_ownership_pkg::cycles_checked[macro], ownership_cycles));
    end
    if (slice_ownership_pkg::errors > 0) fail($sformatf("slice ownership: %0d pin errors", slice_ownership_pkg::errors));
    $display("tpg_tb: slice ownership checked at 8 macros over %0d cycles", ownership_cycles);
  endfunction

  // Output checks, every cycle

  function automatic void check_outputs();
    int offset;
    int n;
    int k;
    int latency;
    if (!judging) return;
    if (!epoch_active || cycle < s0 + FRAME_LATENCY) begin
      if (frame_valid !== 1'b0 || frame_start !== 1'b0 || frame_data !== '0)
        fail($sformatf("outputs not zero outside frames: valid %b start %b data %h", frame_valid, frame_start, frame_data));
      return;
    end
    offset = cycle - s0 - FRAME_LATENCY;
    n = offset / 4;
    k = offset % 4;
    if (frame_valid !== 1'b1) fail($sformatf("frame_valid low on beat %0d of frame %0d", k, n));
    if (frame_start !== (k == 0)) fail($sformatf("frame_start %b on beat %0d of frame %0d", frame_start, k, n));
    observed[n % RING][128 * k +: 128] = frame_data;
    beats_seen[n % RING][k] = 1'b1;

    // Latency from the strobe of the frame's crossing, counted by frame starts
    if (frame_start === 1'b1) begin
      latency = cycle - strobe_edge(starts_in_epoch);
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (starts_in_epoch > 0) begin
        frame_gap_sum += cycle - last_start_cycle;
        frame_gaps++;
      end
      last_start_cycle = cycle;
      starts_in_epoch++;
    end
  endfunction

  // Model, word by word

  function automatic void process_word(int word);
    int n;
    int j;
    int global_crossing;
    int slot;
    logic [5:0] side;
    word_state_t state;
    packet_result_t result;
    n = word / 4;
    j = word % 4;
    global_crossing = s0 / 4 + n;
    slot = global_crossing % RING;
    if (global_crossing > generated_upto || global_crossing <= generated_upto - RING) begin
      bench_bug($sformatf("model needs crossing %0d, generated up to %0d", global_crossing, generated_upto));
      return;
    end

    // Calibration with the state before this word's nibble
    for (int link = 0; link < 4; link++)
      calibrated[n % RING][64 * (4 * link + j) +: 64] = regs.calibrate_word(link, j, raw_samples[slot][link][j]);

    // Link 0 nibble
    side = raw_config[slot][j];
    state = timeline[0].word_state(word);
    if (state == STATE_VALID) begin
      if (side[1]) result = regs.take_nibble(decoder, side[0], side[5:2]);
    end else begin
      if (side[1] && state == STATE_EITHER) bench_bug($sformatf("nibble on word %0d of link 0 near a disturbance", word));
      if (decoder.open) begin
        regs.count(decoder.lose_link());
        if (state == STATE_EITHER) begin
          counts_unsure_low = word - 8;
          counts_unsure_high = word + 32;
        end
      end
    end

    // Grace rule: a link not aligned at crossing 16 gets its error bit
    if (word == 4 * GRACE_CROSSING) begin
      for (int link = 0; link < 4; link++) begin
        state = timeline[link].word_state(word);
        if (state == STATE_ZERO) link_error[link].add(s0 + word + TABLE_EDGE - 2, s0 + word + TABLE_EDGE + 4);
        if (state == STATE_EITHER) link_error[link].add(s0 + word + TABLE_EDGE - 2, 1 << 30);
      end
    end

    if (word >= shift_word(0) && (word - shift_word(0)) % 4 == 0)
      shift_snapshot[((word - shift_word(0)) / 4) % RING] = {regs.gain_shifts, regs.tower_shift};
    if (word >= readback_word(0) && (word - readback_word(0)) % 4 == 0)
      check_frame((word - readback_word(0)) / 4, word);
  endfunction

  function automatic void status_now(int at_edge, output logic [15:0] value, output logic [15:0] care);
    word_state_t state;
    value = '0;
    care = '1;
    for (int link = 0; link < 4; link++) begin
      state = timeline[link].status_state(at_edge);
      value[link] = state == STATE_VALID;
      care[link] = state != STATE_EITHER;
      state = link_error[link].value_at(at_edge);
      value[4 + link] = state == STATE_VALID;
      care[4 + link] = state != STATE_EITHER;
    end
    state = strobe_error.value_at(at_edge);
    value[8] = state == STATE_VALID;
    care[8] = state != STATE_EITHER;
  endfunction

  function automatic logic [47:0] link_towers(logic [1023:0] words, int link, bit [3:0] mask,
                                              logic [11:0] gain_shifts, logic [2:0] tower_shift);
    /* verilator no_inline_task */
    logic [47:0] towers;
    for (int j = 0; j < 4; j++)
      towers[12 * j +: 12] = mask[j] ? frame_model::tower(words[64 * (4 * link + j) +: 64], gain_shifts, tower_shift) : 12'h000;
    return towers;
  endfunction

  function automatic logic [1023:0] masked_words(logic [1023:0] words, bit [15:0] mask);
    /* verilator no_inline_task */
    logic [1023:0] result;
    for (int w = 0; w < 16; w++) result[64 * w +: 64] = mask[w] ? words[64 * w +: 64] : 64'h0;
    return result;
  endfunction

  function automatic void check_frame(int n, int word);
    logic [511:0] expected;
    logic [511:0] first_expected;
    logic [511:0] care;
    logic [511:0] seen;
    logic [15:0] status;
    logic [15:0] status_care;
    logic [7:0] readback;
    logic [7:0] readback_care;
    logic [3:0] link_errors;
    logic [3:0] error_care;
    logic [11:0] stamp;
    logic [11:0] gain_shifts;
    logic [2:0] tower_shift;
    logic [1023:0] words;
    int open_event [4];
    bit [19:0] masks [4];
    bit [4:0] allowed [4];
    bit [4:0] tower_match [4];
    bit [4:0] matched [4];
    bit found;
    bit have_first;
    bit [15:0] mask;
    word_state_t state;
    int error_edge;
    int choice;
    int pick [4];
    bit usable;

    if (n != last_frame_checked + 1) bench_bug($sformatf("frame %0d checked after %0d", n, last_frame_checked));
    last_frame_checked = n;
    frames_checked++;
    seen = observed[n % RING];
    if (beats_seen[n % RING] != 4'hf) bench_bug($sformatf("frame %0d beats seen %b", n, beats_seen[n % RING]));
    beats_seen[n % RING] = '0;
    {gain_shifts, tower_shift} = shift_snapshot[n % RING];
    stamp = stamps.next(counter_reset_seen[n % RING]);
    counter_reset_seen[n % RING] = 1'b0;

    // Readback byte as held after S_N + 270
    status_now(strobe_edge(n) + READBACK_EDGE, status, status_care);
    readback = regs.readback_byte(status);
    readback_care = 8'hff;
    if (regs.readback_is(ADDR_STATUS)) readback_care = regs.readback_select[10] ? status_care[15:8] : status_care[7:0];
    if (regs.readback_is(ADDR_COUNTS) && regs.readback_select[10] && word >= counts_unsure_low && word <= counts_unsure_high)
      readback_care = 8'h00;

    // Link error bits as held after S_N + 273
    error_edge = strobe_edge(n) + ERROR_EDGE;
    for (int link = 0; link < 4; link++) begin
      state = link_error[link].value_at(error_edge);
      link_errors[link] = state == STATE_VALID;
      error_care[link] = state != STATE_EITHER;
    end
    care = '1;
    care[27:20] = readback_care;
    care[31:28] = error_care;

    // Each link's words valid or zero, pruned by its own towers
    for (int link = 0; link < 4; link++) begin
      open_event[link] = timeline[link].candidates(n, masks[link], allowed[link]);
      tower_match[link] = '0;
      for (int c = 0; c < 5; c++)
        if (allowed[link][c] && link_towers(calibrated[n % RING], link, masks[link][4 * c +: 4], gain_shifts, tower_shift) ==
            seen[HEADER + 48 * link +: 48])
          tower_match[link][c] = 1'b1;
      if (tower_match[link] == '0) tower_match[link] = allowed[link];
    end

    found = 1'b0;
    have_first = 1'b0;
    foreach (matched[link]) matched[link] = '0;
    for (int combo = 0; combo < combinations; combo++) begin
      choice = combo;
      usable = 1'b1;
      for (int link = 0; link < 4; link++) begin
        pick[link] = choice % 5;
        choice = choice / 5;
        if (!tower_match[link][pick[link]]) usable = 1'b0;
      end
      if (!usable) continue;
      for (int link = 0; link < 4; link++) mask[4 * link +: 4] = masks[link][4 * pick[link] +: 4];
      words = masked_words(calibrated[n % RING], mask);
      expected = predict_frame(SLOTS, words, gain_shifts, tower_shift, stamp, readback, link_errors);
      if (!have_first) begin
        first_expected = expected;
        have_first = 1'b1;
      end
      if (((expected ^ seen) & care) == '0) begin
        found = 1'b1;
        for (int link = 0; link < 4; link++) matched[link][pick[link]] = 1'b1;
      end
    end

    if (!found) begin
      report_frame(n, first_expected, seen, care);
      return;
    end
    for (int link = 0; link < 4; link++) begin
      if (open_event[link] >= 0) timeline[link].narrow(open_event[link], n, matched[link]);
      if (!error_care[link]) link_error[link].narrow(error_edge, seen[28 + link]);
    end
  endfunction

  function automatic void report_frame(int n, logic [511:0] expected, logic [511:0] seen, logic [511:0] care);
    string text;
    int shown;
    text = $sformatf("frame %0d (crossing strobe at edge %0d) differs:", n, strobe_edge(n));
    if (expected[11:0] != seen[11:0]) text = {text, $sformatf(" stamp exp %0d got %0d;", expected[11:0], seen[11:0])};
    if (expected[19:12] != seen[19:12]) text = {text, $sformatf(" hits exp %0d/%b got %0d/%b;", expected[18:12], expected[19], seen[18:12], seen[19])};
    if (((expected[27:20] ^ seen[27:20]) & care[27:20]) != 0) text = {text, $sformatf(" readback exp %h got %h (care %h);", expected[27:20], seen[27:20], care[27:20])};
    if (((expected[31:28] ^ seen[31:28]) & care[31:28]) != 0) text = {text, $sformatf(" link errors exp %b got %b (care %b);", expected[31:28], seen[31:28], care[31:28])};
    if (expected[HEADER-1:32] != seen[HEADER-1:32]) text = {text, " header spare bits not zero;"};
    shown = 0;
    for (int t = 0; t < 16; t++) begin
      if (expected[HEADER + 12 * t +: 12] != seen[HEADER + 12 * t +: 12] && shown < 6) begin
        text = {text, $sformatf(" tower %0d exp %0d got %0d;", t, expected[HEADER + 12 * t +: 12], seen[HEADER + 12 * t +: 12])};
        shown++;
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (expected[HEADER + 192 + 24 * i +: 24] != seen[HEADER + 192 + 24 * i +: 24] && shown < 10) begin
        text = {text, $sformatf(" slot %0d exp %h got %h;", i, expected[HEADER + 192 + 24 * i +: 24], seen[HEADER + 192 + 24 * i +: 24])};
        shown++;
      end
    end
    fail(text);
  endfunction

  // Power-up

  // Every synchronized reset net must fall when the power-up reset is
  // asserted. A synchronizer that starts low gives its net no falling edge,
  // and Verilator then never clears a register whose clock gate stays closed
  // through the reset, such as a calibration row. This first pulse holds the
  // resets for three core edges, so that the design comes out of it cleared,
  // and releases them for two edges of every running clock to raise each
  // synchronizer.
  task automatic pre_reset_pulse();
    int release_cycle;
    int release_edges [4];
    bit waiting;
    #(1.0);
    core_rst_n = 1'b0;
    link_rst_n = 4'h0;
    wait_edge(2);
    wait_action($realtime + period_ns / 4.0);
    core_rst_n = 1'b1;
    link_rst_n = 4'hf;
    release_cycle = cycle;
    foreach (release_edges[link]) release_edges[link] = link_edges[link];
    do begin
      @(posedge core_clk);
      waiting = cycle < release_cycle + 2;
      for (int link = 0; link < 4; link++)
        if (link_running[link] && link_edges[link] < release_edges[link] + 2) waiting = 1'b1;
    end while (waiting);
    wait_action($realtime + period_ns / 4.0);
  endtask

  task automatic power_up(int strobe_offset);
    pre_reset_pulse();
    core_rst_n = 1'b0;
    link_rst_n = 4'h0;
    epoch_active = 1'b0;
    core_fall_cycle = cycle;
    for (int link = 0; link < 4; link++) begin
      link_in_reset[link] = 1'b1;
      link_fall[link] = now_cycles();
      link_fall_edges[link] = link_edges[link];
      link_fall_cycle[link] = cycle;
    end

    // Outputs are judged once the reset has seen core edges
    wait_edge(core_fall_cycle + 2);
    #(period_ns / 4.0);
    judging = 1'b1;
    wait_edge(core_fall_cycle + 5);
    for (int link = 0; link < 4; link++) begin
      wait_action($realtime + random_fraction(0.3, 2.0));
      if (link_running[link]) release_link_at_minimum(link, 0.2);
      else begin
        link_rst_n[link] = 1'b1;
        link_in_reset[link] = 1'b0;
        link_rise[link] = now_cycles();
      end
    end
    wait_edge(cycle + random_range(1, 6));
    release_core_with_strobe_at(strobe_offset);
  endtask

  task automatic wait_frames_checked(int n);
    while (last_frame_checked < n) @(posedge core_clk);
  endtask

  function automatic void random_phases();
    for (int link = 0; link < 4; link++) begin
      link_phase[link] = random_fraction(0.3, 3.6);
      if ($urandom_range(1)) link_phase[link] = -link_phase[link];
    end
  endfunction

  // Tests

  task automatic test_workload();
    random_phases();
    counter_reset_rate = 12;
    power_up(random_range(1, 4));
    wait_edge(s0 + 8);
    random_configuration(60, 1'b0);
    for (int round = 0; round < 6; round++) begin
      wait_config_sent();
      wait_edge(cycle + 60);
      random_configuration(12, round == 3);
      if (round == 4) write_register(ADDR_CONTROL, 16'h0);
    end
    wait_frames_checked(200);
  endtask

  task automatic test_configuration();
    int order [$];
    int address;
    int link;
    int channel;
    int gain;
    int crossing;
    logic [15:0] value;
    random_phases();
    power_up(random_range(1, 4));
    wait_edge(s0 + 8);

    // Every register written, then selected for readback
    for (int a = 0; a <= ADDR_CONTROL; a++) order.push_back(a);
    order.shuffle();
    foreach (order[i]) begin
      address = order[i];
      value = (address == ADDR_CONTROL) ? 16'($urandom_range(15)) : 16'($urandom_range(65535));
      if (i % 3 == 0) write_register(ADDR_READBACK, {5'h0, 1'($urandom_range(1)), 10'(address)});
      write_register(address, value, (i % 7 == 0) ? 30 : 0);

      // A rejected packet to the same row must leave it alone
      if (i % 2 == 0) queue_packet(make_packet(4'd1, 12'(address), ~value) ^ 36'h8, 0);
      else queue_packet(make_packet(4'(random_range(2, 15)), 12'(address), ~value), 0);
      if (i % 3 != 0) write_register(ADDR_READBACK, {5'h0, 1'($urandom_range(1)), 10'(address)});
      if (config_queue.size() > 400) wait_config_sent();
    end
    write_register(ADDR_CONTROL, 16'h0);
    write_register(ADDR_READBACK, 16'h0400 | 16'(ADDR_READBACK));
    write_register(ADDR_READBACK, 16'(ADDR_READBACK));
    wait_config_done();

    // Word j against word j+1: the sample in the write's cycle uses the old row
    for (int j = 0; j < 4; j++) begin
      link = random_range(0, 3);
      gain = random_range(0, 3);
      channel = 4 * j + random_range(0, 3);
      crossing = generated_upto + 6;
      write_register(threshold_address(link, channel), 16'h0);
      write_register(threshold_address(link, (channel + 4) % 16), 16'h0);
      crossing = 4 + (4 * (generated_upto + 1) + config_queue.size() + 8) / 4;
      for (int g = crossing; g < crossing + 8; g++)
        for (int w = 0; w < 4; w++) forced_word[16 * g + 4 * link + w] = {4{2'(gain), 14'd3000}};
      write_register_at(crossing, j, pedestal_address(link, channel, gain), 16'(random_range(100, 2000)));
      write_register_at(crossing + 3, j, pedestal_address(link, (channel + 4) % 16, gain), 16'(random_range(100, 2000)));
      write_register(ADDR_READBACK, 16'(pedestal_address(link, channel, gain)));
      wait_config_done();
    end
    table_rows_word_j();

    // Rejected packets
    value = 16'h00a5;
    queue_packet(make_packet(4'd1, 12'(ADDR_CONTROL), value) ^ 36'h1, 0);
    queue_packet(make_packet(4'd0, 12'(ADDR_CONTROL), value), 0);
    queue_packet(make_packet(4'd2, 12'(ADDR_CONTROL), value), 10);
    queue_packet(make_packet(4'hf, 12'(ADDR_CONTROL), value), 0);
    queue_packet(make_packet(4'd1, 12'h400, value), 0);
    queue_packet(make_packet(4'd1, 12'hfff, value), 0);
    for (int i = 0; i < 4; i++) queue_nibble(i == 0, packet_nibble(make_packet(4'd1, 12'(ADDR_TOWER_SHIFT), 16'h7), i));
    write_register(ADDR_TOWER_SHIFT, 16'h0005);
    for (int i = 5; i < 9; i++) queue_nibble(1'b0, packet_nibble(make_packet(4'd1, 12'(ADDR_TOWER_SHIFT), 16'h7), i));
    for (int cut = 0; cut < 2; cut++) begin
      logic [35:0] packet;
      packet = make_packet(4'd1, 12'(ADDR_CONTROL), 16'h000f);
      packet = make_packet(4'd1, 12'(ADDR_CONTROL), 16'h000f ^ {12'h0, packet[3:0] ^ 4'h1});
      for (int i = 0; i < 8; i++) queue_nibble(i == 0, packet_nibble(packet, i));
      write_register(ADDR_TOWER_SHIFT, 16'(cut + 3));
    end
    write_register(ADDR_STATUS, 16'hffff);
    write_register(ADDR_COUNTS, 16'hffff);
    write_register(ADDR_COUNTS + 1, 16'hffff);
    write_register(12'h3ff, 16'hffff);
    write_register(ADDR_READBACK, 16'h0400 | 16'(ADDR_COUNTS));
    write_register(ADDR_READBACK, 16'(ADDR_COUNTS));
    wait_config_done();

    // A register written in the cycle that a frame samples it
    write_register(ADDR_READBACK, 16'(ADDR_CONTROL));
    wait_config_done();
    for (int j = 0; j < 4; j++) begin
      crossing = generated_upto + 4;
      write_register_at(crossing, 3 - j, ADDR_CONTROL, 16'(random_range(1, 15)));
      write_register_at(crossing + 3, j, ADDR_CONTROL, 16'h0);
      write_register_at(crossing + 6, 3, ADDR_GAIN_SHIFTS, 16'($urandom_range(4095)));
      write_register_at(crossing + 9, 3, ADDR_TOWER_SHIFT, 16'($urandom_range(7)));
      wait_config_done();
    end

    // Strobe out of pattern, extra and missing
    write_register(ADDR_READBACK, 16'h0400 | 16'(ADDR_STATUS));
    wait_config_done();
    flip_strobe(cycle + 30 - (cycle % 4) + 2);
    wait_edge(cycle + 80);
    write_register(ADDR_READBACK, 16'(ADDR_STATUS));
    wait_config_done();
    flip_strobe(cycle + 32 - (cycle % 4));
    wait_edge(cycle + 60);

    // Link 0 lost in the middle of a packet
    write_register(ADDR_READBACK, 16'h0400 | 16'(ADDR_COUNTS));
    for (int i = 0; i < 5; i++) queue_nibble(i == 0, packet_nibble(make_packet(4'd1, 12'(ADDR_CONTROL), 16'h000f), i));
    wait_config_done();
    wait_edge(cycle + 8);
    wait_action($realtime + random_fraction(0.5, 6.5));
    assert_link_reset(0);
    release_link_at_minimum(0, 1.0);
    wait_edge(cycle + 24);
    for (int i = 5; i < 9; i++) queue_nibble(1'b0, packet_nibble(make_packet(4'd1, 12'(ADDR_CONTROL), 16'h000f), i));
    write_register(ADDR_GAIN_SHIFTS, 16'h0a53);
    wait_config_done();

    // Rejected count saturates: every start abandons the open packet
    for (int i = 0; i < 270; i++) queue_nibble(1'b1, 4'h1);
    write_register(ADDR_TOWER_SHIFT, 16'h0002);
    write_register(ADDR_READBACK, 16'(ADDR_COUNTS));
    wait_config_done();
    wait_edge(cycle + 300);
  endtask

  // Word j against word j+1 on every pedestal and threshold row, so that a
  // row that loads before its write's edge is seen. Each row is written
  // once, with the check nibble on the word of its channel, and that
  // crossing carries one nonzero sample, of the row's channel and gain. Its
  // token differs between the old and the new value of the row.
  task automatic table_rows_word_j();
    int rows [4][$];
    int word;
    int j;
    int address;
    int link;
    int channel;
    int gain;
    int crossing;
    logic [11:0] pedestals [256];
    logic [11:0] thresholds [64];
    logic [11:0] old_value;
    logic [11:0] new_value;
    logic [13:0] energy;
    write_register(ADDR_CONTROL, 16'h0);
    wait_config_done();
    pedestals = regs.pedestal;
    thresholds = regs.threshold;

    // Rows by the word of their channel
    for (int a = 0; a < ADDR_GAIN_SHIFTS; a++) begin
      channel = (a < ADDR_THRESHOLD) ? (a % 64) / 4 : (a - ADDR_THRESHOLD) % 16;
      rows[channel / 4].push_back(a);
    end
    foreach (rows[w]) rows[w].shuffle();

    // Packets back to back, so each check nibble rides the next word j
    word = 4 * (generated_upto + 1) + config_queue.size() + 16;
    while (word % 4 != 0) word++;
    for (int n = 0; n < ADDR_GAIN_SHIFTS; n++) begin
      j = word % 4;
      crossing = word / 4;
      address = rows[j].pop_front();
      if (address < ADDR_THRESHOLD) begin
        link = address / 64;
        channel = (address % 64) / 4;
        gain = address % 4;
        old_value = pedestals[address];
        new_value = old_value ^ 12'(random_range(1, 4095));
        pedestals[address] = new_value;
        energy = 14'h3fff;
      end else begin
        link = (address - ADDR_THRESHOLD) / 16;
        channel = (address - ADDR_THRESHOLD) % 16;
        gain = random_range(0, 3);
        old_value = thresholds[address - ADDR_THRESHOLD];
        new_value = 12'(random_range(2, 4095));
        if (new_value == old_value) new_value ^= 12'h1;
        thresholds[address - ADDR_THRESHOLD] = new_value;

        // Just below the higher threshold, a hit against the lower only
        energy = 14'(pedestals[pedestal_address(link, channel, gain)]) + 14'((old_value > new_value) ? old_value : new_value) - 14'd1;
      end
      for (int w = 0; w < 16; w++) forced_word[16 * crossing + w] = '0;
      forced_word[16 * crossing + 4 * link + j][16 * (channel % 4) +: 16] = {2'(gain), energy};
      write_register_at(crossing, j, address, {4'(random_range(0, 15)), new_value});
      word += 9;
    end
    wait_config_done();
  endtask

  // Resets at their minimum length

  // The first reset of the reset runs falls on the start state, with no reset
  // before it, and holds every reset for exactly its minimum: three core
  // edges, and for each link three edges of its clock and three core edges.
  //
  // A register with an asynchronous reset is cleared in Verilator only on an
  // edge of its reset net, and a reset synchronizer whose second stage starts
  // low gives its net none. test_mode is therefore held high across the fall,
  // so that every reset net follows its pin, and is low again long before
  // the first clock edge.
  task automatic power_up_at_minimum();
    test_mode = 1'b1;
    #(0.5);
    core_rst_n = 1'b0;
    link_rst_n = 4'h0;
    epoch_active = 1'b0;
    core_fall_cycle = cycle;
    for (int link = 0; link < 4; link++) begin
      link_in_reset[link] = 1'b1;
      link_fall[link] = now_cycles();
      link_fall_edges[link] = link_edges[link];
      link_fall_cycle[link] = cycle;
    end
    #(0.5);
    test_mode = 1'b0;
    judging = 1'b1;
    release_all_exactly();
  endtask

  // Core and links released side by side, each after exactly its minimum
  task automatic release_all_exactly();
    fork
      begin
        wait_edge(core_fall_cycle + 3);
        wait_action($realtime + random_fraction(0.1, 1.0));
        if (cycle - core_fall_cycle != 3) bench_bug($sformatf("core reset over %0d core edges", cycle - core_fall_cycle));
        release_core_reset();
      end
      release_link_exactly(0);
      release_link_exactly(1);
      release_link_exactly(2);
      release_link_exactly(3);
    join
  endtask

  // Released after the third edge of both clocks and before the fourth of either
  task automatic release_link_exactly(int link);
    real next_core_ns;
    real next_link_ns;
    while (link_edges[link] - link_fall_edges[link] < 3 || cycle - link_fall_cycle[link] < 3) #(0.05);
    next_core_ns = edge_time(real'(cycle + 1));
    next_link_ns = edge_time($floor(($realtime - start_ns - link_phase[link]) / period_ns) + 1.0) + link_phase[link];
    wait_ns(time_between($realtime, (next_link_ns < next_core_ns) ? next_link_ns : next_core_ns));
    check_link_minimum(link);
    release_link_reset(link);
  endtask

  function automatic void check_link_minimum(int link);
    if (link_edges[link] - link_fall_edges[link] != 3 || cycle - link_fall_cycle[link] != 3)
      bench_bug($sformatf("link %0d reset over %0d link and %0d core edges", link,
                          link_edges[link] - link_fall_edges[link], cycle - link_fall_cycle[link]));
  endfunction

  // Where link L's rising edges fall in a core cycle, from 0 to 1
  function automatic real link_edge_fraction(int link);
    real position;
    position = link_phase[link] / period_ns;
    return position - $floor(position);
  endfunction

  // First time from at_ns on, in steps of step_ns, that is clear of every clock edge
  function automatic real clear_of_edges(real at_ns, real step_ns);
    real target;
    target = at_ns;
    while (near_clock_edge(target)) target += step_ns;
    return target;
  endfunction

  // A time clear of every clock edge, drawn between two edges
  function automatic real time_between(real low_ns, real high_ns);
    real target;
    for (int attempt = 0; attempt < 50; attempt++) begin
      target = low_ns + 0.06 + (high_ns - low_ns - 0.12) * real'($urandom_range(1000)) / 1000.0;
      if (!near_clock_edge(target)) return target;
    end
    bench_bug($sformatf("no time clear of the clock edges between %0.3f and %0.3f ns", low_ns, high_ns));
    return low_ns;
  endfunction

  function automatic void check_between(string what, real at_ns, real low_ns, real high_ns);
    if (at_ns <= low_ns + 0.05 || at_ns >= high_ns - 0.05)
      bench_bug($sformatf("%s at %0.3f ns is not between %0.3f and %0.3f ns", what, at_ns, low_ns, high_ns));
  endfunction

  // Core reset over exactly three core edges, released in cycle k of a
  // crossing (after edge S + k) just before or just after the edge of link L
  // in that cycle. It falls either just after a core edge, so that the outputs
  // are judged at a falling edge before the first edge in reset, or just
  // before the first edge in reset. With hold_strobe the strobe stays low
  // from the fall for about ten crossings.
  task automatic core_reset_at_minimum(int release_phase, int link, bit after_link_edge, bit fall_late, bit hold_strobe);
    int third;
    real fall_ns;
    real link_edge_ns;
    real rise_ns;
    third = cycle + 4;
    while (third % 4 != release_phase) third++;
    if (fall_late) fall_ns = clear_of_edges(edge_time(real'(third - 2)) - 0.1, -0.07);
    else fall_ns = clear_of_edges(edge_time(real'(third - 3)) + 0.1, 0.07);
    check_between("core reset fall", fall_ns, edge_time(real'(third - 3)), edge_time(real'(third - 2)));
    link_edge_ns = edge_time(real'(third) + link_edge_fraction(link));
    if (after_link_edge) rise_ns = clear_of_edges(link_edge_ns + 0.1, 0.07);
    else rise_ns = clear_of_edges(link_edge_ns - 0.1, -0.07);
    check_between("core reset release", rise_ns, edge_time(real'(third)), edge_time(real'(third + 1)));

    wait_ns(fall_ns);
    assert_core_reset();
    if (hold_strobe)
      for (int e = third - 1; e < third + 41; e++)
        if (e % 4 == 0) flip_strobe(e);
    wait_ns(rise_ns);
    if (cycle - core_fall_cycle != 3) bench_bug($sformatf("core reset over %0d core edges", cycle - core_fall_cycle));
    release_core_reset();
  endtask

  // Link L's reset over exactly three edges of its clock and three core
  // edges, released in cycle k of a crossing (after edge S + k) just before
  // or just after the link's own edge in that cycle. The core side's
  // synchronizer takes the release at the next core edge either way, and the
  // link side's at that link edge or one link period later. Before the link
  // edge, the pulse holds the link edges that precede the three core edges,
  // and after it, those that follow the first of them.
  task automatic link_reset_at_minimum(int link, int release_phase, bit after_link_edge);
    int third;
    int first_word;
    real fraction;
    real link_edge_ns;
    real fall_ns;
    real rise_ns;
    logic [35:0] packet;
    third = cycle + 14;
    while (third % 4 != release_phase) third++;
    fraction = link_edge_fraction(link);
    link_edge_ns = edge_time(real'(third) + fraction);
    if (after_link_edge) begin
      fall_ns = time_between(edge_time(real'(third - 3) + fraction), edge_time(real'(third - 2)));
      rise_ns = clear_of_edges(link_edge_ns + 0.1, 0.07);
      check_between("link reset release", rise_ns, link_edge_ns, edge_time(real'(third + 1)));
    end else begin
      fall_ns = time_between(edge_time(real'(third - 3)), edge_time(real'(third - 3) + fraction));
      rise_ns = clear_of_edges(link_edge_ns - 0.1, -0.07);
      check_between("link reset release", rise_ns, edge_time(real'(third)), link_edge_ns);
    end

    // A link 0 packet from the first word after release
    if (link == 0) begin
      packet = make_packet(4'd1, 12'(ADDR_CONTROL), 16'h000f);
      first_word = ceil_int((rise_ns - start_ns - link_phase[0]) / period_ns) - link_offset[0];
      queue_to_word(first_word);
      for (int n = 0; n < 9; n++) begin
        queue_nibble(n == 0, packet_nibble(packet, n));
        queue_gap(1);
      end
    end

    wait_ns(fall_ns);
    assert_link_reset(link);
    wait_ns(rise_ns);
    check_link_minimum(link);
    release_link_reset(link);
  endtask

  // The deserializer locks again at another phase while the link's reset is
  // held. Its edges only ever move later, so no link clock pulse is cut short.
  // It takes as long as a turn of link_reset_at_minimum.
  task automatic relock_link(int link, real phase);
    wait_edge(cycle + 8);
    wait_action($realtime + random_fraction(0.1, 7.0));
    assert_link_reset(link);
    while (phase < link_phase[link]) begin
      phase += period_ns;
      link_offset[link]--;
    end
    link_phase[link] = phase;
    wait_edge(cycle + 5);
    release_link_at_minimum(link, 0.3);
  endtask

  // A second reset that falls in the last four cycles before the strobe at
  // which the link would align after the first. At that strobe the link is
  // still in reset or its wait has not run out, so it aligns at the first
  // crossing that the wait after the second release allows, and no error
  // bit is set. assert_link_reset refuses any fall this close to an
  // alignment, so this case cancels the alignment itself.
  task automatic reset_before_alignment(int link);
    int last;
    int aligning;
    real fall_cycle;
    link_reset_at_minimum(link, random_range(0, 3), random_range(0, 1) == 1);
    last = timeline[link].size() - 1;
    if (!timeline[link].event_valid[last] || timeline[link].event_low[last] != timeline[link].event_high[last])
      bench_bug($sformatf("link %0d has no firm alignment to reset before", link));
    aligning = s0 + timeline[link].event_low[last];
    wait_ns(time_between(edge_time(real'(aligning - 4)), edge_time(real'(aligning))));
    fall_cycle = now_cycles();
    link_rst_n[link] = 1'b0;
    link_in_reset[link] = 1'b1;
    link_fall[link] = fall_cycle;
    link_fall_edges[link] = link_edges[link];
    link_fall_cycle[link] = cycle;
    timeline[link].cancel_after(floor_int(fall_cycle) - s0 - TABLE_EDGE);
    release_link_exactly(link);
  endtask

  task automatic test_core_reset();
    int order [$];
    int release_phase;
    logic [35:0] packet;
    random_phases();
    counter_reset_rate = 8;
    power_up_at_minimum();
    wait_edge(s0 + 8);
    random_configuration(20, 1'b0);
    wait_config_done();
    wait_frames_checked(4);

    // Mid-traffic, released once in each cycle of a crossing
    order = '{0, 1, 2, 3};
    order.shuffle();
    foreach (order[e]) begin
      release_phase = order[e];

      // A packet open when the reset hits
      packet = make_packet(4'd1, 12'(ADDR_CONTROL), 16'h000f);
      for (int i = 0; i < 5; i++) queue_nibble(i == 0, packet_nibble(packet, i));
      wait_config_done();
      wait_edge(cycle + random_range(0, 3));
      core_reset_at_minimum(release_phase, random_range(0, 3), release_phase % 2 == 1, release_phase / 2 == 1, 1'b0);

      // Access in the first cycle after release
      pulse_counter_reset(cycle + 1);
      wait_edge(s0 + 20);
      for (int i = 5; i < 9; i++) queue_nibble(1'b0, packet_nibble(packet, i));
      random_configuration(8, 1'b0);
      write_register(ADDR_READBACK, (e == 2) ? 16'(ADDR_COUNTS) : 16'h0400 | 16'(ADDR_COUNTS));
      wait_frames_checked(6);
    end
    wait_frames_checked(10);
    late_first_strobe();
  endtask

  // Core resets with the first strobe about ten crossings late, released in
  // each of the four cycles of a crossing, each on the other side of its link
  // edge and with the other fall than the mid-traffic reset of that cycle. A
  // link aligns only at a crossing, so none may align before S_0, and one that
  // did would fail the check on its next marker. Every link aligns at crossing
  // 0 with its error bit clear.
  task automatic late_first_strobe();
    int order [$];
    order = '{0, 1, 2, 3};
    order.shuffle();
    foreach (order[e]) begin
      wait_edge(cycle + random_range(0, 3));
      core_reset_at_minimum(order[e], random_range(0, 3), order[e] % 2 == 0, order[e] / 2 == 0, 1'b1);
      if (s0 - floor_int(core_rise) < 36) bench_bug($sformatf("first strobe %0d edges after release", s0 - floor_int(core_rise)));
      wait_frames_checked(3);
    end
  endtask

  task automatic test_link_reset();
    int order [$];
    int link;
    int release_phase;
    int release_edge;
    int first_word;
    int cases [4][$];
    int item;
    real release_cycle;
    logic [35:0] packet;

    // Every link early, so that word 0 is the older of the two alignment
    // candidates, and the four release cycles give both pointer parities.
    for (int l = 0; l < 4; l++) link_phase[l] = -random_fraction(0.3, 3.6);
    power_up_at_minimum();
    wait_edge(s0 + 8);
    random_configuration(16, 1'b0);
    write_register(ADDR_READBACK, 16'(ADDR_STATUS));
    wait_config_done();
    wait_edge(strobe_edge(GRACE_CROSSING + 2));
    for (int i = 0; i < 16; i++) order.push_back(i);
    order.shuffle();
    foreach (order[i]) begin
      link = order[i] % 4;
      release_phase = order[i] / 4;

      // Reset at a random point of a crossing, release in cycle r of a later crossing
      wait_config_done();
      wait_edge(cycle + 2);
      release_edge = cycle + 24 - (cycle % 4) + release_phase;
      release_cycle = real'(release_edge) + random_fraction(0.1, 0.9);
      if (link == 0) begin
        packet = make_packet(4'd1, 12'(ADDR_CONTROL), 16'h000f);
        first_word = ceil_int(release_cycle - link_phase[0] / period_ns) - link_offset[0];
        queue_to_word(first_word);
        for (int n = 0; n < 9; n++) begin
          queue_nibble(n == 0, packet_nibble(packet, n));
          queue_gap(1);
        end
      end
      wait_at(real'(release_edge - 8) + random_fraction(0.0, 3.9));
      assert_link_reset(link);
      wait_at(release_cycle);
      release_link_reset(link);
      wait_edge(release_edge + 20);
    end

    // Each link's reset at its minimum, released in each cycle of a crossing
    // on both sides of the link's edge, first early in its window and then,
    // after a lock at a new phase, late. Case c is cycle c mod 4, after the
    // link edge for c of 4 and above. The links take turns, so each has
    // aligned again long before its next reset.
    for (int l = 0; l < 4; l++) begin
      for (int half = 0; half < 2; half++) begin
        order = '{0, 1, 2, 3, 4, 5, 6, 7};
        order.shuffle();
        foreach (order[i]) cases[l].push_back(order[i]);
      end
    end
    for (int round = 0; round < 17; round++) begin
      for (int l = 0; l < 4; l++) begin
        if (round == 8) relock_link(l, random_fraction(0.5, 3.5));
        else begin
          item = cases[l][(round < 8) ? round : round - 1];
          link_reset_at_minimum(l, item % 4, item >= 4);
        end
      end
    end

    // Then once each, a second reset just before the realignment
    for (int l = 0; l < 4; l++) reset_before_alignment(l);
    wait_edge(cycle + 28);

    // A second reset during the alignment wait starts the wait over
    link = random_range(0, 3);
    wait_edge(cycle + 12);
    wait_action($realtime + random_fraction(0.1, 7.0));
    assert_link_reset(link);
    release_link_at_minimum(link, 0.5);
    wait_edge(cycle + 3);
    assert_link_reset(link);
    release_link_at_minimum(link, 0.5);
    write_register(ADDR_READBACK, 16'h0400 | 16'(ADDR_COUNTS));
    wait_edge(cycle + 40);
    write_register(ADDR_READBACK, 16'(ADDR_COUNTS));
    wait_config_done();
    wait_edge(cycle + 290);
  endtask

  task automatic test_resets_together();
    real fall;
    random_phases();
    power_up_at_minimum();
    for (int e = 0; e < 4; e++) begin
      wait_edge(s0 + 8);
      random_configuration(10, 1'b0);
      wait_edge(s0 + 4 * random_range(10, 20) + e);
      fall = now_cycles() + random_fraction(0.05, 0.95);
      wait_at(fall);

      // Every reset at once, each released at its minimum length
      assert_core_reset();
      for (int link = 0; link < 4; link++) assert_link_reset(link);
      release_all_exactly();
      wait_edge(s0 + 8);
      random_configuration(6, 1'b0);
      wait_frames_checked(4);
    end
    wait_frames_checked(8);
    test_mode_resets();
  endtask

  // Test mode
  //
  // With test_mode at 1 the reset synchronizers pass their pins straight
  // through, so a domain leaves reset at the rise of its pin and not two
  // edges of its clock later. For core timing the model takes such a rise as
  // one two cycles earlier. A link's write side then writes from the first
  // link edge after the rise, and only a link clock that stands still across
  // the release shows this, through the alignment rule.
  localparam real BYPASS_CYCLES = 2.0;

  // Restarts by mode, aligned at the first crossing or the next
  int restarts_first [2] = '{0, 0};
  int restarts_next [2] = '{0, 0};

  task automatic release_core_bypassed(int offset);
    int base;
    base = cycle + 1;
    while ((base + offset) % 4 != 0 || base - core_fall_cycle < 3) base++;
    wait_at(real'(base) + 0.3);
    core_rst_n = 1'b1;
    start_epoch(now_cycles() - BYPASS_CYCLES);
  endtask

  task automatic release_link_bypassed(int link);
    if (link_running[link] && link_edges[link] - link_fall_edges[link] < 3) bench_bug("link reset shorter than 3 link edges");
    if (cycle - link_fall_cycle[link] < 3) bench_bug("link reset shorter than 3 core edges");
    link_rst_n[link] = 1'b1;
    link_in_reset[link] = 1'b0;
    link_rise[link] = now_cycles() - BYPASS_CYCLES;
    register_align(link, link_rise[link]);
  endtask

  // The alignment rule at crossing N for a link clock restarted at link edge
  // restart_edge, whose write side first writes at first_write: 3 to 5
  // writes between core edges S_N - 2 and S_N + 2, and word 0 of crossing N
  // in one of the last two. A write stores the word of the link edge before
  // it, so the first write after the restart stores a word from before the
  // stop.
  function automatic bit aligns_after_restart(int link, int crossing, int restart_edge, int first_write);
    real window_start;
    real window_end;
    real at;
    int writes;
    int last;
    bit marked;
    window_start = real'(strobe_edge(crossing) - 2);
    window_end = real'(strobe_edge(crossing) + 2);
    writes = 0;
    last = first_write - 1;
    for (int k = first_write; k < first_write + 32; k++) begin
      at = real'(k) + link_phase[link] / period_ns;
      if (at - $floor(at) < 0.03 || at - $floor(at) > 0.97) bench_bug($sformatf("link %0d edge %0d too close to a core edge", link, k));
      if (at > window_end) break;
      if (at > window_start) writes++;
      last = k;
    end
    marked = 1'b0;
    for (int k = last - 1; k <= last; k++)
      if (k >= first_write && k > restart_edge && k - 1 - link_offset[link] == 4 * (s0 / 4 + crossing)) marked = 1'b1;
    return writes >= 3 && writes <= 5 && marked && link_aligned_bit[link];
  endfunction

  // Link reset with the link clock stopped before the release. Take N, the
  // first crossing that the alignment wait allows with two cycles to spare.
  // The clock starts again at its last edge before S_N - 2, or shift edges
  // later, and the rule decides between crossing N and the next.
  task automatic restart_case(int link, int shift);
    real wait_from;
    int crossing;
    int restart_edge;
    int first_write;
    wait_action($realtime + random_fraction(0.1, 7.0));
    assert_link_reset(link);
    while (link_edges[link] - link_fall_edges[link] < 3 || cycle - link_fall_cycle[link] < 3) #(0.05);
    wait_action($realtime + 0.2);
    link_running[link] = 1'b0;
    wait_action($realtime + random_fraction(0.5, 6.0));
    if (test_mode) release_link_bypassed(link);
    else release_link_reset(link);

    wait_from = (core_rise > link_rise[link]) ? core_rise : link_rise[link];
    crossing = ceil_int((wait_from + real'(ALIGN_WAIT) + 2.0 - real'(s0)) / 4.0);
    restart_edge = floor_int(real'(strobe_edge(crossing) - 2) - link_phase[link] / period_ns) + shift;
    wait_action(edge_time(real'(restart_edge)) + link_phase[link] - period_ns / 4.0);
    link_running[link] = 1'b1;

    // The synchronizer takes the first two edges unless test_mode bypasses it
    first_write = test_mode ? restart_edge : restart_edge + 2;
    if (!link_healthy(link)) bench_bug($sformatf("link %0d restarted outside its window", link));
    if (aligns_after_restart(link, crossing, restart_edge, first_write)) begin
      restarts_first[test_mode]++;
    end else begin
      crossing++;
      restarts_next[test_mode]++;
      if (!aligns_after_restart(link, crossing, restart_edge, first_write)) bench_bug("restart aligns at neither crossing");
    end
    timeline[link].add(1, 4 * crossing, 4 * crossing, strobe_edge(crossing) - 1, strobe_edge(crossing) + 10);
    wait_edge(strobe_edge(crossing) + 16);
  endtask

  // Every reset goes low, test_mode rises, and each domain leaves reset at
  // its pin. The first strobe one or two edges after the core release is
  // S_0, every link aligns at the crossing that the shorter wait allows, on
  // both sides of it, and each link restarts on both sides of the alignment
  // boundary. Full crossings only, so that a link's words show in every
  // frame. The last part returns to functional mode through a reset and
  // repeats the restarts of link 0, whose boundary lies two edges earlier.
  task automatic test_mode_resets();
    int shifts [$];
    int crossing;
    occupancy_weight = '{0, 0, 0, 3, 1, 0, 0};
    wait_config_done();
    wait_edge(cycle + 12);
    wait_action($realtime + random_fraction(0.1, 7.0));
    assert_core_reset();
    for (int link = 0; link < 4; link++) assert_link_reset(link);
    wait_action($realtime + random_fraction(0.1, 1.0));
    test_mode = 1'b1;
    wait_edge(core_fall_cycle + 3);
    for (int link = 0; link < 4; link++)
      while (link_edges[link] - link_fall_edges[link] < 3) #(0.05);
    release_core_bypassed(random_range(1, 2));

    // Each link 7 to 8 cycles before S_3, early enough for crossing 3 in test mode only
    for (int link = 0; link < 4; link++) begin
      wait_at(real'(strobe_edge(3)) - 7.8 + 0.2 * real'(link) + random_fraction(0.0, 0.15));
      release_link_bypassed(link);
    end
    wait_edge(strobe_edge(4) + 16);
    for (int link = 0; link < 4; link++) begin
      shifts = '{0, 1, 2, 3};
      shifts.shuffle();
      foreach (shifts[i]) restart_case(link, shifts[i]);
    end

    // Released 5 to 6 cycles before S_M, so each link waits for the next crossing
    for (int link = 0; link < 4; link++) begin
      wait_action($realtime + random_fraction(0.1, 7.0));
      assert_link_reset(link);
      crossing = (cycle + 12 - s0) / 4 + 1;
      wait_at(real'(strobe_edge(crossing)) - 6.0 + random_fraction(0.2, 0.8));
      release_link_bypassed(link);
      wait_edge(strobe_edge(crossing + 1) + 16);
    end
    wait_frames_checked((cycle - s0) / 4 + 1);

    // Back to functional mode
    wait_action($realtime + random_fraction(0.1, 7.0));
    assert_core_reset();
    for (int link = 0; link < 4; link++) assert_link_reset(link);
    wait_action($realtime + random_fraction(0.1, 1.0));
    test_mode = 1'b0;
    fork
      begin
        wait_edge(core_fall_cycle + 3);
        wait_action($realtime + random_fraction(0.1, 1.0));
        release_core_reset();
      end
      release_link_at_minimum(0, random_fraction(0.1, 1.0));
      release_link_at_minimum(1, random_fraction(0.1, 1.0));
      release_link_at_minimum(2, random_fraction(0.1, 1.0));
      release_link_at_minimum(3, random_fraction(0.1, 1.0));
    join
    wait_edge(s0 + 40);
    shifts = '{0, 1, 2, 3};
    shifts.shuffle();
    foreach (shifts[i]) restart_case(0, shifts[i]);
    wait_frames_checked((cycle - s0) / 4 + 1);
    $display("tpg_tb: link restarts aligned at the first crossing or the next, %0d and %0d in test mode, %0d and %0d in functional mode",
             restarts_first[1], restarts_next[1], restarts_first[0], restarts_next[0]);
    foreach (restarts_first[mode])
      if (restarts_first[mode] == 0 || restarts_next[mode] == 0) bench_bug("link restarts on one side of the boundary only");
  endtask

  task automatic test_window_edges();
    link_phase = '{-3.75, 3.75, 1.9, -1.9};
    link_offset = '{0, 0, 1, -1};
    power_up(random_range(1, 4));
    wait_edge(s0 + 8);
    random_configuration(20, 1'b0);
    write_register(ADDR_READBACK, 16'(ADDR_STATUS));
    wait_config_done();
    wait_frames_checked(68);
  endtask

  task automatic test_grace();
    link_phase = '{3.75, -3.75, 1.0, random_fraction(-3.5, 3.5)};
    link_running[2] = 1'b0;
    link_aligned_bit[3] = 1'b0;
    power_up(random_range(1, 4));
    wait_edge(s0 + 8);
    write_register(ADDR_READBACK, 16'(ADDR_STATUS));
    random_configuration(10, 1'b0);
    wait_frames_checked(6);

    // Again after a core reset alone
    wait_action($realtime + random_fraction(0.1, 7.0));
    assert_core_reset();
    release_core_with_strobe_at(random_range(1, 4));
    wait_edge(s0 + 8);
    write_register(ADDR_READBACK, 16'(ADDR_STATUS));
    wait_frames_checked(20);
  endtask

  task automatic test_faults();
    real stopped;
    random_phases();
    link_phase[2] = -2.0;
    link_phase[3] = 2.0;
    power_up(random_range(1, 4));
    wait_edge(s0 + 8);
    random_configuration(16, 1'b0);
    write_register(ADDR_READBACK, 16'(ADDR_STATUS));
    wait_config_done();
    wait_edge(strobe_edge(GRACE_CROSSING + 2));

    // Link 1 clock stops in the middle of a crossing, then runs again
    wait_at(real'(strobe_edge((cycle - s0) / 4 + 1)) + random_fraction(1.2, 2.8));
    stopped = now_cycles();
    stop_link_clock(1);
    wait_edge(cycle + 40);
    restart_link_clock(1, stopped);
    wait_edge(cycle + 40);

    // Link 2 drops a word and link 3 repeats one; neither is inside its window afterwards
    slip_link(2, -1);
    wait_edge(cycle + 13);
    slip_link(3, 1);
    wait_edge(cycle + 20);

    // Link 0 clock stops with a packet open
    write_register(ADDR_READBACK, 16'h0400 | 16'(ADDR_COUNTS));
    for (int i = 0; i < 4; i++) queue_nibble(i == 0, packet_nibble(make_packet(4'd1, 12'(ADDR_CONTROL), 16'h3), i));
    wait_config_done();
    wait_action($realtime + random_fraction(0.1, 7.0));
    stopped = now_cycles();
    stop_link_clock(0);
    wait_edge(cycle + 40);
    restart_link_clock(0, stopped);
    wait_edge(cycle + 48);
    write_register(ADDR_TOWER_SHIFT, 16'h1);

    // Links 2 and 3 back in their windows through a link reset
    for (int link = 2; link < 4; link++) begin
      wait_action($realtime + random_fraction(0.1, 7.0));
      assert_link_reset(link);
      link_offset[link] = 0;
      release_link_at_minimum(link, 0.3);
    end

    // Long stops on links 2 and 3, over several alignment attempts
    wait_edge(cycle + 40);
    for (int link = 2; link < 4; link++) begin
      wait_action($realtime + random_fraction(0.1, 7.0));
      stopped = now_cycles();
      stop_link_clock(link);
      wait_edge(cycle + 36);
      restart_link_clock(link, stopped);
      wait_edge(cycle + 40);
    end
    wait_config_done();
    wait_edge(cycle + 300);
  endtask

  task automatic test_link_checks();
    int order [$];

    // Every link early, so that a burst of extra edges fits between two
    // core edges. The phases keep those edges 75 ps clear of any core edge.
    link_phase = '{-0.675, -2.175, -1.425, -2.925};

    // Only full and saturated crossings, so that every zeroed word shows in
    // its tower even after the sticky error bit is set
    occupancy_weight = '{0, 0, 0, 3, 1, 0, 0};
    power_up(random_range(1, 4));
    wait_edge(s0 + 8);
    random_configuration(16, 1'b0);
    write_register(ADDR_READBACK, 16'(ADDR_STATUS));
    wait_config_done();
    wait_edge(strobe_edge(GRACE_CROSSING + 2));

    // Link 2 holds two edges across the boundary of two pointer windows,
    // which passes every check
    hold_across_windows(2, (cycle - s0) / 4 + 2);
    wait_edge(cycle + 40);

    // Two crossings repeated after each word of a crossing, then a held clock
    for (int link = 0; link < 4; link++) begin
      order = '{0, 1, 2, 3};
      order.shuffle();
      foreach (order[i]) begin
        repeat_link_words(link, order[i]);
        wait_edge(cycle + 40);
      end
      hold_link_clock(link);
      wait_edge(cycle + 60);
    end
    wait_edge(cycle + 290);
  endtask

  task automatic test_counter_reset();
    int base;
    counter_reset_rate = 0;
    random_phases();
    power_up(random_range(1, 4));
    base = s0;
    pulse_counter_reset(base);
    pulse_counter_reset(base + 4 * 5);
    pulse_counter_reset(base + 4 * 9 + 1);
    pulse_counter_reset(base + 4 * 13 + 2);
    pulse_counter_reset(base + 4 * 13 + 3);
    for (int e = base + 4 * 20 + 3; e <= base + 4 * 21 + 2; e++) pulse_counter_reset(e);
    pulse_counter_reset(base + 4 * 30 + 1);
    pulse_counter_reset(base + 4 * 30 + 4);
    pulse_counter_reset(base + 4 * 62 + 2);
    pulse_counter_reset(base + 4 * 64);
    pulse_counter_reset(base + 4 * 96 + 3);
    pulse_counter_reset(base + 4 * 126 + 1);
    pulse_counter_reset(base + 4 * 127 + 4);
    for (int i = 0; i < 12; i++) pulse_counter_reset(base + random_range(0, 4 * 140));
    wait_edge(s0 + 8);
    random_configuration(20, 1'b0);
    wait_frames_checked(134);
  endtask

  // Run

  initial begin
    regs = new();
    decoder = new();
    stamps = new();
    strobe_error = new();
    foreach (timeline[link]) begin
      timeline[link] = new();
      link_error[link] = new();
      link_phase[link] = 0.5;
      link_offset[link] = 0;
      link_running[link] = 1'b1;
      link_aligned_bit[link] = 1'b1;
      link_edges[link] = 0;
      link_hold[link] = 0;
      link_catch_up[link] = 0;
      link_repeat[link] = 0;
      link_in_reset[link] = 1'b0;
      link_fall[link] = 0.0;
      link_rise[link] = 0.0;
      link_fall_edges[link] = 0;
      link_fall_cycle[link] = 0;
      link_data[link] = '0;
    end
    foreach (counter_reset_seen[n]) counter_reset_seen[n] = 1'b0;
    occupancy_weight = '{2, 2, 2, 1, 1, 6, 4};

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    $display("tpg_tb: test %s, seed %0d, period %0.3f ns, %0d hit slots", test_name, seed, period_ns, SLOTS);

    for (int g = 0; g <= 2; g++) generate_crossing(g);
    case (test_name)
      "configuration": watchdog_cycles = 16000;
      default: watchdog_cycles = 4000;
    endcase

    fork
      run_link_clock(0);
      run_link_clock(1);
      run_link_clock(2);
      run_link_clock(3);
      begin
        #(edge_time(real'(watchdog_cycles)));
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "configuration": test_configuration();
      "core_reset": test_core_reset();
      "link_reset": test_link_reset();
      "resets_together": test_resets_together();
      "window_edges": test_window_edges();
      "grace": test_grace();
      "faults": test_faults();
      "counter_reset": test_counter_reset();
      "link_checks": test_link_checks();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (frames_checked == 0) fail("no frame was checked");
    if (frame_gaps > 0) $display("FIGURE cycles_per_frame %0.1f", real'(frame_gap_sum) / real'(frame_gaps));
    if (latency_max >= 0) begin
      $display("FIGURE frame_latency_cycles %0d", latency_max);
      $display("FIGURE frame_latency_spread_cycles %0d", latency_max - latency_min);
    end
    check_ownership();
    $display("tpg_tb: %0d frames checked over %0d core cycles, %0d epochs", frames_checked, cycle, epochs);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
