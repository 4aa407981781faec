// Moves one link's words onto the core clock through eight entries that the
// link clock writes in turn, each tagged with a 2-bit count of crossing markers.
// The core side samples the Gray write pointer through a synchronizer, picks
// word 0 among the two entries written last when a crossing allows alignment,
// and from then on reads one entry per cycle, checking marker, tag and pointer
// advance on every word. A failed check zeroes the link until it aligns again.
module elastic_buffer (
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic [71:0] word_in,

  input  logic        clock,
  input  logic        reset_n,
  input  logic        link_reset_n,
  input  logic        crossing_pulse,
  input  logic [4:0]  crossing_index,
  input  logic        running,

  output logic [63:0] word_out,
  output logic        word_good,
  output logic        config_start,
  output logic        config_valid,
  output logic [3:0]  config_nibble,
  output logic        aligned,
  output logic        link_error
);

  localparam int MARKER = 64;
  localparam int LINK_ALIGNED = 65;
  localparam logic [3:0] WAIT_DONE = 4'd12;

  // write side, link clock

  logic [2:0]        write_address;
  logic [2:0]        write_gray;
  logic [1:0]        write_tag;
  logic [7:0][73:0]  entries;

  logic [2:0] next_address;
  logic [1:0] next_tag;

  assign next_address = write_address + 3'd1;
  assign next_tag = word_in[MARKER] ? write_tag + 2'd1 : write_tag;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_address <= '0;
      write_gray <= '0;
      write_tag <= '0;
    end else begin
      write_address <= next_address;
      write_gray <= next_address ^ (next_address >> 1);
      write_tag <= next_tag;
    end
  end

  // entry array
  for (genvar entry = 0; entry < 8; entry++) begin : entry_row
    always_ff @(posedge write_clock or negedge write_reset_n) begin
      if (!write_reset_n) begin
        entries[entry] <= '0;
      end else if (write_address == 3'(entry)) begin
        entries[entry] <= {next_tag, word_in};
      end
    end
  end

  // read side, core clock

  // A link reset clears the read side with the write side.
  logic side_reset_n;

  assign side_reset_n = reset_n & link_reset_n;

  // pointer crossing
  logic [2:0] synced_gray;
  logic [2:0] write_position;

  sync_cell #(
    .WIDTH (3)
  ) pointer_sync (
    .clock    (clock),
    .reset_n  (side_reset_n),
    .data_in  (write_gray),
    .data_out (synced_gray)
  );

  assign write_position[2] = synced_gray[2];
  assign write_position[1] = synced_gray[2] ^ synced_gray[1];
  assign write_position[0] = synced_gray[2] ^ synced_gray[1] ^ synced_gray[0];

  // Crossing phase, k mod 4 in the cycle after edge S+k. It runs on the core
  // reset alone so that it stays in step through a link reset.
  logic [1:0] phase;
  logic       word_zero;
  logic       grace_check;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= '0;
      word_zero <= 1'b0;
      grace_check <= 1'b0;
    end else begin
      phase <= crossing_pulse ? 2'd1 : phase + 2'd1;
      // word 0 in the read register
      word_zero <= running && phase == 2'd1;
      if (crossing_pulse) begin
        // The pulse of crossing 17 comes two cycles before word 0 of
        // crossing 16 reaches the read register, and the flag it loads
        // covers that cycle.
        grace_check <= crossing_index == 5'd17;
      end
    end
  end

  // pointer history, four cycles deep
  logic [3:0][2:0] position_history;

  always_ff @(posedge clock or negedge side_reset_n) begin
    if (!side_reset_n) begin
      position_history <= '0;
    end else begin
      position_history <= {position_history[2:0], write_position};
    end
  end

  // Candidate capture. This register and the read register are the only
  // loads of the entry array, each a plain mux selected from the
  // synchronized pointer, so an entry is read only after its write.
  logic [2:0] newest_entry;
  logic [2:0] older_entry;
  logic [2:0] advance;

  assign newest_entry = write_position - 3'd1;
  assign older_entry = write_position - 3'd2;
  assign advance = write_position - position_history[3];

  logic [7:0][3:0] entry_sideband;
  logic [3:0]      newest_sideband;
  logic [3:0]      older_sideband;
  logic [2:0]      candidate_position;
  logic            advance_ok;

  for (genvar entry = 0; entry < 8; entry++) begin : sideband
    assign entry_sideband[entry] = {entries[entry][73:72], entries[entry][LINK_ALIGNED:MARKER]};
  end

  always_ff @(posedge clock or negedge side_reset_n) begin
    if (!side_reset_n) begin
      newest_sideband <= '0;
      older_sideband <= '0;
      candidate_position <= '0;
      advance_ok <= 1'b0;
    end else begin
      newest_sideband <= entry_sideband[newest_entry];
      older_sideband <= entry_sideband[older_entry];
      candidate_position <= write_position;
      advance_ok <= advance >= 3'd3 && advance <= 3'd5;
    end
  end

  // alignment decision, cycle after S+4
  logic       newest_marked;
  logic       older_marked;
  logic [2:0] candidate_entry;
  logic [1:0] candidate_tag;
  logic       decision_point;
  logic       align_now;

  logic       pending;
  logic       locked;
  logic [3:0] wait_count;

  assign newest_marked = &newest_sideband[1:0];
  assign older_marked = &older_sideband[1:0];
  assign candidate_entry = newest_marked ? candidate_position - 3'd1 : candidate_position - 3'd2;
  assign candidate_tag = newest_marked ? newest_sideband[3:2] : older_sideband[3:2];
  assign decision_point = running && phase == 2'd0;
  assign align_now = decision_point && !locked && !pending && wait_count == WAIT_DONE && (newest_marked || older_marked) && advance_ok;

  // read register
  logic [2:0]  read_pointer;
  logic [73:0] read_word;

  always_ff @(posedge clock or negedge side_reset_n) begin
    if (!side_reset_n) begin
      read_pointer <= '0;
      read_word <= '0;
    end else begin
      read_pointer <= align_now ? candidate_entry : read_pointer + 3'd1;
      read_word <= entries[read_pointer];
    end
  end

  // word checks, word 0 in the cycle after S+6
  logic [1:0] tag_reference;
  logic       crossing_advance_ok;
  logic [1:0] read_tag;
  logic       word_zero_ok;
  logic       later_word_ok;
  logic       check_ok;
  logic       check_failed;

  assign read_tag = read_word[73:72];
  assign word_zero_ok = read_word[MARKER] && read_word[LINK_ALIGNED] && read_tag == tag_reference + 2'd1 && crossing_advance_ok;
  assign later_word_ok = !read_word[MARKER] && read_tag == tag_reference;
  assign check_ok = word_zero ? word_zero_ok : later_word_ok;
  assign word_good = locked && check_ok;
  assign check_failed = locked && !check_ok;

  // alignment state
  always_ff @(posedge clock or negedge side_reset_n) begin
    if (!side_reset_n) begin
      pending <= 1'b0;
      locked <= 1'b0;
      tag_reference <= '0;
      crossing_advance_ok <= 1'b0;
      wait_count <= 4'd1;
    end else begin
      pending <= align_now;

      if (pending) begin
        locked <= 1'b1;
      end else if (check_failed) begin
        locked <= 1'b0;
      end

      if (align_now) begin
        tag_reference <= candidate_tag - 2'd1;
      end else if (word_zero && locked) begin
        tag_reference <= read_tag;
      end

      if (decision_point) begin
        crossing_advance_ok <= advance_ok;
      end

      // The wait counts edges since the failing word's load, or since the
      // reset synchronizer's first stage saw the release, which is why it
      // leaves reset at 1. A count of 12 in the cycle after S+4 means that
      // S came at least 8 cycles after the event.
      if (check_failed) begin
        wait_count <= 4'd1;
      end else if (wait_count != WAIT_DONE) begin
        wait_count <= wait_count + 4'd1;
      end
    end
  end

  // error bit
  // Any loss of alignment after a first lock is an error. The link reset
  // clears the lock asynchronously, so the error sets in the next cycle
  // whatever that reset's timing, and it is kept through link resets.
  logic ever_aligned;
  logic grace_failed;

  assign grace_failed = grace_check && word_zero && !word_good;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ever_aligned <= 1'b0;
      link_error <= 1'b0;
    end else begin
      ever_aligned <= ever_aligned || locked;
      if (check_failed || grace_failed || (ever_aligned && !locked)) begin
        link_error <= 1'b1;
      end
    end
  end

  // outputs
  assign word_out = read_word[63:0] & {64{word_good}};
  assign config_start = read_word[66] && word_good;
  assign config_valid = read_word[67] && word_good;
  assign config_nibble = read_word[71:68] & {4{word_good}};
  assign aligned = locked;

endmodule
