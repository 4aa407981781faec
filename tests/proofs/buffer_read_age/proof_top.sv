// One elastic buffer with the link clock and the core clock free of each
// other. The harness counts, for each entry, the core edges since its last
// write, and every word that the read register loads and the RTL does not
// zero must come from an entry written at least two core edges before and
// not written again at the load's edge.
module proof_top (
  input logic        write_clock,
  input logic [71:0] word_in,
  input logic        clock,
  input logic        reset_n,
  input logic        crossing_pulse,
  input logic [4:0]  crossing_index,
  input logic        running,
  input logic        error_clear,
  input logic        load_stop
);

  // Both domains leave reset together after power-up and stay out of it.
  logic powered;
  logic write_reset_n;
  logic link_reset_n;

  assign write_reset_n = reset_n;
  assign link_reset_n = reset_n;

  logic [63:0] word_out;
  logic        word_good;
  logic        config_start;
  logic        config_valid;
  logic [3:0]  config_nibble;
  logic        aligned;
  logic        link_error;

  elastic_buffer u_buffer (
    .write_clock    (write_clock),
    .write_reset_n  (write_reset_n),
    .word_in        (word_in),
    .clock          (clock),
    .reset_n        (reset_n),
    .link_reset_n   (link_reset_n),
`ifdef RELEASE_1_4
    .load_stop      (load_stop),
`endif
    .crossing_pulse (crossing_pulse),
    .crossing_index (crossing_index),
    .running        (running),
    .error_clear    (error_clear),
    .word_out       (word_out),
    .word_good      (word_good),
    .config_start   (config_start),
    .config_valid   (config_valid),
    .config_nibble  (config_nibble),
    .aligned        (aligned),
    .link_error     (link_error)
  );

  // State kept on the solver's step: both clocks, the power-up step, a core
  // edge since the last link edge, and the pointers as they were one step
  // before
  logic [7:0] step_state;
  logic [7:0] step_next;
  logic [7:0] pointer_state;
  logic [7:0] pointer_next;
  logic       clock_before;
  logic       write_clock_before;
  logic       core_edge_seen;
  logic [2:0] write_address_before;
  logic [2:0] read_pointer_before;
  logic [7:0] select_state;
  logic [7:0] write_select_before;

  step_delay step_history (
    .d (step_next),
    .q (step_state)
  );

  step_delay pointer_history (
    .d (pointer_next),
    .q (pointer_state)
  );

  assign clock_before = step_state[0];
  assign write_clock_before = step_state[1];
  assign powered = step_state[2];
  assign core_edge_seen = step_state[3];
  assign write_address_before = pointer_state[2:0];
  assign read_pointer_before = pointer_state[5:3];

  // Release 1.4 writes the entry that its one-hot select names, and the
  // first edge after the release writes none
`ifdef RELEASE_1_4
  step_delay select_history (
    .d (u_buffer.write_select),
    .q (select_state)
  );
`else
  assign select_state = '0;
`endif
  assign write_select_before = select_state;

  logic core_edge;
  logic link_edge;

  assign core_edge = clock && !clock_before;
  assign link_edge = write_clock && !write_clock_before;

  assign step_next = {4'd0, !link_edge && (core_edge_seen || core_edge), powered || !reset_n, write_clock, clock};
  assign pointer_next = {2'd0, u_buffer.read_pointer, u_buffer.write_address};

  // power-up
  always_comb begin
    if (!powered) begin
      assume (!reset_n);
    end else begin
      assume (reset_n);
    end
  end

  // The link clock may stop, skip edges or take any phase, but it is never
  // faster than the core clock. Each link edge needs a core edge of its own
  // since the link edge before, at the same step or between. The bad variant
  // drops this, and a link that writes eight entries in two core cycles
  // overruns any gate.
`ifndef FAST_LINK
  always_comb begin
    if (link_edge) begin
      assume (core_edge_seen || core_edge);
    end
  end
`endif

  // entry written at this step
  logic [7:0] written;

  for (genvar entry = 0; entry < 8; entry++) begin : write_seen
`ifdef RELEASE_1_4
    assign written[entry] = link_edge && write_reset_n && write_select_before[entry];
`else
    assign written[entry] = link_edge && write_reset_n && write_address_before == 3'(entry);
`endif
  end

  // Core edges since each entry's last write, held at 3. Power-up counts as
  // a write, and every entry is old by the time the link can lock.
  logic [7:0][1:0] age;
  logic [7:0][1:0] age_next;

  step_delay age_history_low (
    .d (age_next[3:0]),
    .q (age[3:0])
  );

  step_delay age_history_high (
    .d (age_next[7:4]),
    .q (age[7:4])
  );

  for (genvar entry = 0; entry < 8; entry++) begin : age_count
    assign age_next[entry] = written[entry] ? 2'd0 : (core_edge && age[entry] != 2'd3) ? age[entry] + 2'd1 : age[entry];
  end

  // The read register loads entries[read_pointer] at each core edge. Release
  // 1.2 never zeroes a load, and release 1.3 keeps in read_loaded whether it
  // did. Only a locked buffer passes a word on, so a load counts as used
  // when the buffer is locked after the edge.
  logic loaded;

`ifdef RELEASE_1_2
  assign loaded = 1'b1;
`else
  assign loaded = u_buffer.read_loaded;
`endif

  always_comb begin
    if (powered && core_edge && u_buffer.locked && loaded) begin
      a_entry_old: assert (age[read_pointer_before] >= 2'd2 && !written[read_pointer_before]);
    end

    // A load that read_loaded calls unused must really be zeros.
    if (powered && core_edge && !loaded) begin
      a_unused_zero: assert (u_buffer.read_word == '0);
    end
  end

  // A used load exactly at the age limit, so the check is not empty
  always_comb begin
    c_used_at_limit: cover (powered && core_edge && u_buffer.locked && loaded && age[read_pointer_before] == 2'd2);
  end

endmodule
