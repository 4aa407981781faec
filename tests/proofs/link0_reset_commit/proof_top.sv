// The whole block with link 0 running on free words and links 1 to 3 held
// in reset. The core clock toggles on every solver step, link0_rst_n rises
// once after power-up and falls once between two core edges, and
// clear_loads.py gives every load of a signal that the fall clears its own
// old or new value at the next edge, and in the late tasks lets each bit
// that such a load took while it changed settle late for the loads at the
// edge after. With CORE_CLEAR the core copy of the link reset also clears
// the buffer's core side half a cycle after its own edge, and the loads of
// that clear get the same choice at the edge after. At every core edge, a
// table row or register changes only with a step of the accepted count,
// and then to the whole value of the packet that the decoder held before
// the edge. With WORD_CHECKS a packet is also committed after the fall only
// from a word that reads as written before it.
module proof_top (
  input logic [71:0] link0_data,
  input logic        link0_rst_n,
  input logic        core_rst_n,
  input logic        crossing_strobe
);

  // State kept on the solver's step: the core clock, the power-up step, the
  // pin one step before, the fall, the packet open at the fall, the
  // decoder's accept one step before, the fall one step before and the
  // core copy of the link reset one step before
  logic [7:0] step_state;
  logic [7:0] step_next;
  logic       core_clk;
  logic       powered;
  logic       pin_before;
  logic       fallen;
  logic       open_at_fall;
  logic       accept_before;
  logic       landed_before;

  step_delay step_history (
    .d (step_next),
    .q (step_state)
  );

  assign core_clk = step_state[0];
  assign powered = step_state[1];
  assign pin_before = step_state[2];
  assign fallen = step_state[3];
  assign open_at_fall = step_state[4];
  assign accept_before = step_state[5];
  assign landed_before = step_state[6];

  // Link 0 runs at the core period, in step with the core clock or half a
  // period off, as the solver picks once.
  logic [7:0] choices;
  logic       link_phase;
  logic       link0_clk;

  free_constant choice_source (
    .value (choices)
  );

  assign link_phase = choices[0];
  assign link0_clk = core_clk ^ link_phase;

  // The bad variant runs in test mode, where the core copy of the link
  // reset follows the pin without a synchronizer.
  logic test_mode;

`ifdef TEST_MODE
  assign test_mode = 1'b1;
`else
  assign test_mode = 1'b0;
`endif

  logic [11:0]  scan_out;
  logic [127:0] frame_data;
  logic         frame_valid;
  logic         frame_start;

  tpg_top u_top (
    .link0_data      (link0_data),
    .link1_data      ('0),
    .link2_data      ('0),
    .link3_data      ('0),
    .link0_clk       (link0_clk),
    .link1_clk       (1'b0),
    .link2_clk       (1'b0),
    .link3_clk       (1'b0),
    .link0_rst_n     (link0_rst_n),
    .link1_rst_n     (1'b0),
    .link2_rst_n     (1'b0),
    .link3_rst_n     (1'b0),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .crossing_strobe (crossing_strobe),
    .counter_reset   (1'b0),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .frame_data      (frame_data),
    .frame_valid     (frame_valid),
    .frame_start     (frame_start)
  );

  // power-up
  always_comb begin
    if (!powered) begin
      assume (!core_rst_n && !link0_rst_n);
    end else begin
      assume (core_rst_n);
    end
  end

  // the link reset's fall
  (* keep *) logic clear_landed;

  assign clear_landed = pin_before && !link0_rst_n;

  // The pin falls once, between edges, and stays low.
  always_comb begin
    assume (!(fallen && link0_rst_n));
    assume (!(clear_landed && core_clk));
  end

  // One task holds the fall to the cycle in which the check nibble of an
  // accepted packet sits in the buffer's read register.
`ifdef AT_CHECK_NIBBLE
  always_comb begin
    if (clear_landed) begin
      assume (accept_before);
    end
  end
`endif

  // core edges since the fall
  logic [7:0] edges_after;
  logic [7:0] edges_next;

  assign edges_next = (fallen && core_clk && edges_after != 8'd15) ? edges_after + 8'd1 : edges_after;

  step_delay edge_count (
    .d (edges_next),
    .q (edges_after)
  );

  // the decoder as seen from outside
  logic [7:0]  accepted;
  logic [7:0]  rejected;
  logic [9:0]  address;
  logic [15:0] data;
  logic        packet_open;
  logic [11:0] gain_shifts;
  logic [2:0]  tower_shift;
  logic [3:0]  channel_mask;
  logic [10:0] readback_select;
  logic [11:0] stamp_preset;

  assign accepted = u_top.u_config_decoder.accepted_count;
  assign rejected = u_top.u_config_decoder.rejected_count;
  assign address = u_top.u_config_decoder.address[9:0];
  assign data = u_top.u_config_decoder.data;
  assign packet_open = u_top.u_config_decoder.packet_open;
  assign gain_shifts = u_top.u_config_decoder.gain_shifts;
  assign tower_shift = u_top.u_config_decoder.tower_shift;
  assign channel_mask = u_top.u_config_decoder.channel_mask;
  assign readback_select = u_top.u_config_decoder.readback_select;
  assign stamp_preset = u_top.u_config_decoder.stamp_preset;

  // The core copy as the buffer's core side sees it. clear_loads.py delays
  // stage2 by one solver step for its readers, so this clear lands in the
  // low half of the cycle after the edge that sets stage2.
  logic core_copy_n;
  logic core_copy_before;

`ifdef CORE_CLEAR
  assign core_copy_n = u_top.link_core_reset_n[0];
`else
  assign core_copy_n = 1'b1;
`endif

  assign core_copy_before = step_state[7];

  (* keep *) logic core_clear_landed;

  assign core_clear_landed = core_copy_before && !core_copy_n;

  // step state, next step
  assign step_next = {core_copy_n, clear_landed, u_top.u_config_decoder.accept, clear_landed ? packet_open : open_at_fall,
                      fallen || clear_landed, link0_rst_n, 1'b1, !core_clk};

  // One row of link 0's table stands for all 80, which are two generate
  // loops and differ only in the address they decode. Pedestal row 5
  // (address 0x005) is watched, or threshold row 15 (address 0x10F) in the
  // second pass task. With all 80 rows watched the proof does not finish in
  // five minutes.
  logic [9:0]  watched_address;
  logic [11:0] row_value;

`ifdef THRESHOLD_ROW
  assign watched_address = 10'h10f;
  assign row_value = u_top.u_calibration_table_0.threshold_rows[15];
`else
  assign watched_address = 10'h005;
  assign row_value = u_top.u_calibration_table_0.pedestal_rows[5];
`endif

  // everything above as it was one step before, which is before the edge
  logic [127:0] observed;
  logic [127:0] observed_before;

  assign observed = {31'd0, packet_open, row_value, stamp_preset, readback_select, channel_mask,
                     tower_shift, gain_shifts, data, address, rejected, accepted};

  step_delay_wide observed_history (
    .d (observed),
    .q (observed_before)
  );

  logic [7:0]  accepted_before;
  logic [7:0]  rejected_before;
  logic [9:0]  address_before;
  logic [15:0] data_before;
  logic [11:0] gain_shifts_before;
  logic [2:0]  tower_shift_before;
  logic [3:0]  channel_mask_before;
  logic [10:0] readback_select_before;
  logic [11:0] stamp_preset_before;
  logic [11:0] row_before;

  assign {row_before, stamp_preset_before, readback_select_before, channel_mask_before,
          tower_shift_before, gain_shifts_before, data_before, address_before,
          rejected_before, accepted_before} = observed_before[95:0];

  // what the edge may do
  logic [7:0] accepted_step;
  logic [7:0] rejected_step;
  logic       commit;

  assign accepted_step = accepted - accepted_before;
  assign rejected_step = rejected - rejected_before;
  assign commit = accepted_step == 8'd1;

  // A row or register loads at an edge only with a step of the accepted
  // count, and then the whole data of the packet held before the edge.
  logic [11:0] expected_row;
  logic [11:0] expected_gain_shifts;
  logic [2:0]  expected_tower_shift;
  logic [3:0]  expected_channel_mask;
  logic [10:0] expected_readback_select;
  logic [11:0] expected_stamp_preset;

  assign expected_row = (commit && address_before == watched_address) ? data_before[11:0] : row_before;
  assign expected_gain_shifts = (commit && address_before == 10'h140) ? data_before[11:0] : gain_shifts_before;
  assign expected_tower_shift = (commit && address_before == 10'h141) ? data_before[2:0] : tower_shift_before;
  assign expected_channel_mask = (commit && address_before == 10'h142) ? data_before[3:0] : channel_mask_before;
  assign expected_readback_select = (commit && address_before == 10'h143) ? data_before[10:0] : readback_select_before;
  assign expected_stamp_preset = (commit && address_before == 10'h146) ? data_before[11:0] : stamp_preset_before;

  // edge checks, from the first edge after power-up
  always_comb begin
    if (powered && core_clk) begin
      a_counted_once: assert (accepted_step <= 8'd1 && rejected_step <= 8'd1 && !(commit && rejected_step != 8'd0));
      a_row_whole: assert (row_value == expected_row);
      a_registers_whole: assert (gain_shifts == expected_gain_shifts
                                 && tower_shift == expected_tower_shift
                                 && channel_mask == expected_channel_mask
                                 && readback_select == expected_readback_select
                                 && stamp_preset == expected_stamp_preset);
      a_commit_closes: assert (!(commit && packet_open));
    end
  end

  // The fall lands before the edge that commits a packet to the watched row,
  // and the row takes it whole.
  always_comb begin
    c_commit_at_fall: cover (landed_before && commit && address_before == watched_address && row_value != row_before);
  end

  // Counts when the pin fell, and whether a packet was open then
  logic [15:0] counts_at_fall;
  logic [7:0]  accepted_since;
  logic [7:0]  rejected_since;

  step_delay counts_accepted (
    .d (clear_landed ? accepted : counts_at_fall[7:0]),
    .q (counts_at_fall[7:0])
  );

  step_delay counts_rejected (
    .d (clear_landed ? rejected : counts_at_fall[15:8]),
    .q (counts_at_fall[15:8])
  );

  assign accepted_since = accepted - counts_at_fall[7:0];
  assign rejected_since = rejected - counts_at_fall[15:8];

  // Eight edges cover the core copy's stages and the registered aligned
  // flag that ends an open packet. A saturated rejected count cannot show
  // the end.
  always_comb begin
    if (open_at_fall && edges_after >= 8'd8 && counts_at_fall[15:8] != 8'hff) begin
      a_packet_ended: assert (accepted_since != 8'd0 || rejected_since != 8'd0);
    end
  end

`ifdef WORD_CHECKS
  // One entry, which the solver picks once, stands for all eight. Its
  // sideband bits 73:64 as written before the fall follow the entry one
  // step late while the pin is high and hold from the landing on, so a word
  // written in the landing step does not count as written before it.
  logic [2:0] watched_entry;
  logic [9:0] watched_written;
  logic [7:0] written_state;
  logic [7:0] written_high;

  assign watched_entry = choices[3:1];

  step_delay written_low_history (
    .d (link0_rst_n ? u_top.u_elastic_buffer_0.entries[watched_entry][71:64] : watched_written[7:0]),
    .q (written_state)
  );

  step_delay written_high_history (
    .d ({6'd0, link0_rst_n ? u_top.u_elastic_buffer_0.entries[watched_entry][73:72] : watched_written[9:8]}),
    .q (written_high)
  );

  assign watched_written = {written_high[1:0], written_state};

  // Whether the read register holds a word that it loaded from the watched
  // entry. An edge loads the entry that was next one step before.
  logic       next_watched;
  logic       held_watched;
  logic       word_as_written;
  logic       start_written;
  logic [7:0] word_state;
  logic       held_watched_kept;
  logic       next_watched_before;
  logic       word_as_written_before;
  logic       start_written_before;
  logic       aligned_before;
  logic       open_before;

  assign next_watched = u_top.u_elastic_buffer_0.load_ok && u_top.u_elastic_buffer_0.read_pointer == watched_entry;
  assign held_watched = core_clk ? next_watched_before : held_watched_kept;

  // whether that word reads as written, and was written with a start bit
  assign word_as_written = !held_watched || u_top.u_elastic_buffer_0.read_word[73:64] == watched_written;
  assign start_written = held_watched && watched_written[2] && watched_written[3];

  step_delay word_history (
    .d ({3'd0, u_top.u_config_decoder.link0_aligned, start_written, word_as_written, held_watched, next_watched}),
    .q (word_state)
  );

  assign next_watched_before = word_state[0];
  assign held_watched_kept = word_state[1];
  assign word_as_written_before = word_state[2];
  assign start_written_before = word_state[3];
  assign aligned_before = word_state[4];
  assign open_before = observed_before[96];

  // From E + 1 on, every check nibble comes from a word that left the buffer
  // after the fall, and a packet is committed only when that word reads as
  // written. While the decoder still sees link 0 aligned, a word written
  // with a start bit leaves a packet open, since it either opens one or
  // carries no nibble, so the packet that was open is never completed by
  // that word's nibble.
  always_comb begin
    if (powered && core_clk && edges_after != 8'd0) begin
      a_commit_as_written: assert (!commit || word_as_written_before);
      a_start_kept: assert (!(start_written_before && aligned_before && open_before) || packet_open);
    end
  end

`ifdef WORD_LEMMAS
  // Lemmas that the solver proves along with the two checks above, which
  // it did not finish in ten minutes without them. With link 0 at the core
  // period a locked buffer reads 3 to 6 entries behind the write address,
  // and after the fall it never reads the entry that was being written
  // then. The write select holds the write address one-hot, so that entry
  // is the only one that the fall can change.
  logic [7:0] fall_state;
  logic [2:0] fall_address;
  logic [2:0] read_lag;
  logic       locked_load;

  step_delay fall_history (
    .d ({5'd0, link0_rst_n ? u_top.u_elastic_buffer_0.write_address : fall_address}),
    .q (fall_state)
  );

  assign fall_address = fall_state[2:0];
  assign read_lag = u_top.u_elastic_buffer_0.write_address - u_top.u_elastic_buffer_0.read_pointer;
  assign locked_load = u_top.u_elastic_buffer_0.side_reset_n && u_top.u_elastic_buffer_0.locked
                       && u_top.u_elastic_buffer_0.load_ok;

  always_comb begin
    if (powered) begin
      a_select_one_hot: assert (u_top.u_elastic_buffer_0.write_select
                                == (u_top.u_elastic_buffer_0.write_armed ? 8'd1 << u_top.u_elastic_buffer_0.write_address : 8'd0));
    end
    if (powered && link0_rst_n && locked_load) begin
      a_read_behind: assert (read_lag >= 3'd3 && read_lag <= 3'd6);
    end
    if ((fallen || clear_landed) && locked_load) begin
      a_read_behind_fall: assert (u_top.u_elastic_buffer_0.read_pointer != fall_address);
    end
    if ((fallen || clear_landed) && watched_entry != fall_address) begin
      a_entry_kept: assert (u_top.u_elastic_buffer_0.entries[watched_entry][73:64] == watched_written);
    end
  end
`endif
`endif

`ifdef START_COVER
  // A packet open after its eighth nibble at the fall, and the first nibble
  // of the next, a write, with its start bit in the word that leaves the
  // buffer at E
  always_comb begin
    c_start_at_fall: cover (landed_before && open_at_fall && u_top.u_config_decoder.nibble_count == 4'd8
                            && u_top.u_elastic_buffer_0.config_start && u_top.u_elastic_buffer_0.config_valid
                            && u_top.u_elastic_buffer_0.config_nibble == 4'd1);
  end
`endif

`ifdef END_LEMMAS
  // Lemmas that carry a_packet_ended. The packet open at the fall stays
  // open until a count steps. However the core copy's stages resolve at the
  // fall, the lock clears at E + 3 or in the half cycle after it, and the
  // decoder's copy of the lock by E + 5, so a packet still open is cut at
  // E + 6 and none opens after it. The count of edges steps in the step
  // after each edge, which is why the bounds are one higher.
  always_comb begin
    if (powered && fallen && open_at_fall && counts_at_fall[15:8] != 8'hff
        && accepted_since == 8'd0 && rejected_since == 8'd0) begin
      a_open_until_counted: assert (packet_open);
    end
    if (powered && fallen && edges_after >= 8'd4) begin
      a_unlocked: assert (!u_top.u_elastic_buffer_0.locked);
    end
    if (powered && fallen && edges_after >= 8'd6) begin
      a_unaligned: assert (!u_top.u_config_decoder.link0_aligned);
    end
    if (powered && fallen && edges_after >= 8'd8) begin
      a_closed: assert (!packet_open);
    end
  end
`endif

`ifdef CORE_CLEAR
  // Whether the buffer's read register, and the word, start, valid and
  // nibble that it hands the decoder and the calibration stage, were zero
  // one step before. One bit each, since whole copies of the words slow
  // the proof down.
  logic       read_word_zero;
  logic       outputs_zero;
  logic [7:0] zero_history;

  assign read_word_zero = u_top.u_elastic_buffer_0.read_word == 74'd0;
  assign outputs_zero = u_top.u_elastic_buffer_0.word_out == 64'd0 && u_top.u_elastic_buffer_0.config_nibble == 4'd0
                        && !u_top.u_elastic_buffer_0.config_valid && !u_top.u_elastic_buffer_0.config_start;

  step_delay zero_delay (
    .d ({6'd0, outputs_zero, read_word_zero}),
    .q (zero_history)
  );

  // When the core copy's clear lands, the read register already holds
  // zeros, so what the decoder and the calibration stage read from the
  // buffer is zero before and after it. Only the aligned flag and
  // word_good change, and the decoder registers the flag before its packet
  // state looks at it. One bad input leaves these two checks out, to show
  // that the commit checks alone catch it as well.
`ifndef NO_CLEAR_CHECKS
  always_comb begin
    if (core_clear_landed) begin
      a_read_word_zero: assert (zero_history[0]);
      a_clear_unseen: assert (zero_history[1] && outputs_zero);
    end
  end
`endif

  // The clear lands in an open packet on a link that was aligned up to it
  always_comb begin
    c_clear_in_packet: cover (core_clear_landed && packet_open && u_top.u_config_decoder.link0_aligned);
  end
`endif

endmodule
