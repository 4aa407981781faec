// Crossing timing and slice ownership for all four links. The first strobe
// sampled after reset starts a free-running crossing phase, and from then on
// the strobe is only checked against it. Two crossings later the slice
// sequencer starts at the SRAM pin stage: a 256-cycle window counter gives
// the address, and each window writes one bank while the other bank is read.

module slice_control (
  input  logic       clock,
  // disable iff in the assertions reads reset_n as a synchronous input
  /* verilator lint_off SYNCASYNCNET */
  input  logic       reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic       crossing_strobe,
  output logic       running,
  output logic       crossing_pulse,
  output logic [4:0] crossing_index,
  output logic       strobe_error,
  output logic [1:0] bank_write_enable,
  output logic [1:0] bank_read_enable,
  output logic [1:0] bank_memory_enable,
  output logic [7:0] slice_address,
  output logic       read_bank,
  output logic       read_word_valid,
  output logic [1:0] read_word_index,
  output logic [1:0] write_interval,
  output logic [1:0] read_interval
);

  // Strobe port register
  logic strobe_sample;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      strobe_sample <= 1'b0;
    end else begin
      strobe_sample <= crossing_strobe;
    end
  end

  // Crossing phase
  logic       started;
  logic [1:0] phase;

  assign running = started | strobe_sample;
  assign crossing_pulse = running & (phase == 2'd0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      started <= 1'b0;
      phase <= 2'd0;
    end else begin
      started <= running;
      if (running) begin
        phase <= phase + 2'd1;
      end
    end
  end

  // Crossing count, saturating
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      crossing_index <= 5'd0;
    end else if (crossing_pulse && crossing_index != 5'd31) begin
      crossing_index <= crossing_index + 5'd1;
    end
  end

  // Strobe pattern check
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      strobe_error <= 1'b0;
    end else if (started && (strobe_sample != (phase == 2'd0))) begin
      strobe_error <= 1'b1;
    end
  end

  // Window sequencer at the SRAM pin stage.
  // Word 0 of crossing N reaches the write register at S_N + 9, which is the
  // edge that closes the crossing pulse of crossing N + 2, so the first window
  // opens on the pulse of crossing 2.
  logic slice_active;
  logic write_bank;
  logic reading;

  logic open_first;
  logic window_last;
  logic next_active;
  logic next_write_bank;
  logic next_reading;
  logic next_begin;
  logic next_finish;

  assign open_first = crossing_pulse & (crossing_index == 5'd2);
  assign window_last = slice_active & (slice_address == 8'd255);
  assign next_active = slice_active | open_first;
  assign next_write_bank = write_bank ^ window_last;
  assign next_reading = reading | window_last;
  assign next_begin = open_first | window_last;
  assign next_finish = slice_active & (slice_address == 8'd254);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slice_active <= 1'b0;
      slice_address <= 8'd0;
      write_bank <= 1'b0;
      reading <= 1'b0;
    end else begin
      slice_active <= next_active;
      slice_address <= slice_active ? slice_address + 8'd1 : 8'd0;
      write_bank <= next_write_bank;
      reading <= next_reading;
    end
  end

  // Bank roles, one bit per bank
  logic [1:0] write_select;
  logic [1:0] read_select;
  logic [1:0] next_write_select;
  logic [1:0] next_read_select;

  assign write_select = write_bank ? 2'b10 : 2'b01;
  assign read_select = reading ? ~write_select : 2'b00;
  assign next_write_select = next_write_bank ? 2'b10 : 2'b01;
  assign next_read_select = next_reading ? ~next_write_select : 2'b00;

  // SRAM enables, decoded from the window counter
  logic [1:0] next_write_enable;
  logic [1:0] next_read_enable;

  assign next_write_enable = next_active ? next_write_select : 2'b00;
  assign next_read_enable = next_active ? next_read_select : 2'b00;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_write_enable <= 2'b00;
      bank_read_enable <= 2'b00;
      bank_memory_enable <= 2'b00;
    end else begin
      bank_write_enable <= next_write_enable;
      bank_read_enable <= next_read_enable;
      bank_memory_enable <= next_write_enable | next_read_enable;
    end
  end

  // Interval pulses and interval variables.
  // The intervals are set by their begin pulse and cleared after their end
  // pulse, apart from the enables above, so the assertions below and in
  // slice_port compare two independent descriptions of ownership.
  logic [1:0] write_begin;
  logic [1:0] write_finish;
  logic [1:0] read_begin;
  logic [1:0] read_finish;
  logic [1:0] next_write_begin;
  logic [1:0] next_read_begin;

  assign next_write_begin = next_begin ? next_write_select : 2'b00;
  assign next_read_begin = next_begin ? next_read_select : 2'b00;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_begin <= 2'b00;
      write_finish <= 2'b00;
      read_begin <= 2'b00;
      read_finish <= 2'b00;
      write_interval <= 2'b00;
      read_interval <= 2'b00;
    end else begin
      write_begin <= next_write_begin;
      write_finish <= next_finish ? write_select : 2'b00;
      read_begin <= next_read_begin;
      read_finish <= next_finish ? read_select : 2'b00;
      write_interval <= next_write_begin | (write_interval & ~write_finish);
      read_interval <= next_read_begin | (read_interval & ~read_finish);
    end
  end

  // Read register timing
  logic read_pending;
  logic read_bank_pending;
  logic [1:0] read_index_pending;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_bank_pending <= 1'b0;
      read_index_pending <= 2'd0;
      read_word_valid <= 1'b0;
      read_word_index <= 2'd0;
    end else begin
      read_pending <= |bank_read_enable;
      read_bank_pending <= bank_read_enable[1];
      read_index_pending <= slice_address[1:0];
      read_word_valid <= read_pending;
      read_word_index <= read_index_pending;
    end
  end

  assign read_bank = read_bank_pending;

  // Interval checks.
  // These follow the interval style of the temporal logic reference: begin
  // and end are unit pulses, an interval holds from its begin to its end
  // pulse and lasts 256 cycles, and on each bank a write interval and a read
  // interval follow each other without overlap. Each property is one step,
  // "P -> Q" within a cycle or "$past(P) -> Q" across one, because Verilator
  // and Icarus accept no sequence operators. The counters and flags below
  // only serve the checks and are removed by synthesis.
  logic [7:0] write_age [2];
  logic [7:0] read_age [2];
  logic [1:0] write_seen;
  logic       complementary;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_age[0] <= 8'd0;
      write_age[1] <= 8'd0;
      read_age[0] <= 8'd0;
      read_age[1] <= 8'd0;
      write_seen <= 2'b00;
      complementary <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        write_age[bank] <= write_interval[bank] ? write_age[bank] + 8'd1 : 8'd0;
        read_age[bank] <= read_interval[bank] ? read_age[bank] + 8'd1 : 8'd0;
      end
      write_seen <= write_seen | write_begin;
      complementary <= complementary | read_begin[0];
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_interval_checks

    // Unit pulses
    a_write_begin_pulse: assert property (@(posedge clock) disable iff (!reset_n)
      $past(write_begin[bank]) -> !write_begin[bank]);
    a_write_finish_pulse: assert property (@(posedge clock) disable iff (!reset_n)
      $past(write_finish[bank]) -> !write_finish[bank]);
    a_read_begin_pulse: assert property (@(posedge clock) disable iff (!reset_n)
      $past(read_begin[bank]) -> !read_begin[bank]);
    a_read_finish_pulse: assert property (@(posedge clock) disable iff (!reset_n)
      $past(read_finish[bank]) -> !read_finish[bank]);

    // W holds from W.beg to W.fin
    a_write_opens: assert property (@(posedge clock) disable iff (!reset_n)
      write_begin[bank] -> write_interval[bank]);
    a_write_rises_at_begin: assert property (@(posedge clock) disable iff (!reset_n)
      !$past(write_interval[bank]) && write_interval[bank] -> write_begin[bank]);
    a_write_holds: assert property (@(posedge clock) disable iff (!reset_n)
      $past(write_interval[bank] && !write_finish[bank]) -> write_interval[bank] && !write_begin[bank]);
    a_write_closes: assert property (@(posedge clock) disable iff (!reset_n)
      write_finish[bank] -> write_interval[bank]);
    a_write_falls: assert property (@(posedge clock) disable iff (!reset_n)
      $past(write_finish[bank]) -> !write_interval[bank]);

    // R holds from R.beg to R.fin
    a_read_opens: assert property (@(posedge clock) disable iff (!reset_n)
      read_begin[bank] -> read_interval[bank]);
    a_read_rises_at_begin: assert property (@(posedge clock) disable iff (!reset_n)
      !$past(read_interval[bank]) && read_interval[bank] -> read_begin[bank]);
    a_read_holds: assert property (@(posedge clock) disable iff (!reset_n)
      $past(read_interval[bank] && !read_finish[bank]) -> read_interval[bank] && !read_begin[bank]);
    a_read_closes: assert property (@(posedge clock) disable iff (!reset_n)
      read_finish[bank] -> read_interval[bank]);
    a_read_falls: assert property (@(posedge clock) disable iff (!reset_n)
      $past(read_finish[bank]) -> !read_interval[bank]);

    // Exactly 256 cycles
    a_write_length: assert property (@(posedge clock) disable iff (!reset_n)
      write_interval[bank] -> ((write_age[bank] == 8'd255) == write_finish[bank]));
    a_read_length: assert property (@(posedge clock) disable iff (!reset_n)
      read_interval[bank] -> ((read_age[bank] == 8'd255) == read_finish[bank]));

    // W then R then W, never both
    a_no_overlap: assert property (@(posedge clock) disable iff (!reset_n)
      !(write_interval[bank] && read_interval[bank]));
    a_read_after_write: assert property (@(posedge clock) disable iff (!reset_n)
      $past(write_finish[bank]) -> read_begin[bank]);
    a_write_after_read: assert property (@(posedge clock) disable iff (!reset_n)
      $past(read_finish[bank]) -> write_begin[bank]);
    a_read_follows_write: assert property (@(posedge clock) disable iff (!reset_n)
      read_begin[bank] -> $past(write_finish[bank]));
    a_write_follows_read: assert property (@(posedge clock) disable iff (!reset_n)
      write_begin[bank] && write_seen[bank] -> $past(read_finish[bank]));

  end

  // Bank 1 stays idle in the first window, then the banks are complementary
  a_first_window_bank_1_idle: assert property (@(posedge clock) disable iff (!reset_n)
    !complementary && !read_begin[0] -> !write_interval[1] && !read_interval[1]);
  a_banks_complementary: assert property (@(posedge clock) disable iff (!reset_n)
    complementary || read_begin[0] ->
      write_interval[0] == read_interval[1] && read_interval[0] == write_interval[1]);
  a_bank_0_first: assert property (@(posedge clock) disable iff (!reset_n)
    write_begin[1] || read_begin[1] -> write_seen[0]);

endmodule
